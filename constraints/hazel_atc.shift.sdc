# ============================================================================
# hazel_atc.shift.sdc : top constraints in scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock ports in phase from its shift clock, so the two
# domains are timed together in this mode.
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name apb_clk  -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift bypasses the reset synchronizers and holds the clock gates open
# through their test enable
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Slice outputs tied low
# ----------------------------------------------------------------------------

# The slices tie the status bits above the highest code, and the entry bits
# above their eight tracker entries, to zero, so their timing views give these
# pins no arc. Case analysis holds them at zero, so that the registers which
# capture them are not left unconstrained.
set_case_analysis 0 [get_pins {u_slice*/rsp_status[3] u_slice*/rsp_status[4] u_slice*/rsp_status[5]}]
set_case_analysis 0 [get_pins {u_slice*/miss_entry[3] u_slice*/miss_entry[4]}]

# ----------------------------------------------------------------------------
# Port environment and variation
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# APB clock ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set apb [at_mean_arrival apb_clk]

set apb_inputs  [get_ports {presetn psel penable pwrite paddr* pwdata* pstrb* pprot*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay  {*}$apb -max 4500 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

# The resets are ordinary inputs here, since the tester drives them with the
# shift clock and the synchronizers are bypassed
set core [at_mean_arrival core_clk]

set core_inputs  [get_ports -filter "direction == input"  {rst_n dma* cpl_* walk_* tdisp_* scan_*}]
set core_outputs [get_ports -filter "direction == output" {dma* cpl_* walk_* tdisp_* scan_*}]
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs
