# ============================================================================
# place_repair.tcl : atc_slice placed repair and detailed placement
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Slew, capacitance and fanout, and long wires, before the cells are legal.
# The functional SDC holds scan_en at 0, and repair skips a constant net, so
# scan_en, which reaches every scan flop and clock gate, would stay a single
# unbuffered net, and the top would see its load on the slice's pin. It is
# freed for this repair and gets its port buffer by hand, since
# buffer_ports skipped it.
unset_case_analysis [get_ports scan_en]
buffer_held_port scan_en BUFx2_ASAP7_75t_$primary_vt
estimate_parasitics -placement

# Slew and capacitance are repaired to 80% of their limits: wires estimated
# from placement come out shorter than routed ones, and slice run E's rst_n
# distribution, repaired to the limit itself, reached 0.335 ns at FF after
# routing against 0.32 ns (runs/closure.rst, section 8).
repair_design -slew_margin 20 -cap_margin 20
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/6_place.electrical.rpt
report_port_fanout {scan_en rst_n} $report_dir/6_place.port_fanout.rpt

# scan_en is held at 0 again for setup repair, since its paths belong to the
# shift mode
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Hold waits for the clock tree. All failing endpoints are worked on, not
# only the worst.
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies {VDD VSS} $report_dir/supplies
report_stage_timing 6_place
save_stage 6_place
write_def $result_dir/6_place.def
