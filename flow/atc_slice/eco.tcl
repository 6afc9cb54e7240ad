# ============================================================================
# eco.tcl : atc_slice timing repair on the routed database
# ============================================================================
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/eco_route.tcl
set_propagated_clock [all_clocks]

foreach lib_corner [string tolower $corners] {
  read_spef -corner $lib_corner $::env(SLICE_ECO_SPEF)
}

# ----------------------------------------------------------------------------
# Flavour swaps on failing paths
# ----------------------------------------------------------------------------
# The flavours share outline and pins, so no cell or wire moves. The aim of
# 3 ps allows for this session reading setup below sign-off (31.8 ps missed
# against 26.1 ps before the ECO). A miss that the swaps leave goes to the
# repair below.
eco_swap_to_slvt 3.0 $report_dir/12_eco.swaps.rpt warn

# ----------------------------------------------------------------------------
# Resizing, delay cells and routing of the touched nets
# ----------------------------------------------------------------------------
# Edits named in SLICE_ECO_EDITS (a file, one edit a line) and any miss that
# the swaps leave are mended by cells that change size or are added. Only
# those cells move, and only their nets are routed again. With neither, no
# cell or wire moves.
set edits {}
if {[info exists ::env(SLICE_ECO_EDITS)] && $::env(SLICE_ECO_EDITS) ne ""} {
  set channel [open $::env(SLICE_ECO_EDITS)]
  set edits [lsearch -all -inline -regexp [split [read $channel] "\n"] {^\s*[^#\s]}]
  close $channel
}
# This session read setup 6.2 ps above sign-off on slice run E (+5.5 ps
# against -0.7 ps), so setup is repaired to a margin of 10 ps. Hold read
# the same in both, but in flat timing the slice's clock port takes the
# top tree's edge in place of the ideal one of the slice's own constraints,
# which moves the arrivals of the slice's registers apart by a few ps; hold
# inside the slice is kept to a margin of 6 ps for it.
set eco_setup_margin 10.0
set eco_hold_margin  6.0
set setup_miss [expr {[eco_worst_slack max] < $eco_setup_margin}]
set hold_miss  [expr {[eco_worst_slack min] < $eco_hold_margin}]
set slew_miss  [expr {[eco_slew_violations] > 0}]
set clock_slew_limit 64.0
set clock_slew_nets [eco_clock_slew_nets $clock_slew_limit]
puts "eco: [dict size $clock_slew_nets] clock nets with a pin over $clock_slew_limit ps at ss"

if {[llength $edits] > 0 || $setup_miss || $hold_miss || $slew_miss || [dict size $clock_slew_nets] > 0} {
  # The global router's capacities, as in the global-routing stage
  set_global_routing_layer_adjustment M2    0.40
  set_global_routing_layer_adjustment M3-M6 0.25
  eco_route_begin $report_dir/12_eco.changes.rpt
  eco_apply $edits
  # The clock first, so that the repairs below time its new arrivals
  if {[dict size $clock_slew_nets] > 0} {
    eco_repair_clock_slew $clock_slew_nets "clock pin over $clock_slew_limit ps at ss"
    set setup_miss [expr {[eco_worst_slack max] < $eco_setup_margin}]
    set hold_miss  [expr {[eco_worst_slack min] < $eco_hold_margin}]
  }
  # Setup: the next larger drive of each gate on a path under the margin,
  # kept where it helps (eco_size_up), with hold at FF held at the margin.
  if {$setup_miss} {
    eco_size_up $eco_setup_margin $eco_hold_margin "setup under its margin at ss after the swaps"
  }
  if {$hold_miss} {
    unset_case_analysis [get_ports scan_en]
    eco_repair [list repair_timing -hold -hold_margin $eco_hold_margin -repair_tns 100] \
      "hold under its margin at ff after the swaps"
    set_case_analysis 0 [get_ports scan_en]
  }
  # The incremental global route has no route yet for a net that a repair
  # above split (RSZ-0074), so the slew repair estimates wires from placement.
  if {$slew_miss} {
    eco_repair {estimate_parasitics -placement; repair_design} "slew over the limit after the swaps"
  }

  set fill_cells {}
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt $vt_tags {
      lappend fill_cells ${name}_ASAP7_75t_$vt
    }
  }
  eco_route_finish $fill_cells 12_eco {-droute_end_iter 64 -drc_report_iter_step 8 -verbose 1}
}

report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -fields {slew cap fanout} -digits 1
save_stage 12_eco
