# ============================================================================
# atc_slice.func.sdc : slice constraints in the functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The functional mode holds the clock gates' test enable off
set_case_analysis 0 [get_ports scan_en]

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
# Each budget is the spine's share of a one-cycle flight, counted from the
# mean clock arrival at the slice's registers. Every output is held 45 ps
# past that arrival, which the spine's capture registers need at SS.

source /opt/signoff/sdc.tcl
set spine [at_mean_arrival core_clk]

# South station
set south_inputs  [get_ports -filter "direction == input"  {lkp_* rsp_* inval_* rst_n}]
set south_outputs [get_ports -filter "direction == output" {lkp_* rsp_* inval_*}]
set_input_delay  {*}$spine -max 400 $south_inputs
set_input_delay  {*}$spine -min 0   $south_inputs
set_output_delay {*}$spine -max 400 $south_outputs
set_output_delay {*}$spine -min -45 $south_outputs

# Configuration and errors, north station
set config_inputs  [get_ports cfg_inject*]
set config_outputs [get_ports err_*]
set_input_delay  {*}$spine -max 450 $config_inputs
set_input_delay  {*}$spine -min 0   $config_inputs
set_output_delay {*}$spine -max 450 $config_outputs
set_output_delay {*}$spine -min -45 $config_outputs

# Walker arbiter, north station
set walker_inputs  [get_ports -filter "direction == input"  {miss_* fill_*}]
set walker_outputs [get_ports -filter "direction == output" {miss_* fill_*}]
set_input_delay  {*}$spine -max 500 $walker_inputs
set_input_delay  {*}$spine -min 0   $walker_inputs
set_output_delay {*}$spine -max 500 $walker_outputs
set_output_delay {*}$spine -min -45 $walker_outputs

# Scan, wired to the top's ports
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$spine -max 550 $scan_inputs
set_input_delay  {*}$spine -min 0   $scan_inputs
set_output_delay {*}$spine -max 550 $scan_outputs
set_output_delay {*}$spine -min -45 $scan_outputs
