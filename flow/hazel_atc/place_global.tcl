# ============================================================================
# place_global.tcl : hazel_atc port buffers and global placement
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

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $flow_dir/scan_chains.tcl
global_connect

report_stage_timing 3_1_global_place 50
save_stage 3_1_global_place
