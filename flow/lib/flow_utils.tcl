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
# An input without an input delay passes only as an asynchronous input, as
# the sign-off takes it: every path from it ends at a set_max_delay and none
# has a hold check. The resets are such inputs. A scan flop's SI with no net
# is an endpoint that only the chains will constrain, so before they are
# stitched such pins are counted and reported, not failed.
proc check_constrained {report_file} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]

  set open_scan_inputs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
      dict set open_scan_inputs "[string map {\\ ""} [$inst getName]]/SI" 1
    }
  }

  set remaining    {}
  set asynchronous {}
  set unstitched   0
  set list_kind    ""
  foreach line [split $log "\n"] {
    if {[regexp {input ports? missing set_input_delay} $line]} {
      set list_kind input
      continue
    }
    if {[regexp {unconstrained endpoints?\.} $line]} {
      set list_kind endpoint
      continue
    }
    if {$list_kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      if {$list_kind eq "input" && [is_bounded_asynchronous $name]} {
        lappend asynchronous $name
      } elseif {$list_kind eq "input"} {
        lappend remaining "input $name has no input delay and no set_max_delay bound"
      } elseif {[dict exists $open_scan_inputs $name]} {
        incr unstitched
      } else {
        lappend remaining "unconstrained endpoint $name"
      }
      continue
    }
    set list_kind ""
    if {[string trim $line] ne ""} {
      lappend remaining $line
    }
  }

  set channel [open $report_file w]
  foreach port $asynchronous {
    puts $channel "asynchronous input $port: set_max_delay on every path, no hold check"
  }
  if {$unstitched > 0} {
    puts $channel "$unstitched scan inputs (SI) are open until the chains are stitched"
  }
  puts $channel [join $remaining "\n"]
  close $channel
  foreach line [lrange [split [exec cat $report_file] "\n"] 0 19] {
    puts $line
  }
  if {[llength $remaining] > 0} {
    error "check_setup is not clean, see $report_file"
  }
}

proc is_bounded_asynchronous {port_name} {
  set port [get_ports -quiet $port_name]
  if {[llength $port] != 1} {
    return 0
  }
  set setup_ends [find_timing_paths -from $port -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -unconstrained]
  if {[llength $setup_ends] == 0} {
    return 0
  }
  foreach path_end $setup_ends {
    if {![$path_end is_path_delay]} {
      return 0
    }
  }
  return [expr {[llength [find_timing_paths -from $port -path_delay min]] == 0}]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each DFFHQNxN becomes SDFHxN of the same flavour, with SE on scan_en. Both
# drive QN with the inverse of the captured data (SDFH inverts the muxed D
# or SI), so with SE low the logic is unchanged. SI stays open until the
# chains are stitched. The kit's scan flop has no asynchronous reset and no
# Q output, so a flop of any other kind stops the stage unless it matches
# an exemption: a pair of instance and cell patterns, each of which must
# match at least one flop.
proc swap_scan_flops {exemptions} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing in the netlist"
  }

  # Clock gates
  # The wrapper and synthesis tie every gate's test enable to scan_en, so
  # that the gated registers take the shift clock.
  set clock_gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {[[$inst findITerm SE] getNet] ne $scan_enable} {
        error "clock gate [$inst getName] has its SE off scan_en"
      }
      incr clock_gates
    }
  }

  # Flop swap
  set swapped 0
  set exempt  [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell   [$master getName]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* $cell]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set kept 0
    foreach {pattern cell_pattern} $exemptions {
      if {[string match $pattern $name] && [string match $cell_pattern $cell]} {
        dict lappend exempt $pattern $name
        set kept 1
        break
      }
    }
    if {$kept} {
      continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive flavour]} {
      error "flop $name ($cell) has no scan twin and no exemption"
    }

    set inst_name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] ${inst_name}_scan]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
        [$scan findITerm [[$pin getMTerm] getName]] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $inst_name
    incr swapped
  }

  foreach {pattern cell_pattern} $exemptions {
    if {![dict exists $exempt $pattern]} {
      error "scan exemption $pattern ($cell_pattern) matches no flop"
    }
    puts "scan swap: [llength [dict get $exempt $pattern]] flops kept off the chains by $pattern"
  }
  puts "scan swap: $swapped flops replaced by SDFH, $clock_gates clock gates with SE on scan_en"
}

# A port that the functional mode holds constant gets no buffer from
# buffer_ports, so its buffer is inserted here, 2 um inside its pin.
proc buffer_held_port {port_name buffer_cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set port  [$block findBTerm $port_name]
  set box   [$port getBBox]
  set x     [expr {double([$box xCenter]) / $dbu}]
  set y     [expr {double([$box yCenter]) / $dbu}]

  # Inward from the nearest die edge
  set edges [list \
    [list [expr {[$box xCenter] - [$die xMin]}]  2.0  0.0] \
    [list [expr {[$die xMax] - [$box xCenter]}] -2.0  0.0] \
    [list [expr {[$box yCenter] - [$die yMin]}]  0.0  2.0] \
    [list [expr {[$die yMax] - [$box yCenter]}]  0.0 -2.0]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance step_x step_y

  insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$port getNet] getName]] \
    -buffer_name ${port_name}_port -location [list [expr {$x + $step_x}] [expr {$y + $step_y}]]
}

# The buffer tree behind each input port: buffers, levels, the largest
# fanout of any of its nets, and the cells that it reaches
proc report_port_fanout {ports report_file} {
  set block   [ord::get_db_block]
  set channel [open $report_file w]
  puts $channel [format "%-10s %8s %8s %7s %12s %8s" port port_net buffers levels max_fanout sinks]
  foreach port_name $ports {
    set net     [[$block findBTerm $port_name] getNet]
    set first   [llength [$net getITerms]]
    set buffers 0
    set levels  0
    set largest 0
    set sinks   0
    set level   [list $net]
    while {[llength $level] > 0} {
      incr levels
      set next {}
      foreach net $level {
        set loads 0
        foreach pin [$net getITerms] {
          if {![$pin isInputSignal]} {
            continue
          }
          incr loads
          set inst [$pin getInst]
          if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            incr buffers
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
              lappend next $output
            }
          } else {
            incr sinks
          }
        }
        set largest [expr {max($largest, $loads)}]
      }
      set level $next
    }
    puts $channel [format "%-10s %8d %8d %7d %12d %8d" $port_name $first $buffers $levels $largest $sinks]
  }
  close $channel
  puts [exec cat $report_file]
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

# ----------------------------------------------------------------------------
# Metal-free ECO
# ----------------------------------------------------------------------------
# Worst slack in ps, setup at the slow corner or hold at the fast one
proc eco_worst_slack {kind} {
  set corner [expr {$kind eq "max" ? "ss" : "ff"}]
  set ends [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no $kind path at $corner"
  }
  # One path a group
  set worst ""
  foreach end $ends {
    set slack [expr {[get_property $end slack] * 1.0}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The SLVT master of a cell that may change flavour, or "". Flops, latches
# and clock gates keep the flavour that the tree was balanced with. A clock
# gate is a stage of the tree: in top run L a gate swapped for its enable's
# setup (is_end) clocked its 60 registers 12 ps sooner at SS, and those
# registers, which take data from a slice, came 32.2 ps before the slice's
# mean against the 30 ps of the specification's clock skew targets. The
# enable's path mends by its other cells, as any other path. is_end, whether
# the cell is the path's endpoint, no longer changes the answer.
proc eco_slvt_master {inst is_end} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} $master]} {
    return ""
  }
  set new [odb::dbDatabase_findMaster [ord::get_db] ${base}SL]
  if {$new eq "NULL"} {
    return ""
  }
  return $new
}

# Moves each cell on a path with less than setup_target ps of setup slack
# at SS to its SLVT flavour, in rounds, and writes the list of swaps. The
# flavours share outline and pins, so no cell or wire moves. Stops with an
# error if hold at FF falls below 5 ps and below its value before the swaps,
# and if setup is still missed unless setup_miss is "warn". A hold miss
# from before only warns.
proc eco_swap_to_slvt {setup_target report_file {setup_miss error}} {
  set setup_before [eco_worst_slack max]
  set hold_before  [eco_worst_slack min]
  puts [format "before: setup at ss %.1f ps, hold at ff %.1f ps" $setup_before $hold_before]

  set swapped [dict create]
  for {set round 1} {$round <= 8} {incr round} {
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count 500 \
                -endpoint_path_count 4 -slack_max $setup_target]
    if {[llength $ends] == 0} break
    set changed 0
    foreach end $ends {
      set end_pin [get_full_name [get_property $end endpoint]]
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set is_end [expr {[get_full_name $pin] eq $end_pin}]
        if {[get_property $pin is_port]} continue
        # Escaped names differ between the two databases
        set sta_inst [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $sta_inst]
        if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
        set new [eco_slvt_master $inst $is_end]
        if {$new eq ""} continue
        dict set swapped [$inst getName] "[[$inst getMaster] getName] -> [$new getName]"
        # One match a corner; either names the master
        replace_cell $sta_inst [lindex [get_lib_cells */[$new getName]] 0]
        incr changed
      }
    }
    puts [format "round %d: %d cells to SLVT, setup at ss %.1f ps" $round $changed [eco_worst_slack max]]
    if {$changed == 0} break
  }

  set setup_after [eco_worst_slack max]
  set hold_after  [eco_worst_slack min]
  puts [format "after: setup at ss %.1f ps, hold at ff %.1f ps, %d cells to SLVT" \
          $setup_after $hold_after [dict size $swapped]]
  set channel [open $report_file w]
  puts $channel [format "# %d cells moved to SLVT; setup at ss %.1f -> %.1f ps, hold at ff %.1f -> %.1f ps" \
                   [dict size $swapped] $setup_before $setup_after $hold_before $hold_after]
  dict for {name change} $swapped {
    puts $channel "$name $change"
  }
  close $channel

  if {$setup_after < 0} {
    set message [format "setup at ss still missed by %.1f ps after the SLVT swaps" [expr {-$setup_after}]]
    if {$setup_miss eq "error"} {
      error $message
    }
    puts "warning: $message"
  }
  if {$hold_after < $hold_before - 0.05 && $hold_after < 5.0} {
    error [format "hold at ff fell from %.1f to %.1f ps" $hold_before $hold_after]
  }
  if {$hold_after < 0} {
    puts [format "warning: hold at ff missed by %.1f ps, as before the swaps" [expr {-$hold_after}]]
  }
}

# The RVT master of a cell, or "" where it is RVT already or has none
proc eco_rvt_master {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base vt]} {
    return ""
  }
  set new [odb::dbDatabase_findMaster [ord::get_db] ${base}R]
  if {$new eq "NULL"} {
    return ""
  }
  return $new
}

# Slows each path with less than hold_target ps of hold slack at FF by moving
# its cells to the RVT flavour: the gates and buffers between the two
# registers and the launching flop. A cell changes only where its output
# keeps setup_floor ps of setup slack, so that functional paths through it
# stay clear. Appends the swaps to report_file
# and stops with an error if setup falls below zero.
proc eco_swap_for_hold {hold_target setup_floor report_file} {
  set hold_before [eco_worst_slack min]
  set setup_start [eco_worst_slack max]
  set swapped [dict create]
  for {set round 1} {$round <= 6} {incr round} {
    set ends [find_timing_paths -path_delay min -corner ff -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $hold_target]
    if {[llength $ends] == 0} break
    # Pins first, since a timing query after a swap ends the paths' lifetime
    set path_candidates {}
    foreach end $ends {
      set gates {}
      set launch ""
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        if {$launch eq ""} {
          set launch $pin
        } else {
          lappend gates $pin
        }
      }
      lappend path_candidates [concat $gates [list $launch]]
    }
    set changed 0
    foreach candidates $path_candidates {
      foreach pin $candidates {
        if {$pin eq ""} continue
        set sta_inst [get_cells -of_objects $pin]
        set inst     [sta::sta_to_db_inst $sta_inst]
        if {[dict exists $swapped [$inst getName]]} continue
        set new [eco_rvt_master $inst]
        if {$new eq ""} continue
        if {[get_property $pin slack_max] < $setup_floor} continue
        dict set swapped [$inst getName] "[[$inst getMaster] getName] -> [$new getName]"
        replace_cell $sta_inst [lindex [get_lib_cells */[$new getName]] 0]
        incr changed
      }
    }
    puts [format "hold round %d: %d cells to RVT, hold at ff %.1f ps" $round $changed [eco_worst_slack min]]
    if {$changed == 0} break
  }

  set setup_after [eco_worst_slack max]
  set hold_after  [eco_worst_slack min]
  puts [format "after hold swaps: setup at ss %.1f ps, hold at ff %.1f ps, %d cells to RVT" \
          $setup_after $hold_after [dict size $swapped]]
  set channel [open $report_file a]
  puts $channel [format "# %d cells moved to RVT for hold; hold at ff %.1f -> %.1f ps, setup at ss %.1f ps" \
                   [dict size $swapped] $hold_before $hold_after $setup_after]
  dict for {name change} $swapped {
    puts $channel "$name $change"
  }
  close $channel
  # An error only where the hold swaps took setup below zero; a miss that
  # the setup swaps already left only warns, for sign-off to measure
  if {$setup_after < 0 && $setup_after < $setup_start - 0.05} {
    error [format "setup at ss missed by %.1f ps after the hold swaps" [expr {-$setup_after}]]
  } elseif {$setup_after < 0} {
    puts [format "warning: setup at ss missed by %.1f ps, as before the hold swaps" [expr {-$setup_after}]]
  }
}

# Moves the driver of each pin over its slew limit to the SLVT flavour, whose
# stronger drive sharpens the edge on the same wire
proc eco_swap_for_slew {report_file} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set swapped [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set sta_inst [get_cells -of_objects $driver]
      set inst     [sta::sta_to_db_inst $sta_inst]
      if {[dict exists $swapped [$inst getName]]} continue
      set new [eco_slvt_master $inst 0]
      if {$new eq ""} continue
      dict set swapped [$inst getName] "[[$inst getMaster] getName] -> [$new getName]"
      replace_cell $sta_inst [lindex [get_lib_cells */[$new getName]] 0]
    }
  }
  puts "slew: [dict size $swapped] drivers to SLVT"
  set channel [open $report_file a]
  puts $channel "# [dict size $swapped] drivers moved to SLVT for slew"
  dict for {name change} $swapped {
    puts $channel "$name $change"
  }
  close $channel
}
