# ============================================================================
# views.tcl : atc_slice abstract and timing views
# ============================================================================
# A driving cell on the clock port would be counted into every arc of the
# timing view, so the constraints are read without it.
set sdc_timing_view 1
source [file join [file dirname [info script]] setup.tcl]

# The clock is still ideal at this stage, so the view carries no insertion
# delay and serves the top's floorplan and placement only. The abstract is
# written in the slow corner's session.
estimate_parasitics -placement
set view_name atc_slice_[string tolower $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $result_dir/atc_slice.lef
}
write_timing_model -library_name $view_name -cell_name atc_slice $result_dir/$view_name.lib
