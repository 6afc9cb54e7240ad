# ============================================================================
# placed_views.tcl : netlist and estimated SPEF from a placed database
# ============================================================================
# Stands in for the final netlist and SPEF until the routed databases exist.

source [file join [file dirname [info script]] kit_libraries.tcl]

read_kit_libraries ss
if {[info exists ::env(PLACED_SLICE_LIB)] && $::env(PLACED_SLICE_LIB) ne ""} {
  read_liberty [require_file $::env(PLACED_SLICE_LIB) "slice timing view"]
}
read_db [require_file $::env(PLACED_DB) "placed database"]

# Clocks, so that the clock nets take the clock wire
set ::clock_tree_built 0
read_sdc [require_file $::env(PLACED_SDC) "constraints"]

# Wire model of the flow's placement stages
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)

# Physical cells have no Liberty view and no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PLACED_NETLIST)
puts "placed views: [file tail $::env(PLACED_NETLIST)] and [file tail $::env(PLACED_SPEF)] written"
