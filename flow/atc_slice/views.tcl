# ============================================================================
# views.tcl : atc_slice abstract and timing views
# ============================================================================
# A driving cell on the clock port would be counted into every arc of the
# timing view, so the constraints are read without it.
set sdc_timing_view 1
set view_source [expr {[info exists ::env(SLICE_VIEW_SOURCE)] ? $::env(SLICE_VIEW_SOURCE) : "final"}]
if {$view_source eq "final"} {
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] setup.tcl]
set view_dir [expr {[info exists ::env(SLICE_VIEW_DIR)] ? $::env(SLICE_VIEW_DIR) : $result_dir}]
file mkdir $view_dir

# Each corner's view is written in a session with that corner alone. The
# placed slice gives the views that the top is floorplanned and placed with,
# with an ideal clock. The routed slice gives the hand-off views, from its
# extracted parasitics with the clock propagated, and the abstract.
if {$view_source eq "final"} {
  read_spef $result_dir/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set view_name atc_slice_[string tolower $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/atc_slice.lef
}
write_timing_model -library_name $view_name -cell_name atc_slice $view_dir/$view_name.lib

# The registers' mean clock arrival from the clk pin, which the top's tree
# allows for when it clocks the slice
if {$view_source eq "final"} {
  set insertion [open $view_dir/$view_name.insertion w]
  puts $insertion [format "%.1f" [mean_clock_arrival core_clk]]
  close $insertion
}
