# ============================================================================
# place_repair.tcl : hazel_atc placed repair and detailed placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

# ----------------------------------------------------------------------------
# Scan enable and scan mode
# ----------------------------------------------------------------------------
# The functional SDC holds scan_en and scan_mode at 0, and repair skips a
# constant net, so both are freed for electrical repair and get their port
# buffers by hand (buffer_ports skipped them while they were constant).
# scan_en reaches every scan flop, clock gate and slice. scan_mode selects
# the reset bypass, and the nets behind it are constant in both modes, yet
# are held to the slew limit. Repair runs in a session of its own, since in
# the global placement's session repair_design left the port buffer driving
# all 10,214 loads.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_held_port scan_en   BUFx2_ASAP7_75t_R
buffer_held_port scan_mode BUFx2_ASAP7_75t_R
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
repair_design -slew_margin 20 -cap_margin 20
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/3_2_repair_design.electrical.rpt
report_port_fanout {scan_en rst_n} $report_dir/3_2_repair_design.port_fanout.rpt

# Both are held at 0 again for setup repair. scan_en's paths belong to the
# shift mode, and a free scan_mode opens the reset bypass into every reset
# and ready path.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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

# Electrical figures with scan_en and scan_mode free
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_3_place.electrical.rpt
save_stage 3_3_place
