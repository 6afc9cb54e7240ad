# ============================================================================
# scan.tcl : atc_slice flops swapped for scan flops
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# The slice has no synchronizer, so every flop goes on a chain
swap_scan_flops {}

save_stage 1_scan
