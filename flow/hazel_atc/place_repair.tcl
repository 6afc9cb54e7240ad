# ============================================================================
# place_repair.tcl : hazel_atc placed repair and detailed placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The functional SDC holds scan_en at 0, and repair skips a constant net, so
# scan_en, which reaches every scan flop, clock gate and slice, is freed for
# electrical repair and gets its port buffer by hand (buffer_ports skipped
# it while it was constant). Repair runs in a session of its own, since in
# the global placement's session repair_design left the port buffer driving
# all 10,214 loads. scan_mode stays at 0: freeing it opens the reset bypass
# into every reset and ready path.
unset_case_analysis [get_ports scan_en]
buffer_held_port scan_en BUFx2_ASAP7_75t_R
estimate_parasitics -placement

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
