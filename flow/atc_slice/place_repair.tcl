# ============================================================================
# place_repair.tcl : atc_slice placed repair and detailed placement
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Slew, capacitance and fanout, and long wires, before the cells are legal
repair_design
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
