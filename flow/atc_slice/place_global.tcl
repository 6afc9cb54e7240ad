# ============================================================================
# place_global.tcl : atc_slice global placement and scan stitching
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Before placement
# ----------------------------------------------------------------------------
# One tie cell for each constant input, beside it
set tie_separation 2.0
foreach {cell port} {TIELOx1 L TIEHIx1 H} {
  set lib_cell [lindex [get_lib_cells */${cell}_ASAP7_75t_$primary_vt] 0]
  set lib      [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation $tie_separation $lib/[get_name $lib_cell]/$port
}

# Each input drives one buffer at its pin, so the top sees a single load.
# Outputs are buffered once the chains have taken the scan outputs.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_$primary_vt

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# A density of 0.60 keeps the logic close to the pins and the macros' channels
# while leaving room for repair buffers.
set place_density 0.60
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# After placement
# ----------------------------------------------------------------------------
source $flow_dir/scan_chains.tcl
buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_vt
global_connect

check_supplies {VDD VSS} $report_dir/supplies global
check_constrained $report_dir/5_global_place.check_setup.rpt
report_stage_timing 5_global_place
save_stage 5_global_place
