# ============================================================================
# flow_utils.tcl : shared procs for the slice and top stages
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The timer only warns when a name matches nothing and then drops the
# constraint, so each SDC is read with its messages captured and any such
# warning stops the stage.
proc read_sdc_strict {files} {
  foreach file $files {
    utl::teeStringBegin
    set code [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$code} {
      error "$file: $message"
    }
    set misses [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects|matches no)} $log]
    if {$misses > 0} {
      error "$file: $misses warning(s) of a name or constraint that matches nothing"
    }
  }
}

# A clean check_setup: every endpoint constrained, every register clocked,
# no combinational loop and no generated clock without a source.
proc check_constrained {report_file} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set channel [open $report_file w]
  puts $channel $log
  close $channel
  if {[string trim $log] ne ""} {
    error "check_setup is not clean, see $report_file"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin on its net, and each net's shapes joined to its pins.
# Before detailed placement the cells stand off the rails, so the grid is
# then checked with the fixed instances only (-floorplanning).
proc check_supplies {nets report_file {placement legal}} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      set type [[$pin getMTerm] getSigType]
      set net  [$pin getNet]
      if {$type in {POWER GROUND} && ($net eq "NULL" || [$net getSigType] ne $type)} {
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    error "$open_pins supply pins are not on a supply net of their kind"
  }

  set mode [expr {$placement eq "legal" ? {} : {-floorplanning}}]
  foreach net $nets {
    utl::teeStringBegin
    set code [catch {check_power_grid -net $net {*}$mode -error_file $report_file.$net} message]
    set log [utl::teeStringEnd]
    if {$code || [regexp {\[(WARNING|ERROR) PSM-} $log]} {
      error "supply net $net is not fully connected: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc save_stage {name} {
  write_db $::result_dir/$name.odb
  puts "stage $name saved to $::result_dir/$name.odb"
}

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------
# Writes the setup summary, the worst paths in full and a table of the worst
# endpoints (slack, start, end and the cells on the path) for a stage.
proc report_stage_timing {stage {path_count 30}} {
  estimate_parasitics -placement
  set worst   [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set failing [sta::endpoint_violation_count max]
  set summary [format "%-16s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
                 $stage $worst $total $failing]
  puts $summary

  set file $::report_dir/$stage.setup.rpt
  set channel [open $file w]
  puts $channel $summary
  puts $channel ""
  puts $channel [format "%-8s %-6s %-60s %-60s %s" slack stages startpoint endpoint cells]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count \
                      -endpoint_path_count 1 -sort_by_slack] {
    # The path starts at the clock source: its data part begins at the
    # last register clock pin, or at the input port.
    set pins  [lreverse [[$path_end path] pins]]
    set start 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
      if {[get_property [lindex $pins $index] is_register_clock]} {
        set start $index
      }
    }
    set pins  [lrange $pins $start end]
    set cells {}
    foreach pin [lrange $pins 1 end] {
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_property [get_cells -of_objects $pin] ref_name]
      }
    }
    puts $channel [format "%8.1f %-6d %-60s %-60s %s" \
                     [sta::time_sta_ui [$path_end slack]] [llength $cells] \
                     [get_full_name [lindex $pins 0]] [get_full_name [$path_end pin]] \
                     [join $cells " "]]
  }
  close $channel

  utl::redirectFileBegin $::report_dir/$stage.paths.rpt
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
  utl::redirectFileEnd
}
