# ============================================================================
# place.tcl : hazel_atc placement, repair and placed timing
# ============================================================================

source [file dirname [info script]]/setup.tcl

# Every endpoint constrained before anything is placed
check_constrained $report_dir/3_check_setup.rpt

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets its own buffer next to its pin.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The cells fill about 45% of the spine rows (6,100 of 13,550 um2 with the
# slice views of the first placement), so a target density of 0.6 keeps
# the stations near their ports and slices and leaves room for repair.
global_placement -density 0.60 -timing_driven -routability_driven

report_stage_timing 3_1_global_place 50
save_stage 3_1_global_place

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The functional SDC holds scan_en at 0, and repair skips a constant net:
# scan_en, which reaches every scan flop, clock gate and slice, kept a slew
# of 1.6 ns. It is freed here, after global placement, whose timing-driven
# rebuffering stopped on that die-wide net (RSZ-2008), and gets its port
# buffer by hand, since buffer_ports skipped it while it was constant.
# scan_mode stays at 0: freeing it opens the reset bypass into every reset
# and ready path.
unset_case_analysis [get_ports scan_en]
buffer_held_port scan_en BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
repair_design -slew_margin 20 -cap_margin 20
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/3_2_repair_design.electrical.rpt
report_port_fanout {scan_en rst_n} $report_dir/3_2_repair_design.port_fanout.rpt

# scan_en is held at 0 again for setup repair, since its paths belong to
# the shift mode.
set_case_analysis 0 [get_ports scan_en]

report_stage_timing 3_2_repair_design 50
save_stage 3_2_repair_design

# ----------------------------------------------------------------------------
# Legalisation and setup repair
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement

# 20 ps is held back for the clock tree and the routed parasitics
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
check_placement -verbose

report_stage_timing 3_3_place 100
report_design_area

# Electrical figures with scan_en free
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_3_place.electrical.rpt
save_stage 3_3_place
