# ============================================================================
# eco.tcl : hazel_atc timing repair on the routed database
# ============================================================================
# The slice port budgets are held here as in the stages before
# (TOP_BUDGETS), so that the setup repair sees the spine's share of each
# boundary path: u_slice3/scan_in[0] left global routing inside its budget
# and took 550.6 ps against 550 ps after routing in top run H.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/eco_route.tcl
set_propagated_clock [all_clocks]

foreach lib_corner [string tolower $corners] {
  read_spef -corner $lib_corner $::env(TOP_ECO_SPEF)
}

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------
source $flow_dir/slice_clock_balance.tcl
balance_slice_clock_pins $report_dir/5_eco.slice_clock.rpt

# ----------------------------------------------------------------------------
# Flavour swaps on failing paths
# ----------------------------------------------------------------------------
# The slices are timed by their routed views, which the top's tree did not
# yet have. The flavours share outline and pins, so no cell or wire moves.
# A setup miss that the swaps leave goes to the repair below.
eco_swap_to_slvt 3.0 $report_dir/5_eco.swaps.rpt warn

# Hold misses after routing sit on scan paths into registers whose clock
# comes late. Their gates and launching flops move to RVT where setup keeps
# 20 ps; the shift paths have nine cycles of setup to spare.
eco_swap_for_hold 2.0 20.0 $report_dir/5_eco.swaps.rpt

# Slew over the limit
eco_swap_for_slew $report_dir/5_eco.swaps.rpt
report_check_types -max_slew -violators

# ----------------------------------------------------------------------------
# Resizing, delay cells and routing of the touched nets
# ----------------------------------------------------------------------------
# Edits named in TOP_ECO_EDITS (a file, one edit a line) and any miss that
# the swaps leave are mended by cells that change size or are added. Only
# those cells move, and only their nets are routed again. With neither, no
# cell or wire moves.
set edits {}
if {[info exists ::env(TOP_ECO_EDITS)] && $::env(TOP_ECO_EDITS) ne ""} {
  set channel [open $::env(TOP_ECO_EDITS)]
  set edits [lsearch -all -inline -regexp [split [read $channel] "\n"] {^\s*[^#\s]}]
  close $channel
}
# The slice's ECO session read setup 6.2 ps above its sign-off on slice
# run E (+5.5 ps against -0.7 ps), so setup is repaired here to the same
# margin of 10 ps.
set eco_setup_margin 10.0
set eco_hold_margin  2.0
set setup_miss [expr {[eco_worst_slack max] < $eco_setup_margin}]
set hold_miss  [expr {[eco_worst_slack min] < $eco_hold_margin}]
set slew_miss  [expr {[eco_slew_violations] > 0}]

if {[llength $edits] > 0 || $setup_miss || $hold_miss || $slew_miss} {
  # The global router's capacities, as in the global-routing stage
  set_global_routing_layer_adjustment M2    0.40
  set_global_routing_layer_adjustment M3-M7 0.25
  eco_route_begin $report_dir/5_eco.changes.rpt
  eco_apply $edits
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
  eco_route_finish $fill_cells 5_eco {-droute_end_iter 64 -drc_report_iter_step 8 -verbose 1}
}

report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -fields {slew cap fanout} -digits 1
save_stage 5_eco
