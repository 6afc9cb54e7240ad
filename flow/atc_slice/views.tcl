# ============================================================================
# views.tcl : atc_slice abstract and timing views
# ============================================================================
# A driving cell on the clock port would be counted into every arc of the
# timing view, so the constraints are read without it.
set sdc_timing_view 1
set view_source [expr {[info exists ::env(SLICE_VIEW_SOURCE)] ? $::env(SLICE_VIEW_SOURCE) : "final"}]
if {$view_source ne "place"} {
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] setup.tcl]
set view_dir [expr {[info exists ::env(SLICE_VIEW_DIR)] ? $::env(SLICE_VIEW_DIR) : $result_dir}]
file mkdir $view_dir

# Each corner's view is written in a session with that corner alone. The
# placed slice gives the views that the top is floorplanned and placed with,
# with an ideal clock. The globally routed slice gives the views that the
# top's tree is balanced to and its routing repaired with, so that the top
# need not wait for the slice's detailed routing. The routed slice gives the
# hand-off views, from its extracted parasitics, and the abstract.
switch -- $view_source {
  final {
    read_spef $result_dir/6_final.spef
    set_propagated_clock [all_clocks]
  }
  grt {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}
set view_name atc_slice_[string tolower $corner]

# The registers' mean clock arrival from the clk pin, which the top's tree
# allows for when it clocks the slice
if {$view_source ne "place"} {
  set insertion [open $view_dir/$view_name.insertion w]
  puts $insertion [format "%.1f" [mean_clock_arrival core_clk]]
  close $insertion

  # The early clock arrival of the register that the budgets' minimum output
  # delay counts from. The slice holds each output until this arrival plus
  # the minimum and the hold uncertainty, and the top's repair reads its
  # outputs so (budgets.tcl): the view's own clock-to-output arcs are the late
  # path and read up to 51 ps later than the slice's earliest change at FF
  # (top run J).
  set reference [lindex [at_mean_arrival core_clk] end]
  set early [get_property $reference arrival_min_rise]
  if {![string is double -strict $early]} {
    error "no early clock arrival at the budget's reference register [get_full_name $reference]"
  }
  set hold_reference [open $view_dir/$view_name.hold_reference w]
  puts $hold_reference [format "%.1f" $early]
  close $hold_reference
  puts [format "budget reference %s: early clock arrival %.1f ps" [get_full_name $reference] $early]
}

# The abstract's obstructions follow the outermost wire of each layer, so
# the placed and the routed slice would give the top different blocks. Each
# obstruction is widened to the whole outline, which covers every shape
# either way, so that the top placed with the first abstract is routed and
# signed off with the same one.
if {$corner eq "SS" && $view_source ne "grt"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/atc_slice.lef
  set channel [open $view_dir/atc_slice.lef]
  set text    [read $channel]
  close $channel
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "no SIZE in $view_dir/atc_slice.lef"
  }
  set obs_start [string first "\n  OBS\n" $text]
  if {$obs_start < 0} {
    error "no OBS section in $view_dir/atc_slice.lef"
  }
  set head [string range $text 0 $obs_start]
  set obs  [string range $text [expr {$obs_start + 1}] end]
  regsub -all {RECT +[0-9.]+ +[0-9.]+ +[0-9.]+ +[0-9.]+ ;} $obs "RECT 0 0 $width $height ;" obs
  set channel [open $view_dir/atc_slice.lef w]
  puts -nonewline $channel "$head$obs"
  close $channel
}
write_timing_model -library_name $view_name -cell_name atc_slice $view_dir/$view_name.lib
