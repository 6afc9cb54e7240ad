# ============================================================================
# atc_slice.shift.sdc : slice constraints in scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift holds the clock gates open through their test enable
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment and variation
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.sdc]

# The top's wire and input pins on each output, the largest that the top's
# routed layout gives a pin of the group, rounded up to 5 fF
set_load 30 [get_ports -filter "direction == output" {lkp_* rsp_* inval_*}]
set_load 25 [get_ports err_*]
set_load 25 [get_ports -filter "direction == output" {miss_*}]
set_load 20 [get_ports scan_out*]

# Hold is timed at the least load that the top gives an output: the smallest
# in top run J's routed layout was 0.82 fF (u_slice2/lkp_credit), taken down
# to 0.5 fF. Timed at the largest load, the outputs met the budget's minimum,
# yet with the top's real wire flat timing put miss_entry[2] of u_slice2
# 4.5 ps before it at FF.
set_load -min 0.5 [all_outputs]

# The sign-off's clock slew limit of 60 ps holds at the typical corner. The
# kit's clock buffers switch 1.46 times slower at the slow corner, so the
# limit there is 85 ps.
set_max_transition -clock_path 85 [get_clocks core_clk]

# The SRAM views are typical only, so their delays carry twice the variation
set sram_cells [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Spine budgets
# ----------------------------------------------------------------------------
# The top's shift budget of 4.0 ns at its ports, plus 0.5 ns for the longest
# route across the spine, on every slice port. Outputs are held 45 ps past
# the mean arrival, as in the functional mode.

source /opt/signoff/sdc.tcl
set spine [at_mean_arrival core_clk]

set data_inputs [all_inputs -no_clocks]
set_input_delay  {*}$spine -max 4500 $data_inputs
set_input_delay  {*}$spine -min 0    $data_inputs
set_output_delay {*}$spine -max 4500 [all_outputs]
set_output_delay {*}$spine -min -45  [all_outputs]
