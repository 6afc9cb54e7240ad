# ============================================================================
# eco.tcl : atc_slice timing repair on the routed database, metal-free
# ============================================================================
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

foreach lib_corner [string tolower $corners] {
  read_spef -corner $lib_corner $::env(SLICE_ECO_SPEF)
}

# ----------------------------------------------------------------------------
# Flavour swaps on failing paths
# ----------------------------------------------------------------------------
# No cell or wire moves, since a rerouting ECO on this slice did not
# converge in the router. The aim of 3 ps allows for this session reading
# setup below sign-off (31.8 ps missed against 26.1 ps before the ECO).
# A miss that the swaps leave only warns, so that the final stage and
# sign-off measure it.
eco_swap_to_slvt 3.0 $report_dir/12_eco.swaps.rpt warn

report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -fields {slew cap fanout} -digits 1
save_stage 12_eco
