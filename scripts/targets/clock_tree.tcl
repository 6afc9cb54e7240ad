# ============================================================================
# clock_tree.tcl : clock arrivals and clock-pin slews of one level
# ============================================================================
# One level at one corner, on its final database and extracted SPEF, in the
# functional mode with propagated clocks. Times are written in ps.

source [file join [file dirname [info script]] kit_libraries.tcl]
source [file join [file dirname [info script]] .. .. flow lib flow_utils.tcl]

set level  $::env(TARGET_LEVEL)
set corner $::env(TARGET_CORNER)
read_kit_libraries $corner
if {$level eq "hazel_atc"} {
  read_liberty [require_file $::env(TARGET_SLICE_LIB) "slice timing view"]
}
read_db [require_file $::env(TARGET_DB) "database"]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(TARGET_DB) holds [$block getName], not $level"
}

# Constraints after the tree, then the parasitics
set ::clock_tree_built 1
read_sdc_strict [require_file $::env(TARGET_SDC) "constraints"]
read_spef [require_file $::env(TARGET_SPEF) "SPEF"]

proc ps {value} {
  return [format %.2f [expr {[sta::time_ui_sta $value] * 1e12}]]
}
proc plain {name} {
  return [string map {\\ ""} $name]
}

set raw [open $::env(TARGET_RAW) w]
puts $raw "level $level"
puts $raw "corner $corner"
puts $raw "database $::env(TARGET_DB)"
puts $raw "spef $::env(TARGET_SPEF)"
set clock [get_clocks core_clk]
puts $raw "period_ps [ps [get_property $clock period]]"
puts $raw "propagated [get_property $clock is_propagated]"

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------
# Rising-edge sinks of core_clk: flops as registers, SRAMs as macros, and at
# the top each slice's clock pin. Clock gates are part of the tree, not its
# sinks. The early and late arrivals of the rising edge are written for each.
sta::find_timing
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell   [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "atc_slice"} {
    set kind slice
  } elseif {[string match fakeram* $master]} {
    set kind macro
  } else {
    set kind register
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    puts $raw "unclocked [plain [get_full_name $pin]] $kind"
    continue
  }
  puts $raw "sink [plain [get_full_name $pin]] $kind [ps $early] [ps $late]"
}

# The clock port, from which each level's insertion delay counts
set clock_port [sta::find_pin clk]
puts $raw "clock_port clk [ps [get_property $clock_port arrival_min_rise]] [ps [get_property $clock_port arrival_max_rise]]"

# Slice clock pins at the top, which a Liberty view may not list as registers
if {$level eq "hazel_atc"} {
  foreach pin [get_pins u_slice*/clk] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      puts $raw "unclocked [plain [get_full_name $pin]] slice_pin"
      continue
    }
    puts $raw "slice_pin [plain [get_full_name $pin]] [ps $early] [ps $late]"
  }
}

# ----------------------------------------------------------------------------
# Clock-network slews
# ----------------------------------------------------------------------------
# Every pin that the clock reaches: the port, tree buffers, clock gates and
# sink clock pins, with the larger of its rise and fall slew
set slews {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew ne ""} {
    lappend slews [list [ps $slew] [plain [get_full_name $pin]]]
  }
}
puts $raw "clock_pins [llength $slews]"
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 19] {
  puts $raw "slew [lindex $entry 1] [lindex $entry 0]"
}

puts $raw "end"
close $raw
