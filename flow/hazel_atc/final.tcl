# ============================================================================
# final.tcl : hazel_atc final outputs and extraction
# ============================================================================
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
check_placement -verbose
check_supplies {VDD VSS} $report_dir/supplies
save_stage 6_final
write_def $result_dir/6_final.def
write_verilog $result_dir/6_final.v
write_verilog -include_pwr_gnd $result_dir/6_final_pg.v
file copy -force $::env(TOP_SDC) $result_dir/6_final.sdc
# A copy keeps its source's date, which make would take as out of date
file mtime $result_dir/6_final.sdc [clock seconds]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/6_final.spef
read_spef $result_dir/6_final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
utl::redirectFileBegin $report_dir/6_final.timing.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
report_design_area
