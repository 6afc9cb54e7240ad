# ============================================================================
# image.tcl : hazel_atc layout picture from a stage database
# ============================================================================
# TOP_IMAGE names the picture, and TOP_IMAGE_GRID set to 1 adds the power grid.

read_db $::env(TOP_INPUT_DB)

set show_grid [expr {[info exists ::env(TOP_IMAGE_GRID)] && $::env(TOP_IMAGE_GRID)}]

gui::set_display_controls "Nets/Power"              visible $show_grid
gui::set_display_controls "Nets/Ground"             visible $show_grid
gui::set_display_controls "Misc/Instances/Pins"     visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true

# Offscreen, the GUI has no window size: the area is given
set die  [[ord::get_db_block] getDieArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
# A third of a micron a pixel keeps the picture near 30 kB. At that scale
# the viewer draws the slices, the keep-out and the grid, but no standard cell.
save_image -area $area -resolution 0.3 $::env(TOP_IMAGE)
