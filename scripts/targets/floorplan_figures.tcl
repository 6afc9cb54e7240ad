# ============================================================================
# floorplan_figures.tcl : slice utilization and top channel widths
# ============================================================================

source [file join [file dirname [info script]] kit_libraries.tcl]

read_db [require_file $::env(TARGET_DB) "database"]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set level [$block getName]
set raw   [open $::env(TARGET_RAW) w]
puts $raw "level $level"
puts $raw "database $::env(TARGET_DB)"

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Slice: utilization
# ----------------------------------------------------------------------------
# Standard cells (taps aside) and macros over the core, counted as the
# floorplan rules count them
if {$level eq "atc_slice"} {
  set cell_area  0.0
  set macro_area 0.0
  set cells      0
  set macros     0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  puts $raw [format "cells %d" $cells]
  puts $raw [format "macros %d" $macros]
  puts $raw [format "cell_area_um2 %.3f" $cell_area]
  puts $raw [format "macro_area_um2 %.3f" $macro_area]
  puts $raw [format "core_area_um2 %.3f" [expr {[um [$core dx]] * [um [$core dy]]}]]
}

# ----------------------------------------------------------------------------
# Top: channels
# ----------------------------------------------------------------------------
# Each slice copy's outline by quadrant, and the die
if {$level eq "hazel_atc"} {
  set die [$block getDieArea]
  puts $raw [format "die %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set mid_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set mid_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "atc_slice"} {
      continue
    }
    set box [$inst getBBox]
    set ns  [expr {([$box yMin] + [$box yMax]) / 2.0 >= $mid_y ? "N" : "S"}]
    set we  [expr {([$box xMin] + [$box xMax]) / 2.0 <= $mid_x ? "W" : "E"}]
    puts $raw [format "slice %s %s %s %.3f %.3f %.3f %.3f" [string map {\\ ""} [$inst getName]] $ns$we \
                 [$inst getPlacementStatus] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

puts $raw "end"
close $raw
