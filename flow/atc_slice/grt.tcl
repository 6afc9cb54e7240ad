# ============================================================================
# grt.tcl : atc_slice global routing and repair on routed parasitics
# ============================================================================
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# M2 loses most to pin access, so it keeps less of its capacity.
set_global_routing_layer_adjustment M2    0.40
set_global_routing_layer_adjustment M3-M6 0.25
global_route \
  -congestion_iterations    100 \
  -congestion_report_file   $report_dir/8_grt.congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -repair_tns 100
set_case_analysis 0 [get_ports scan_en]
# Setup and hold repair load the nets that the first electrical repair
# left: in slice run E, place2911/A was at 323 ps against 320 ps after
# them. Electrical repair runs again, with a margin for detailed routing.
repair_design -slew_margin 10 -cap_margin 10

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_grt.congestion_repair.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/8_grt.electrical.rpt
report_worst_slack -min -digits 1 > $report_dir/8_grt.hold.rpt
report_tns -min -digits 1 >> $report_dir/8_grt.hold.rpt
report_clock_skew > $report_dir/8_grt.skew.rpt
global_connect
save_stage 8_grt
# report_stage_timing estimates placement parasitics, so it comes last
report_stage_timing 8_grt
