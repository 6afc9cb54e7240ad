# ============================================================================
# place.tcl : hazel_atc placement, repair and placed timing
# ============================================================================

source [file dirname [info script]]/setup.tcl

# Worst setup paths, one per endpoint: slack, cells on the path (start and
# end registers included), startpoint and endpoint, with the summary and
# the ten worst paths in full
proc report_top_timing {stage count} {
  estimate_parasitics -placement
  set worst   [worst_slack -max]
  set total   [total_negative_slack -max]
  set failing [sta::endpoint_violation_count max]
  set summary [format "%-18s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $stage $worst $total $failing]
  puts $summary

  set file [open $::report_dir/$stage.setup.rpt w]
  puts $file $summary
  puts $file ""
  puts $file [format "%8s %5s  %-64s %s" slack cells startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    set cells [dict create]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    puts $file [format "%8.1f %5d  %-64s %s" [get_property $path_end slack] [dict size $cells] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $file

  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $::report_dir/$stage.paths.rpt
}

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
# The spine rows hold about a third of their area in cells, so a target
# density of 0.6 keeps the stations compact near their ports and slices.
global_placement -density 0.60 -timing_driven -routability_driven

report_top_timing 3_1_global_place 50
save_stage 3_1_global_place

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The functional SDC holds scan_en at 0, and repair skips a constant net:
# scan_en, which reaches every clock gate and slice, kept a slew of 1.6 ns.
# It is freed here, after global placement, whose timing-driven rebuffering
# stopped on that die-wide net (RSZ-2008). buffer_ports skipped it while it
# was constant, so its port buffer is inserted by hand, 2 um south of the
# pin on the north edge. scan_mode stays at 0: freeing it opens the reset
# bypass into every reset and ready path.
unset_case_analysis [get_ports scan_en]
set dbu         [[ord::get_db_block] getDbUnitsPerMicron]
set scan_enable [[ord::get_db_block] findBTerm scan_en]
set pin_box     [$scan_enable getBBox]
set buffer_x    [expr {double([$pin_box xCenter]) / $dbu}]
set buffer_y    [expr {double([$pin_box yCenter]) / $dbu - 2.0}]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$scan_enable getNet] getName]] \
  -buffer_name scan_en_port -location [list $buffer_x $buffer_y]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
repair_design -slew_margin 20 -cap_margin 20
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/3_2_repair_design.electrical.rpt

# scan_en is held at 0 again for setup repair: its paths belong to the
# shift mode, and repair_timing stopped (RSZ-2008) on the slices' scan_en
# pins, which their views give 6.3 pF each.
set_case_analysis 0 [get_ports scan_en]

report_top_timing 3_2_repair_design 50
save_stage 3_2_repair_design

# ----------------------------------------------------------------------------
# Legalisation and setup repair
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement

# 20 ps is held back for the clock tree and the routed parasitics
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
check_placement -verbose

report_top_timing 3_3_place 100
report_design_area

# Electrical figures with scan_en free
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_3_place.electrical.rpt
save_stage 3_3_place
