# ============================================================================
# keepout.tcl : thermal and process monitor keep-out on the spine
# ============================================================================
# Sourced by floorplan.tcl once the die is made. The keep-out is 20 x 24 um
# on the spine's centre line, its south edge 2 um north of the die centre.
# No cell stands in it or in its 2 um halo, and no M1 to M5 wire crosses
# it. M6 and above may cross it.

set keepout_width  20.0
set keepout_height 24.0
set keepout_halo   2.0
set keepout_x0 [expr {$die_center_x - $keepout_width / 2.0}]
set keepout_y0 [expr {$die_center_y + 2.0}]
set keepout_x1 [expr {$keepout_x0 + $keepout_width}]
set keepout_y1 [expr {$keepout_y0 + $keepout_height}]
set halo_box   [list [expr {$keepout_x0 - $keepout_halo}] [expr {$keepout_y0 - $keepout_halo}] \
                     [expr {$keepout_x1 + $keepout_halo}] [expr {$keepout_y1 + $keepout_halo}]]

# No cells
create_blockage -region $halo_box

# No M1 to M5 wires
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [to_dbu $keepout_x0] [to_dbu $keepout_y0] [to_dbu $keepout_x1] [to_dbu $keepout_y1]
}
