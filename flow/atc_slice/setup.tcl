# ============================================================================
# setup.tcl : atc_slice kit, views, netlist and constraints
# ============================================================================
# Sourced at the start of every slice stage. The make fragment passes the
# paths below through the environment.

set design        atc_slice
set flow_dir      [file dirname [file normalize [info script]]]
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef
set result_dir    $::env(SLICE_RESULT_DIR)
set report_dir    $::env(SLICE_REPORT_DIR)
file mkdir $result_dir $report_dir

source $flow_dir/../lib/flow_utils.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Placement repairs and reports setup at the slow corner (SS, 0.63 V,
# 100 C) alone, and each timing view is written in a session of its own
# corner (SLICE_CORNER), since a view written with several corners loaded
# takes the slow clock-to-output. The first flavour is synthesis's first:
# flops, ties and taps.
set corner        [expr {[info exists ::env(SLICE_CORNER)] ? $::env(SLICE_CORNER) : "SS"}]
set vt_tags       [expr {[info exists ::env(SLICE_VT_TAGS)] ? $::env(SLICE_VT_TAGS) : "L R SL"}]
set primary_vt    [lindex $vt_tags 0]
set site          asap7sc7p5t
set tag_macro     fakeram7_256x34
set data_macro    fakeram_256x64

source $platform_dir/liberty_suppressions.tcl

# From the clock tree on, hold is repaired at the fast corner (FF, 0.77 V,
# 0 C) in the same session as setup at the slow one: SLICE_CORNERS names both.
# The SRAMs have one typical view, read at each corner.
set corners [expr {[info exists ::env(SLICE_CORNERS)] ? $::env(SLICE_CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}
foreach lib_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner [string tolower $lib_corner]] : {}}]
  foreach vt $vt_tags {
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${vt}VT_${lib_corner}_nldm_${stamp}.lib.gz
    }
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${lib_corner}_nldm_220123.lib
  }
  read_liberty {*}$corner_option $lib_dir/$tag_macro.lib
  read_liberty {*}$corner_option $lib_dir/$data_macro.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# A stage starts from the previous stage's database, the first one from the
# synthesized netlist.
if {[info exists ::env(SLICE_INPUT_DB)]} {
  read_db $::env(SLICE_INPUT_DB)
} else {
  read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef -library $lef_dir/$tag_macro.lef
  read_lef -library $lef_dir/$data_macro.lef
  read_verilog $::env(SLICE_NETLIST)
  link_design $design
}

read_sdc_strict $::env(SLICE_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
source $platform_dir/setRC.tcl

# The platform's clock wire (51 ohm/um) is far above M5 (19 ohm/um), where
# the tree is routed.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
# Fractional-drive cells congest the pins. Flops and clock gates come only
# from synthesis and the scan swap, so no repair brings back a plain flop.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG*}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals stay on M2 to M6. M7 carries only the supply pins, which the top
# joins from M8. The layers need the tracks, which the floorplan makes.
set signal_layers     M2-M6
set clock_layers      M4-M6
set supply_pin_layer  M7
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
