# ============================================================================
# eco_route.tcl : resizing, delay cells and rerouting after routing
# ============================================================================

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
proc eco_route_begin {report_file} {
  set ::eco_route_report  $report_file
  set ::eco_route_changes {}
  set ::eco_route_insts   [dict create]
  set ::eco_route_serial  0

  # Pin count of every net, to find the nets that a repair joins or splits
  set ::eco_route_net_pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set ::eco_route_net_pins [$net getName] [expr {[$net getITermCount] + [$net getBTermCount]}]
  }

  # The global router records each net whose pins change from here on.
  global_route -start_incremental
}

proc eco_route_db_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# One line a change: kind, instance, old and new master, net, slack before
# (ps), reason. inst is the database instance, or "" once removed.
proc eco_route_log {kind inst inst_name old_master new_master net_name slack reason} {
  lappend ::eco_route_changes [format "%-8s %-48s %-26s %-26s %-40s %8s  %s" \
                                 $kind $inst_name $old_master $new_master $net_name $slack $reason]
  if {$inst ne ""} {
    dict set ::eco_route_insts [$inst getName] $inst
  }
}

proc eco_route_slack {pins kind} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format "%.1f" $worst]}]
}

proc eco_route_output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return [eco_route_db_name [$pin getNet]]
    }
  }
  return "-"
}

proc eco_route_cell {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "eco: no instance $name"
  }
  return $cell
}

proc eco_route_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# A new master for one cell, with the setup slack at its output before
proc eco_resize {name master_name reason} {
  set cell   [eco_route_cell $name]
  eco_route_master $master_name
  set inst   [sta::sta_to_db_inst $cell]
  set old    [[$inst getMaster] getName]
  if {$old eq $master_name} {
    error "eco: $name is already $master_name"
  }
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set slack   [eco_route_slack $outputs max]
  set net     [get_nets -quiet -of_objects [lindex $outputs 0]]
  replace_cell $cell [lindex [get_lib_cells */$master_name] 0]
  eco_route_log resize $inst $name $old $master_name [expr {$net eq "" ? "-" : [get_full_name $net]}] $slack $reason
}

# A buffer or delay cell ahead of some loads of a net, placed at the first
# load or at the location given (um), with the hold slack at those loads
# before
proc eco_insert_buffer {net_name load_names master_name reason {location ""}} {
  set net [get_nets -quiet $net_name]
  if {[llength $net] != 1} {
    error "eco: no net $net_name"
  }
  eco_route_master $master_name
  set loads {}
  foreach load_name $load_names {
    set pin [get_pins -quiet $load_name]
    if {[llength $pin] != 1} {
      error "eco: no pin $load_name"
    }
    if {[get_full_name [get_nets -of_objects $pin]] ne [get_full_name $net]} {
      error "eco: pin $load_name is not on net $net_name"
    }
    lappend loads $pin
  }
  if {[llength $loads] == 0} {
    error "eco: no load named for net $net_name"
  }
  set slack [eco_route_slack $loads min]

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  if {$location eq ""} {
    set first [sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]]
    lassign [$first getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  incr ::eco_route_serial
  set buffer_name eco_buffer_$::eco_route_serial
  insert_buffer -buffer_cell [lindex [get_lib_cells */$master_name] 0] -net $net -load_pins $loads \
    -location $location \
    -buffer_name $buffer_name -net_name eco_net_$::eco_route_serial

  # The tool may number the names that it is given
  set buffer [$block findInst $buffer_name]
  if {$buffer eq "NULL"} {
    set found [lsearch -inline -all [lmap inst [$block getInsts] {$inst getName}] ${buffer_name}*]
    if {[llength $found] != 1} {
      error "eco: the buffer on $net_name was not found after insertion"
    }
    set buffer [$block findInst [lindex $found 0]]
  }
  eco_route_log insert $buffer [eco_route_db_name $buffer] - $master_name \
    "$net_name -> [eco_route_output_net $buffer]" $slack $reason
}

# Setup repair by drive strength, for a routed database: each gate on a path
# with less than setup_target ps of setup slack at SS takes the next larger
# master of its family and flavour, one trial at a time. A size is kept only
# where the endpoint's setup slack grows and hold at FF stays at or above
# hold_floor ps, or its value before if that was less. Kept sizes are
# changes of the list, so their cells are legalized and their nets routed
# again. No net is added or split, so the extracted parasitics of every net
# stand; the resizer's own setup repair rebuilds the nets that it touches
# from global routes and stopped on a routed top (RSZ-0074).
# With max_net_pins above 0, a cell on a net of more pins than that keeps
# its size: its new master moves its pins, so the whole net is routed
# again, and a net of many pins routed again changes the timing of every
# path through it. In top run I the ECO resized the BUFx10 driving 85
# loads and a gate on that net; the net's route changed, and the final
# extraction read 9.7 ps less setup than the ECO's own timing.
proc eco_size_up {setup_target hold_floor reason {rounds 4} {max_net_pins 0}} {
  # Masters by family (the name before the drive) and flavour
  set families [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG|TIE|DECAP|FILL|TAP)} $name]} continue
      if {[regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> family drive vt]} {
        set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
        dict lappend families [list $family $vt $pins] $master
      }
    }
  }
  set hold_start [eco_worst_slack min]
  set hold_limit [expr {min($hold_floor, $hold_start)}]
  set tried [dict create]
  set kept 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner ss -group_path_count 200 \
                 -endpoint_path_count 1 -slack_max $setup_target]
    if {[llength $paths] == 0} break
    # Names first: a change of cell frees the paths that the timer found.
    set work {}
    foreach path $paths {
      set outputs {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        lappend outputs [get_full_name $pin]
      }
      lappend work [get_full_name [get_property $path endpoint]] $outputs
    }
    set round_kept 0
    foreach {end_name outputs} $work {
      set end_pin [get_pins -quiet $end_name]
      if {$end_pin eq ""} {
        set end_pin [get_ports -quiet $end_name]
      }
      if {$end_pin eq ""} {
        error "eco: endpoint $end_name not found again"
      }
      foreach pin_name $outputs {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
          error "eco: pin $pin_name not found again"
        }
        set sta_inst [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $sta_inst]
        if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} continue
        dict set tried [$inst getName] 1
        if {$max_net_pins > 0 && [eco_route_largest_net $inst] > $max_net_pins} continue
        set master [$inst getMaster]
        set name [$master getName]
        if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> family drive vt]} continue
        set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
        set key [list $family $vt $pins]
        if {![dict exists $families $key]} continue
        # The next wider master of the family
        set next ""
        foreach candidate [dict get $families $key] {
          if {[$candidate getWidth] > [$master getWidth] &&
              ($next eq "" || [$candidate getWidth] < [$next getWidth])} {
            set next $candidate
          }
        }
        if {$next eq ""} continue
        set before [get_property $end_pin slack_max]
        replace_cell $sta_inst [lindex [get_lib_cells */[$next getName]] 0]
        set after [get_property $end_pin slack_max]
        if {$after > $before + 0.1 && [eco_worst_slack min] >= $hold_limit} {
          eco_route_log size_up $inst [eco_route_db_name $inst] $name [$next getName] \
            [eco_route_output_net $inst] [format "%.1f" $before] $reason
          incr round_kept
        } else {
          replace_cell $sta_inst [lindex [get_lib_cells */$name] 0]
        }
      }
    }
    incr kept $round_kept
    puts [format "size round %d: %d cells larger, setup at ss %.1f ps" $round $round_kept [eco_worst_slack max]]
    if {$round_kept == 0} break
  }
  puts [format "after sizing: setup at ss %.1f ps, hold at ff %.1f ps, %d cells larger" \
          [eco_worst_slack max] [eco_worst_slack min] $kept]
}

# The most pins of any signal net on a cell
proc eco_route_largest_net {inst} {
  set most 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set most [expr {max($most, [$net getITermCount] + [$net getBTermCount])}]
  }
  return $most
}

# Pins over their slew limit at any loaded corner, each with its slew in
# the timer's unit (ps)
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew]} continue
    if {![dict exists $pins $pin_name] || $slew > [dict get $pins $pin_name]} {
      dict set pins $pin_name $slew
    }
  }
  return $pins
}

# An input port's load that misses its slew limit after routing is moved to
# the row site nearest the port's pin, so that the port's wire runs the
# shortest way to it. The global-routing repair places a buffer for a long
# port net along the way to the net's far loads: in top run I the load of
# tdisp_iface[5] stood 13 um south of the west channel's east end, and the
# port's wire of 41 fF reached it at 0.372 ns at SS, where the TDISP inputs
# whose loads stood at the channel's end took 13 fF and at most 0.111 ns.
# Only a port net with one load, a buffer, is handled. The moved cell is a
# change of the list, so it is legalized and its nets are routed again.
proc eco_move_port_loads {violators reason} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set moved 0
  dict for {pin_name slew} $violators {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net getBTermCount] != 1 || [$net getITermCount] != 1} continue
    set port [lindex [$net getBTerms] 0]
    if {[$port getIoType] ne "INPUT"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set box [$port getBBox]
    set px  [expr {([$box xMin] + [$box xMax]) / 2}]
    set py  [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    # The nearest point of any row that holds the cell
    set best ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] - [$row_box xMin] < $width} continue
      set x [expr {min(max($px, [$row_box xMin]), [$row_box xMax] - $width)}]
      set y [$row_box yMin]
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    if {$best eq ""} continue
    lassign [$inst getLocation] old_x old_y
    lassign $best distance x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    eco_route_log move $inst [eco_route_db_name $inst] [[$inst getMaster] getName] [[$inst getMaster] getName] \
      [eco_route_db_name $net] - [format "%s; slew %.0f ps; from (%.1f, %.1f) to (%.1f, %.1f) um, %.1f um from the pin" \
                                    $reason $slew [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
                                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
    incr moved
  }
  puts "eco: $moved port loads moved to their pins"
}

# A net whose loads miss their slew limit after routing, with at least
# min_loads loads, gets a buffer of its driver's size ahead of the half of
# its loads with the most setup slack at SS, placed at their centre, so that
# the loads on its paths of least slack stay on the driver and each part
# carries about half the wire. In top run I one net of 85 loads within
# 25 x 5 um took 68 fF and routed at up to 0.329 ns at its loads, and the
# top's worst setup path ran through it. Port nets and clock nets are left
# alone.
proc eco_split_slew_nets {violators min_loads reason} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set nets  [dict create]
  dict for {pin_name slew} $violators {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set sta_net [get_nets -of_objects $pin]
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net getBTermCount] > 0 || [$net getSigType] ne "SIGNAL"} continue
    if {[get_property $pin is_clock] || [dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] [list $sta_net $slew]
  }
  set split 0
  dict for {name entry} $nets {
    lassign $entry sta_net slew
    set drivers [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
    set loads   [get_pins -quiet -of_objects $sta_net -filter "direction == input"]
    if {[llength $drivers] != 1 || [llength $loads] < $min_loads} continue
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
    set driver_master [[$driver_inst getMaster] getName]
    if {![regexp {^BUF.*_ASAP7_75t_(R|L|SL)$} $driver_master]} {
      set driver_master BUFx6f_ASAP7_75t_[lindex [split $driver_master _] end]
    }
    set points {}
    foreach load $loads {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
      set slack [get_property $load slack_max]
      if {$slack eq "" || abs($slack) > 1e20} {
        set slack 1e6
      }
      lappend points [list [get_full_name $load] $x $y $slack]
    }
    set points [lsort -real -decreasing -index 3 $points]
    set moved  [lrange $points 0 [expr {[llength $points] / 2 - 1}]]
    set cx [expr {[tcl::mathop::+ {*}[lmap point $moved {lindex $point 1}]] / double([llength $moved]) / $dbu}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $moved {lindex $point 2}]] / double([llength $moved]) / $dbu}]
    eco_insert_buffer [get_full_name $sta_net] [lmap point $moved {lindex $point 0}] $driver_master \
      [format "%s; %d of %d loads, slew %.0f ps" $reason [llength $moved] [llength $loads] $slew] \
      [list $cx $cy]
    incr split
  }
  puts "eco: $split nets split for slew"
}

# ----------------------------------------------------------------------------
# Clock slew on the routed layout
# ----------------------------------------------------------------------------
# The sign-off's clock slew limit is 60 ps at TT, and the flow times SS and
# FF only. On the clock pins over 60 ps at TT in top run J and slice run H,
# SS read 1.07 to 1.17 times TT, so 64 ps at SS on the extracted parasitics
# holds 60 ps at TT. The trees are built on placement estimates, which read
# those pins 1.12 to 1.33 times lower than the routed layout did.

# Clock nets with an input pin over limit_ps at the slowest loaded corner, as
# {net_name worst_slew_ps}, driven by a cell
proc eco_clock_slew_nets {limit_ps} {
  set found [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set name [eco_route_db_name $net]
    if {![dict exists $found $name] || $slew > [dict get $found $name]} {
      dict set found $name $slew
    }
  }
  return $found
}

# Each clock net over the limit is mended by one of two edits. Where its
# loads, taken along the longer side of their box, stand in two groups more
# than split_gap_um apart, each group whose centre lies more than
# near_um from the driver gets a repeater of the tree's leaf buffer at that
# centre, which then drives it: in top run J one leaf buffer drove four
# clock gates 65 um north of it and four 65 um south (96 ps at SS), and the
# net ahead of it drove six leaf buffers beside its driver and that one 62 um
# south (105 ps). Otherwise the driver takes the tree's strongest buffer: in
# slice run H a BUFx8 drove eight leaf buffers within 41 um (75 ps at SS).
# Where the driver is that already, the half of the loads farthest from it
# gets a repeater at their centre, if that lies more than near_um away: in
# top run J a BUFx16f drove ten loads over 45 um (80 ps at SS at the far
# ones), with a dummy load of the tree builder's beside it.
# Each change is a change of the list, so its cells are legalized and its
# nets routed again, and the new nets are clock nets.
proc eco_repair_clock_slew {nets reason {split_gap_um 20.0} {near_um 30.0}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set edits 0
  dict for {net_name slew} $nets {
    set net    [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    set driver_master [[$driver getMaster] getName]
    if {![regexp {^(BUF|CKINV|INV)\S*_ASAP7_75t_(R|L|SL)$} $driver_master -> kind vt]} {
      puts "eco: clock net $net_name ([format %.1f $slew] ps) has a driver $driver_master that is no buffer; left alone"
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set points {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [[$load getInst] getLocation] x y
      lappend points [list [eco_route_db_name [$load getInst]]/[[$load getMTerm] getName] $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set gap 0
    set cut 0
    for {set index 1} {$index < [llength $points]} {incr index} {
      set step [expr {[lindex $points $index $axis] - [lindex $points [expr {$index - 1}] $axis]}]
      if {$step > $gap} {
        set gap $step
        set cut $index
      }
    }
    set text [format "%s; %d loads, %.1f ps at ss" $reason [llength $points] $slew]
    if {$gap > $split_gap_um * $dbu} {
      set split 0
      foreach group [list [lrange $points 0 [expr {$cut - 1}]] [lrange $points $cut end]] {
        set cx [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]
        set cy [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group])}]
        set distance [expr {(abs($cx - $driver_x) + abs($cy - $driver_y)) / double($dbu)}]
        if {$distance <= $near_um} continue
        set before [llength $::eco_route_changes]
        eco_insert_buffer [eco_route_db_name $net] \
          [lmap point $group {lindex $point 0}] BUFx12f_ASAP7_75t_$vt \
          [format "%s; %d loads %.1f um from the driver, groups %.1f um apart" $text \
             [llength $group] $distance [expr {double($gap) / $dbu}]] \
          [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
        set repeater [$block findInst [lindex [lindex $::eco_route_changes end] 1]]
        if {$repeater ne "NULL"} {
          [[$repeater findITerm Y] getNet] setSigType CLOCK
        }
        incr split
      }
      if {$split > 0} {
        incr edits
        continue
      }
    }
    set strongest BUFx16f_ASAP7_75t_$vt
    if {$kind eq "BUF" && $driver_master ne $strongest} {
      eco_resize [eco_route_db_name $driver] $strongest $text
      incr edits
      continue
    }
    # A driver that is already the strongest: the half of the loads farthest
    # from it gets a repeater at their centre, if that lies far enough
    set ranked {}
    foreach point $points {
      lappend ranked [list {*}$point [expr {abs([lindex $point 1] - $driver_x) + abs([lindex $point 2] - $driver_y)}]]
    }
    set ranked [lsort -integer -decreasing -index 3 $ranked]
    set far    [lrange $ranked 0 [expr {max(0, [llength $ranked] / 2 - 1)}]]
    set cx [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / double([llength $far])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 2}]] / double([llength $far])}]
    set distance [expr {(abs($cx - $driver_x) + abs($cy - $driver_y)) / double($dbu)}]
    if {[llength $far] < 1 || $distance <= $near_um} {
      puts "eco: clock net $net_name ([format %.1f $slew] ps) has no edit left; left alone"
      continue
    }
    eco_insert_buffer [eco_route_db_name $net] [lmap point $far {lindex $point 0}] BUFx12f_ASAP7_75t_$vt \
      [format "%s; the %d loads farthest from the driver, %.1f um from it" $text [llength $far] $distance] \
      [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
    set repeater [$block findInst [lindex [lindex $::eco_route_changes end] 1]]
    if {$repeater ne "NULL"} {
      [[$repeater findITerm Y] getNet] setSigType CLOCK
    }
    incr edits
  }
  puts "eco: $edits clock nets mended for slew"
  return $edits
}

# A list of edits, one a line, with the names of the timing reports:
#   resize INSTANCE MASTER REASON
#   insert NET {LOAD_PIN ...} MASTER REASON
proc eco_apply {edits} {
  foreach edit $edits {
    set edit [string trim $edit]
    if {$edit eq "" || [string index $edit 0] eq "#"} continue
    switch -- [lindex $edit 0] {
      resize  { eco_resize {*}[lrange $edit 1 end] }
      insert  { eco_insert_buffer {*}[lrange $edit 1 end] }
      default { error "eco: unknown edit: $edit" }
    }
  }
}

# A repair command (repair_timing, repair_design), with its changes found
# by comparing every cell's master before and after
proc eco_repair {command reason} {
  set block  [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set kind [expr {[lsearch $command -hold] >= 0 ? "min" : "max"}]
  set slack [format "%.1f" [eco_worst_slack $kind]]

  uplevel #0 $command

  set seen [dict create]
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    dict set seen $name 1
    set output [eco_route_output_net $inst]
    if {![dict exists $before $name]} {
      eco_route_log insert $inst [string map {\\ ""} $name] - $master $output $slack $reason
    } elseif {[dict get $before $name] ne $master} {
      eco_route_log resize $inst [string map {\\ ""} $name] [dict get $before $name] $master $output $slack $reason
    }
  }
  dict for {name master} $before {
    if {![dict exists $seen $name]} {
      eco_route_log remove "" [string map {\\ ""} $name] $master - - $slack $reason
    }
  }
}

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------
# Changed cells are legalized with every other cell locked, into room made
# by taking out the fill around them, and the holes are filled again. The
# wires of every net on a changed cell are destroyed, so that the global
# router and then the detailed router route those nets again; the detailed
# router keeps every other wire unless a violation needs it moved. Returns
# 0 with no change, when nothing is placed or routed.
proc eco_route_finish {fill_cells stage route_options} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set changed [dict values $::eco_route_insts]
  eco_route_write
  if {[llength $::eco_route_changes] == 0} {
    puts "eco: no cell changed, nothing to route"
    return 0
  }
  puts "eco: [llength $::eco_route_changes] changes, [llength $changed] cells to place"

  # Room: the fill within 2 um and one row of each changed cell
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set margin_x   [expr {2 * $dbu}]
  set fill_rows  [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict lappend fill_rows [[$inst getBBox] yMin] $inst
    }
  }
  set cleared 0
  foreach inst $changed {
    set box   [$inst getBBox]
    set x_min [expr {[$box xMin] - $margin_x}]
    set x_max [expr {[$box xMax] + $margin_x}]
    set y_min [expr {[$box yMin] - $row_height}]
    set y_max [expr {[$box yMax] + $row_height}]
    for {set row $y_min} {$row < $y_max} {incr row $row_height} {
      if {![dict exists $fill_rows $row]} continue
      set kept {}
      foreach fill [dict get $fill_rows $row] {
        set fill_box [$fill getBBox]
        if {[$fill_box xMax] > $x_min && [$fill_box xMin] < $x_max} {
          odb::dbInst_destroy $fill
          incr cleared
        } else {
          lappend kept $fill
        }
      }
      dict set fill_rows $row $kept
    }
  }
  puts "eco: $cleared fill cells taken out"

  # Legalization of the changed cells alone. A cell that a repair inserted
  # stands where the repair put it, off the rows, and the window above is
  # read on row boundaries, so it may clear no fill for such a cell: on run
  # I's routed database five inserted buffers found no room (DPL-0036). The
  # legalization is then tried again with the fill cleared in wider windows,
  # each row that the window overlaps.
  set free [dict create]
  foreach inst $changed {
    dict set free [$inst getName] 1
  }
  foreach {margin_um row_margin} {0 0 4 2 10 4 20 8} {
    if {$margin_um > 0} {
      set windows {}
      foreach inst $changed {
        set box [$inst getBBox]
        lappend windows [list [expr {[$box xMin] - $margin_um * $dbu}] [expr {[$box xMax] + $margin_um * $dbu}] \
                              [expr {[$box yMin] - $row_margin * $row_height}] [expr {[$box yMax] + $row_margin * $row_height}]]
      }
      set cleared 0
      dict for {row fills} $fill_rows {
        set spans {}
        foreach window $windows {
          lassign $window x_min x_max y_min y_max
          if {$row + $row_height > $y_min && $row < $y_max} {
            lappend spans [list $x_min $x_max]
          }
        }
        if {[llength $spans] == 0} continue
        set kept {}
        foreach fill $fills {
          set fill_box [$fill getBBox]
          set near 0
          foreach span $spans {
            if {[$fill_box xMax] > [lindex $span 0] && [$fill_box xMin] < [lindex $span 1]} {
              set near 1
              break
            }
          }
          if {$near} {
            odb::dbInst_destroy $fill
            incr cleared
          } else {
            lappend kept $fill
          }
        }
        dict set fill_rows $row $kept
      }
      puts "eco: legalization tried again, $cleared more fill cells taken out within $margin_um um and $row_margin rows"
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $free [$inst getName]]} continue
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    utl::teeStringBegin
    set failed [catch {detailed_placement} message]
    set log [utl::teeStringEnd]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {!$failed} break
    if {$margin_um == 20 || ![regexp {\[ERROR DPL-0036\][^\n]*} $log error_line]} {
      error "eco: legalization failed: $message"
    }
    # The stage's log check passes an error line that the stage names as
    # handled (scripts/stage_log.sh).
    puts "handled: $error_line"
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # Nets to route again: those on a changed cell, and those that a change
  # joined, split or created
  set nets [dict create]
  foreach inst $changed {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {![dict exists $::eco_route_net_pins $name] || [dict get $::eco_route_net_pins $name] != $pins} {
      dict set nets $name $net
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [dict size $nets] nets to route again, $destroyed wires taken off"
  global_route -end_incremental -congestion_report_file $::report_dir/$stage.congestion.rpt

  # The clock tree's non-default rules (double spacing) are taken off the
  # nets that keep their wires while the router runs, and put back after it.
  # With them, the router reads the routed slice back with 559 spacing
  # markers at the clock nets' pins, which it did not report when it routed
  # them and which sign-off's checker, on the LEF's spacing, does not find.
  # It cannot mend them while it holds those wires fixed.
  set held {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $nets [$net getName]]} {
      $net setNonDefaultRule NULL
      lappend held $net $rule
    }
  }
  puts "eco: non-default rules held off [expr {[llength $held] / 2}] nets"

  # Detailed routing
  # A pin that the router finds no access to (DRT-1231) can sit on a net that
  # was not touched. Its wires are then destroyed too and the route run again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set code [catch {
      detailed_route {*}$route_options \
        -output_drc  $::report_dir/$stage.drc.rpt \
        -output_maze $::report_dir/$stage.maze.log
    } message]
    set log [utl::teeStringEnd]
    if {!$code} {
      set counts [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} $log]
      set ::eco_route_router_count [expr {[llength $counts] > 0 ? [lindex $counts end] : 0}]
      break
    }
    if {$attempt >= 3 || ![regexp {DRT-1231\] Pin (\S+) } $log -> pin_name]} {
      error "eco: detailed routing failed: $message"
    }
    set pin [get_pins -quiet $pin_name]
    set net [expr {$pin eq "" ? "NULL" : [sta::sta_to_db_net [get_nets -of_objects $pin]]}]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco: detailed routing failed: $message"
    }
    puts "eco: no access to $pin_name, wires of [$net getName] destroyed too"
    # The stage's log check passes an error line that the stage names as
    # handled (scripts/stage_log.sh).
    if {[regexp {\[ERROR DRT-1231\][^\n]*} $log error_line]} {
      puts "handled: $error_line"
    }
    odb::dbWire_destroy [$net getWire]
  }
  # Violations that the router leaves: the signal nets that it names lose
  # their wires and the route runs again, up to twice. In top run K the
  # first pass with the clock slew repair left 8 (M2 and M3 shorts and a V4
  # cut spacing round the new repeaters) after 64 iterations.
  for {set round 1} {$round <= 2 && $::eco_route_router_count > 0} {incr round} {
    set channel [open $::report_dir/$stage.drc.rpt]
    set text [read $channel]
    close $channel
    set named [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set named $name $net
    }
    if {[dict size $named] == 0} break
    set destroyed 0
    dict for {name net} $named {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "eco: the router left $::eco_route_router_count violations on [dict size $named] nets;\
          $destroyed wires taken off and routed again (round $round)"
    utl::teeStringBegin
    detailed_route {*}$route_options \
      -output_drc  $::report_dir/$stage.drc.rpt \
      -output_maze $::report_dir/$stage.maze.log
    set log [utl::teeStringEnd]
    set counts [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} $log]
    set ::eco_route_router_count [expr {[llength $counts] > 0 ? [lindex $counts end] : 0}]
  }
  foreach {net rule} $held {
    $net setNonDefaultRule $rule
  }

  eco_route_check $stage
  return 1
}

# The stage fails on a violation that the router leaves or on a signal net
# without a wire.
proc eco_route_check {stage} {
  set violations 0
  if {[file exists $::report_dir/$stage.drc.rpt]} {
    set channel [open $::report_dir/$stage.drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  if {[info exists ::eco_route_router_count]} {
    set violations [expr {max($violations, $::eco_route_router_count)}]
  }
  check_antennas -report_file $::report_dir/$stage.antenna.rpt

  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [eco_route_db_name $net]
    }
  }
  puts "eco: router violations $violations, nets without a wire [llength $unrouted]"
  if {[llength $unrouted] > 0} {
    error "eco: [llength $unrouted] nets are left without a wire: [lrange $unrouted 0 9]"
  }
  if {$violations > 0} {
    error "eco: the router left $violations violations, see $::report_dir/$stage.drc.rpt"
  }
}

proc eco_route_write {} {
  set channel [open $::eco_route_report w]
  puts $channel [format "# %d changes; slack before in ps: setup at a resized output, setup at the path endpoint for size_up, hold at the loads of an insert, the worst slack before a repair, none for a move" \
                   [llength $::eco_route_changes]]
  puts $channel [format "# %-6s %-48s %-26s %-26s %-40s %8s  %s" \
                   kind instance old_master new_master net slack reason]
  foreach line $::eco_route_changes {
    puts $channel $line
  }
  close $channel
}

# Pins over their slew limit, at any loaded corner
proc eco_slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  return [llength [regexp -all -inline {\(VIOLATED\)} $text]]
}
