# ============================================================================
# common.sdc : port drive, port load and on-chip variation
# ============================================================================

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

# A timing view written with a driver on the clock port counts that driver into
# every arc, so the flow sets sdc_timing_view while it writes views.
if {[info exists ::sdc_timing_view] && $::sdc_timing_view} {
  set driven_ports [all_inputs -no_clocks]
} else {
  set driven_ports [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_ports

set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
