# ============================================================================
# floorplan.tcl : hazel_atc die, slices, spine rows and keep-out
# ============================================================================

source [file dirname [info script]]/setup.tcl

set block     [ord::get_db_block]
set tech      [ord::get_db_tech]
set dbu       [$block getDbUnitsPerMicron]
set row_pitch 0.270
set site_w    0.054

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value grid} {
  return [expr {round(round($value / $grid) * $grid * 1000.0) / 1000.0}]
}

# ----------------------------------------------------------------------------
# Slice outline
# ----------------------------------------------------------------------------
# The abstract gives the slice's size, and every figure below follows from it.
set slices [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "atc_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 4} {
  error "expected four atc_slice instances, found [llength $slices]"
}
set slices       [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
set slice_master [[lindex $slices 0] getMaster]
set slice_width  [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# Heights: a 5.4 um margin at the north and south edges keeps the slices
# clear of the port pins and the edge straps, and the channel between the
# two slices of a pair is 8.64 um (the limit is 12 um).
# Width: the spine takes what is left of a die 1.6 times as wide as high,
# rounded to 0.432 um (common multiple of the 0.054 um site and the
# 0.048 um M5 pitch) and never below 50 um (keep-out, its halo and about
# 600 spine signals beside it).
set edge_margin_x  2.16
set edge_margin_y  5.40
set channel        8.64
set aspect_target  1.6
set spine_minimum  50.0
set slice_halo     2.0

set die_height  [expr {2 * $edge_margin_y + 2 * $slice_height + $channel}]
set spine_width [expr {$aspect_target * $die_height - 2 * ($edge_margin_x + $slice_width)}]
set spine_width [expr {max([snap $spine_width 0.432], $spine_minimum)}]
set die_width   [expr {2 * ($edge_margin_x + $slice_width) + $spine_width}]
set die_height  [snap $die_height $row_pitch]
set die_width   [snap $die_width $site_w]

# Core: 1.08 um in from every edge (four rows, twenty sites)
set core_x0 [expr {20 * $site_w}]
set core_y0 [expr {4 * $row_pitch}]
set core_x1 [expr {$die_width - 20 * $site_w}]
set core_y1 [expr {$die_height - 4 * $row_pitch}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $site

source $platform_dir/openRoad/make_tracks.tcl

set die_center_x [expr {$die_width / 2.0}]
set die_center_y [expr {$die_height / 2.0}]
puts [format "die %.3f x %.3f um, aspect %.3f, spine %.3f um, slice %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $spine_width $slice_width $slice_height]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# The master stands north-west at R0 with its pins on its east edge. MX
# below it, MY and R180 across the spine, so that every slice's pins face
# the spine and its lookup pins sit next to the die's centre line.
# place_macro moves each slice in y until its M4 pins sit on the top's M4
# tracks, and check_slice_tracks.tcl then checks every pin.
set west_x  $edge_margin_x
set east_x  [expr {$die_width - $edge_margin_x - $slice_width}]
set south_y $edge_margin_y
set north_y [expr {$edge_margin_y + $slice_height + $channel}]

set slice_plan [dict create \
  u_slice0 [list $west_x $north_y R0] \
  u_slice1 [list $west_x $south_y MX] \
  u_slice2 [list $east_x $north_y MY] \
  u_slice3 [list $east_x $south_y R180]]

foreach inst $slices {
  set name [$inst getName]
  if {![dict exists $slice_plan $name]} {
    error "no place planned for slice instance $name"
  }
  lassign [dict get $slice_plan $name] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------
source [file dirname [info script]]/keepout.tcl

# ----------------------------------------------------------------------------
# Spine rows
# ----------------------------------------------------------------------------
# The top's cells stand only in the spine. Rows outside it are removed,
# and rows crossing the keep-out and its halo are split around it, so that
# no M1 or M2 rail runs through the monitor.
set spine_x0 [expr {$west_x + $slice_width + $slice_halo}]
set spine_x1 [expr {$east_x - $slice_halo}]

proc make_row {name site x y orient sites} {
  if {$sites < 1} {
    return
  }
  odb::dbRow_create $::block $name $site [to_dbu $x] [to_dbu $y] $orient HORIZONTAL $sites [to_dbu $::site_w]
}

lassign $halo_box hole_x0 hole_y0 hole_x1 hole_y1
foreach row [$block getRows] {
  set name   [$row getName]
  set site_m [$row getSite]
  set orient [$row getOrient]
  set box    [$row getBBox]
  set row_y0 [um [$box yMin]]
  set row_y1 [um [$box yMax]]
  set row_x0 [um [$box xMin]]
  odb::dbRow_destroy $row

  # spine span, on the row's site grid
  set x0 [expr {$row_x0 + ceil(($spine_x0 - $row_x0) / $site_w) * $site_w}]
  set x1 [expr {$row_x0 + floor(($spine_x1 - $row_x0) / $site_w) * $site_w}]
  if {$row_y1 <= $hole_y0 || $row_y0 >= $hole_y1} {
    make_row $name $site_m $x0 $row_y0 $orient [expr {int(round(($x1 - $x0) / $site_w))}]
    continue
  }
  set cut0 [expr {$row_x0 + floor(($hole_x0 - $row_x0) / $site_w) * $site_w}]
  set cut1 [expr {$row_x0 + ceil(($hole_x1 - $row_x0) / $site_w) * $site_w}]
  make_row ${name}_west $site_m $x0 $row_y0 $orient [expr {int(round(($cut0 - $x0) / $site_w))}]
  make_row ${name}_east $site_m $cut1 $row_y0 $orient [expr {int(round(($x1 - $cut1) / $site_w))}]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source [file dirname [info script]]/pins.tcl

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------
# The kit's distance of 25 um keeps every cell within sign-off's 30 um.
set tap_cell TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
source [file dirname [info script]]/check_slice_tracks.tcl

# Floorplan figures, measured from the placed slices
set boxes [dict create]
foreach inst $slices {
  set box [$inst getBBox]
  dict set boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [$inst getOrient]]
}
set report [open $report_dir/2_1_floorplan.figures.rpt w]
puts $report [format "die                     %8.3f x %.3f um, aspect %.3f" $die_width $die_height \
  [expr {$die_width / $die_height}]]
foreach name [dict keys $boxes] {
  lassign [dict get $boxes $name] x0 y0 x1 y1 orient
  puts $report [format "%-23s %8.3f %8.3f %8.3f %8.3f  %s" $name $x0 $y0 $x1 $y1 $orient]
}
puts $report [format "channel west            %8.3f um" \
  [expr {[lindex [dict get $boxes u_slice0] 1] - [lindex [dict get $boxes u_slice1] 3]}]]
puts $report [format "channel east            %8.3f um" \
  [expr {[lindex [dict get $boxes u_slice2] 1] - [lindex [dict get $boxes u_slice3] 3]}]]
puts $report [format "spine                   %8.3f um" \
  [expr {[lindex [dict get $boxes u_slice2] 0] - [lindex [dict get $boxes u_slice0] 2]}]]
puts $report [format "south and north margin  %8.3f %8.3f um" [lindex [dict get $boxes u_slice1] 1] \
  [expr {$die_height - [lindex [dict get $boxes u_slice0] 3]}]]
puts $report [format "keep-out                %8.3f %8.3f %8.3f %8.3f, south edge %.3f um above the centre" \
  $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1 [expr {$keepout_y0 - $die_center_y}]]
close $report

report_design_area
save_stage 2_1_floorplan
