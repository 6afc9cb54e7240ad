# ============================================================================
# cts.tcl : hazel_atc clock trees balanced to the slices, then repair
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------
# Each slice carries its own tree behind its clk pin. The pins leave the
# clock net while the top's trees are built, and then join a trunk of their
# own.
set slice_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "atc_slice"} {
    set pin [$inst findITerm clk]
    lappend slice_clock_pins $pin
    $pin disconnect
  }
}
if {[llength $slice_clock_pins] != 4} {
  error "expected 4 slice clock pins, found [llength $slice_clock_pins]"
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set clock_buffers [list BUFx12f_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt \
                        BUFx4f_ASAP7_75t_$primary_vt]
clock_tree_synthesis \
  -buf_list      $clock_buffers \
  -root_buf      BUFx16f_ASAP7_75t_$primary_vt \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slice trunk
# ----------------------------------------------------------------------------
# The four slice clock pins hang on a trunk of their own. A buffer beside
# the clock port at the south centre drives the trunk up the spine to four
# launch buffers just south of the keep-out, on the die's centre line, and
# each of those drives one wire of its own to a buffer beside its slice pin.
# From there the four wires match by the floorplan's symmetry. Launched from
# the port, the north slices were clocked 55 ps after the south ones.
proc db_pin_name {iterm} {
  return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
proc rise_arrival_ps {pin_name corner} {
  sta::worst_slack_cmd max
  set pin     [get_pins $pin_name]
  set vertex  [lindex [$pin vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrival core_clk $corner]} {
    error "no core_clk arrival at $pin_name"
  }
  return [expr {[dict get $arrival core_clk $corner] * 1e12}]
}
proc add_buffer {master name x y input_net} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return $buffer
}

set port_net  [[$block findBTerm clk] getNet]
set port_box  [[$block findBTerm clk] getBBox]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y    [expr {[$port_box yMax] + 3 * $dbu}]
set trunk     [add_buffer BUFx16f_ASAP7_75t_$primary_vt clkbuf_slice_trunk $port_x $port_y $port_net]
set trunk_net [[$trunk findITerm Y] getNet]
set die     [$block getDieArea]
set root_y  [expr {([$die yMin] + [$die yMax]) / 2 - 4 * $dbu}]
set index 0
foreach pin $slice_clock_pins {
  set launch  [add_buffer BUFx16f_ASAP7_75t_$primary_vt clkbuf_slice_launch_$index \
                 [expr {$port_x + (2 * $index - 3) * $dbu}] $root_y $trunk_net]
  set pin_box [$pin getBBox]
  set buffer  [add_buffer BUFx16f_ASAP7_75t_$primary_vt clkbuf_slice_$index [$pin_box xMin] [$pin_box yMin] \
                 [[$launch findITerm Y] getNet]]
  $pin connect [[$buffer findITerm Y] getNet]
  incr index
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Top tree delayed to the slices
# ----------------------------------------------------------------------------
# The slices' registers see the trunk plus the slice's own insertion delay.
# Where that is later than the top's registers at the slow corner, buffers
# go in ahead of the top's tree, beside the port, one at a time until the
# two means are within half a stage.
proc mean_slice_arrival {corner} {
  set insertion [string trim [read [open $::env(TOP_SLICE_VIEWS)/atc_slice_$corner.insertion]]]
  set total 0.0
  foreach pin $::slice_clock_pins {
    set total [expr {$total + [rise_arrival_ps [db_pin_name $pin] $corner]}]
  }
  return [expr {$total / [llength $::slice_clock_pins] + $insertion}]
}
set delay_stages 0
set last_gap     [expr {[mean_slice_arrival ss] - [mean_clock_arrival core_clk ss]}]
puts [format "slices %.1f ps later than the top's registers at ss" $last_gap]
while {$delay_stages < 12} {
  set stage [add_buffer BUFx4f_ASAP7_75t_$primary_vt clkbuf_top_delay_$delay_stages \
               $port_x [expr {$port_y + (2 + $delay_stages) * $dbu}] $port_net]
  set stage_net [[$stage findITerm Y] getNet]
  foreach load [$port_net getITerms] {
    set inst [$load getInst]
    if {$inst ne $stage && $inst ne $trunk && [$load isInputSignal]} {
      $load disconnect
      $load connect $stage_net
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set gap [expr {[mean_slice_arrival ss] - [mean_clock_arrival core_clk ss]}]
  puts [format "delay stage %d: slices %.1f ps later than the top's registers at ss" $delay_stages $gap]
  incr delay_stages
  if {abs($gap) >= abs($last_gap)} {
    # The stage made it worse: it is taken out again
    incr delay_stages -1
    foreach load [$stage_net getITerms] {
      if {[$load getInst] ne $stage} {
        $load disconnect
        $load connect $port_net
      }
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $stage_net
    break
  }
  set last_gap $gap
}
puts "top tree delayed by $delay_stages stages"
detailed_placement
estimate_parasitics -placement

utl::redirectFileBegin $report_dir/4_cts.balance.rpt
puts [format "%-24s %10s %10s %10s %10s" pin corner arrival "+slice" "top mean"]
foreach corner {ss ff} {
  set insertion [string trim [read [open $::env(TOP_SLICE_VIEWS)/atc_slice_$corner.insertion]]]
  set mean      [mean_clock_arrival core_clk $corner]
  foreach pin $slice_clock_pins {
    set arrival [rise_arrival_ps [db_pin_name $pin] $corner]
    puts [format "%-24s %10s %10.1f %10.1f %10.1f" [db_pin_name $pin] $corner $arrival \
            [expr {$arrival + $insertion}] $mean]
  }
}
report_clock_skew
utl::redirectFileEnd

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Setup at the slow corner with scan_en held at 0. Hold at both corners with
# scan_en free, so that shift paths get their delay too.
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -repair_tns 100
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

global_connect
check_supplies {VDD VSS} $report_dir/supplies
report_worst_slack -min -digits 1 > $report_dir/4_cts.hold.rpt
report_tns -min -digits 1 >> $report_dir/4_cts.hold.rpt
save_stage 4_cts
report_stage_timing 4_cts 50
