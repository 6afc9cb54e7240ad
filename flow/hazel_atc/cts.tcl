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
# clock net while the top's trees are built, and then join at the point
# whose arrival, plus the slice's own insertion delay, meets the top's
# registers.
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
# Slices on the tree
# ----------------------------------------------------------------------------
# Candidates are the nets that the tree's buffers drive from the clk port,
# short of any clock gate. Each slice gets a buffer of its own beside its
# pin, fed from the candidate whose arrival at the slow corner comes
# closest to the target, less the buffer's own delay.
proc driver_pin_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}
proc rise_arrival_ps {pin_name corner} {
  set pin     [get_pins $pin_name]
  set vertex  [lindex [$pin vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrival core_clk $corner]} {
    error "no core_clk arrival at $pin_name"
  }
  return [expr {[dict get $arrival core_clk $corner] * 1e12}]
}
proc db_pin_name {iterm} {
  return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

set slice_insertion [string trim [read [open $::env(TOP_SLICE_VIEWS)/atc_slice_ss.insertion]]]
set top_arrival     [mean_clock_arrival core_clk ss]
set target          [expr {$top_arrival - $slice_insertion}]
set stage_delay     25.0
puts [format "top registers %.1f ps, slice insertion %.1f ps, target at the slice pins %.1f ps" \
        $top_arrival $slice_insertion $target]

set candidates {}
set pending    [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver  [driver_pin_of $net]
  set arrival 0.0
  if {$driver ne ""} {
    set arrival [rise_arrival_ps [db_pin_name $driver] ss]
  }
  lappend candidates [list $net $arrival]
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
      set output [[$load getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

set slice_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary_vt]
set index 0
foreach pin $slice_clock_pins {
  set pin_box [$pin getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate net arrival
    set driver [driver_pin_of $net]
    set distance 0.0
    if {$driver ne ""} {
      set box [[$driver getInst] getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)) / double($dbu)}]
    }
    # 0.2 ps a um stands for the wire to the new buffer
    set cost [expr {abs($arrival + $stage_delay + 0.2 * $distance - $target)}]
    if {$best eq "" || $cost < $best_cost} {
      set best      $net
      set best_cost $cost
    }
  }
  set buffer [odb::dbInst_create $block $slice_buffer clkbuf_slice_$index]
  set net    [odb::dbNet_create $block clknet_slice_$index]
  $net setSigType CLOCK
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "[db_pin_name $pin] on clkbuf_slice_$index from [$best getName]"
  incr index
}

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
