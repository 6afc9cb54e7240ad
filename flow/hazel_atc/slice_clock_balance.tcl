# ============================================================================
# slice_clock_balance.tcl : slice clock pins matched by buffer flavour
# ============================================================================
# Sourced by the ECO on the routed database with its parasitics read. The
# tree stage matches the four slice clock pins on estimated wires, and
# routing moved them up to 12 ps apart (top run H). The two buffers on each
# pin's own wire, its launch buffer and the buffer beside the pin, take the
# flavours (SLVT, LVT, RVT) that bring the four arrivals closest at SS and
# FF together. A flavour swap moves no cell or wire. Writes the choice and
# the arrivals before and after to the report file given.

proc slice_clock_arrival_ps {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex  [lindex [[get_pins $pin_name] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrival core_clk $corner]} {
    error "no core_clk arrival at $pin_name at $corner"
  }
  return [expr {[dict get $arrival core_clk $corner] * 1e12}]
}

proc slice_clock_set_flavour {inst flavour} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base]} {
    error "[$inst getName]: $master has no flavour"
  }
  if {"$base$flavour" eq $master} {
    return
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$base$flavour] 0]
}

proc slice_clock_spread {arrivals} {
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

proc balance_slice_clock_pins {report_file} {
  set block    [ord::get_db_block]
  set flavours {SL L R}
  set corners  {ss ff}

  # Each pin's arrival at both corners for every pair of flavours
  set options [dict create]
  set before  [dict create]
  set kept    [dict create]
  foreach index {0 1 2 3} {
    set pin    u_slice$index/clk
    set launch [$block findInst clkbuf_slice_launch_$index]
    set buffer [$block findInst clkbuf_slice_$index]
    if {$launch eq "NULL" || $buffer eq "NULL"} {
      error "no clkbuf_slice_launch_$index or clkbuf_slice_$index"
    }
    set kept_pair [list [regsub {^.*_ASAP7_75t_} [[$launch getMaster] getName] ""] \
                        [regsub {^.*_ASAP7_75t_} [[$buffer getMaster] getName] ""]]
    dict set kept $index $kept_pair
    foreach corner $corners {
      dict set before $index $corner [slice_clock_arrival_ps $pin $corner]
    }
    foreach launch_flavour $flavours {
      foreach buffer_flavour $flavours {
        slice_clock_set_flavour $launch $launch_flavour
        slice_clock_set_flavour $buffer $buffer_flavour
        set arrivals {}
        foreach corner $corners {
          lappend arrivals [slice_clock_arrival_ps $pin $corner]
        }
        dict lappend options $index [list $launch_flavour $buffer_flavour {*}$arrivals]
      }
    }
    slice_clock_set_flavour $launch [lindex $kept_pair 0]
    slice_clock_set_flavour $buffer [lindex $kept_pair 1]
  }

  # The choice with the least spread summed over both corners, and of
  # those the one with the fewest swaps
  set best ""
  foreach a [dict get $options 0] {
    foreach b [dict get $options 1] {
      foreach c [dict get $options 2] {
        foreach d [dict get $options 3] {
          set choice [list $a $b $c $d]
          set score 0.0
          foreach column {2 3} {
            set arrivals {}
            foreach option $choice {
              lappend arrivals [lindex $option $column]
            }
            set score [expr {$score + [slice_clock_spread $arrivals]}]
          }
          set swaps 0
          foreach option $choice index {0 1 2 3} {
            foreach flavour [lrange $option 0 1] old [dict get $kept $index] {
              incr swaps [expr {$flavour ne $old}]
            }
          }
          if {$best eq "" || $score < [lindex $best 0] - 0.05 ||
              (abs($score - [lindex $best 0]) <= 0.05 && $swaps < [lindex $best 1])} {
            set best [list $score $swaps $choice]
          }
        }
      }
    }
  }

  # Applied, then measured again with every choice in place
  foreach option [lindex $best 2] index {0 1 2 3} {
    slice_clock_set_flavour [$block findInst clkbuf_slice_launch_$index] [lindex $option 0]
    slice_clock_set_flavour [$block findInst clkbuf_slice_$index] [lindex $option 1]
  }
  set channel [open $report_file w]
  puts $channel [format "%-14s %-8s %-8s %10s %10s %10s %10s" pin launch buffer ss_before ss_after ff_before ff_after]
  set spreads [dict create]
  foreach option [lindex $best 2] index {0 1 2 3} {
    set pin u_slice$index/clk
    set row [list $pin {*}[lrange $option 0 1]]
    foreach corner $corners {
      set after [slice_clock_arrival_ps $pin $corner]
      dict lappend spreads "$corner before" [dict get $before $index $corner]
      dict lappend spreads "$corner after" $after
      lappend row [dict get $before $index $corner] $after
    }
    puts $channel [format "%-14s %-8s %-8s %10.1f %10.1f %10.1f %10.1f" {*}$row]
  }
  set summary {}
  foreach corner $corners {
    lappend summary [format "%s %.1f -> %.1f ps" $corner [slice_clock_spread [dict get $spreads "$corner before"]] \
                       [slice_clock_spread [dict get $spreads "$corner after"]]]
  }
  puts $channel "# spread of the four pins: [join $summary {, }]; [lindex $best 1] buffers changed flavour"
  close $channel
  puts "slice clock pins: [join $summary {, }], [lindex $best 1] buffers changed flavour"
}
