# ============================================================================
# eco.tcl : hazel_atc timing repair on the routed database, metal-free
# ============================================================================
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

foreach lib_corner [string tolower $corners] {
  read_spef -corner $lib_corner $::env(TOP_ECO_SPEF)
}

# ----------------------------------------------------------------------------
# Flavour swaps on failing paths
# ----------------------------------------------------------------------------
# The slices are timed by their routed views, which the top's tree did not
# yet have. No cell or wire moves, as in the slice's ECO. A setup miss that
# the swaps leave only warns, so that the final stage and sign-off measure
# it.
eco_swap_to_slvt 3.0 $report_dir/5_eco.swaps.rpt warn

# Hold misses after routing sit on scan paths into registers whose clock
# comes late. Their gates and launching flops move to RVT where setup keeps
# 20 ps; the shift paths have nine cycles of setup to spare.
eco_swap_for_hold 2.0 20.0 $report_dir/5_eco.swaps.rpt

# Slew over the limit
eco_swap_for_slew $report_dir/5_eco.swaps.rpt
report_check_types -max_slew -violators

report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -fields {slew cap fanout} -digits 1
save_stage 5_eco
