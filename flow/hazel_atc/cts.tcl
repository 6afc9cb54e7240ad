# ============================================================================
# cts.tcl : hazel_atc clock trees balanced to the slices, then repair
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_balance.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------
# Each slice carries its own tree behind its clk pin. The pins leave the
# clock net while the top's trees are built, and then join a trunk of their
# own.
set slice_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "atc_slice"} {
    set pin [$inst findITerm clk]
    lappend slice_clock_pins $pin
    $pin disconnect
  }
}
if {[llength $slice_clock_pins] != 4} {
  error "expected 4 slice clock pins, found [llength $slice_clock_pins]"
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The tree builder takes the clock gates as macro sinks. Its default groups
# them over up to 306 um, and those wires gave 128 ps of slew at TT, so they
# are grouped like the registers. The characterization stops at the
# constraints' clock slew limit at the slow corner.
configure_cts_characterization -max_slew 85e-12
set clock_buffers [list BUFx12f_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt \
                        BUFx4f_ASAP7_75t_$primary_vt]
clock_tree_synthesis \
  -buf_list      $clock_buffers \
  -root_buf      BUFx16f_ASAP7_75t_$primary_vt \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 40 \
  -repair_clock_nets

set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slice trunk
# ----------------------------------------------------------------------------
# The four slice clock pins hang on a trunk of their own. A buffer beside
# the clock port at the south centre drives the trunk up the spine to four
# launch buffers just south of the keep-out, on the die's centre line, and
# each of those drives one wire of its own to a buffer beside its slice pin.
# From there the four wires match by the floorplan's symmetry. Launched from
# the port, the north slices were clocked 55 ps after the south ones.
proc add_buffer {master name x y input_net} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return $buffer
}

set port_net  [[$block findBTerm clk] getNet]
set port_box  [[$block findBTerm clk] getBBox]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y    [expr {[$port_box yMax] + 3 * $dbu}]
set trunk     [add_buffer BUFx16f_ASAP7_75t_$primary_vt clkbuf_slice_trunk $port_x $port_y $port_net]
set die     [$block getDieArea]
set root_y  [expr {([$die yMin] + [$die yMax]) / 2 - 4 * $dbu}]

# A repeater halfway up the trunk: the whole trunk on one buffer gave
# 111 ps of slew at the launch buffers
set repeater  [add_buffer BUFx16f_ASAP7_75t_$primary_vt clkbuf_slice_repeater $port_x \
                 [expr {($port_y + $root_y) / 2}] [[$trunk findITerm Y] getNet]]
set trunk_net [[$repeater findITerm Y] getNet]
set index 0
foreach pin $slice_clock_pins {
  set launch  [add_buffer BUFx16f_ASAP7_75t_$primary_vt clkbuf_slice_launch_$index \
                 [expr {$port_x + (2 * $index - 3) * $dbu}] $root_y $trunk_net]
  set pin_box [$pin getBBox]
  set buffer  [add_buffer BUFx16f_ASAP7_75t_$primary_vt clkbuf_slice_$index [$pin_box xMin] [$pin_box yMin] \
                 [[$launch findITerm Y] getNet]]
  $pin connect [[$buffer findITerm Y] getNet]
  incr index
}
detailed_placement
estimate_parasitics -placement


# Each of the top's core_clk registers against the slices' registers: its
# clock arrival less theirs, the mean over the slow and the fast corner, in
# ps, grouped by the cell that drives its clock net. The delay stages below
# shrink more from SS to FF than the slice's own tree, so the offsets are
# balanced over both corners, not at one.
#
# The spine is aimed 25 ps before the slices, the shift that routing brings
# to this tree. Routed and read flat, with an aim of 16 ps (top trial Q), the
# spine's registers that exchange data with a slice stood 0.1 ps before to
# 33.4 ps after their copy's mean at SS, and 10.6 ps before to 13.3 ps after
# it at FF: window midpoints of 16.7 and 1.4 ps, 9 ps late on their average,
# which the balance below evens out.
set routing_allowance_ps 25.0

# A gated register's delay stages can go ahead of its clock gate rather than
# of the gate's own subtree buffer (TOP_TREE_GATE_STAGES). The gate's clock
# pin then comes as late as its registers allow, and its enable keeps the
# time that it has with ideal clocks. In revision 2's first trees the gates
# led their registers by 172 ps at SS on average, and the enables of one
# response buffer failed by up to 174 ps.
set gate_stages [expr {[info exists ::env(TOP_TREE_GATE_STAGES)] && $::env(TOP_TREE_GATE_STAGES)}]
proc gate_of {inst} {
  if {!$::gate_stages} {
    return $inst
  }
  set current $inst
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[string match ICG* [[$current getMaster] getName]]} {
      return $current
    }
    set input [$current findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $inst
    }
    set upstream [[$input getNet] getFirstOutput]
    if {$upstream eq "NULL"} {
      return $inst
    }
    set current [$upstream getInst]
  }
  return $inst
}

proc leaf_offsets {} {
  set slices [dict create]
  foreach corner {ss ff} {
    dict set slices $corner [slice_arrival_ps $corner]
  }
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set leaves [dict create]
  dict for {pin corners} [dict get $latencies core_clk] {
    if {![dict exists $corners ss] || ![dict exists $corners ff]} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set offset $::routing_allowance_ps
    foreach corner {ss ff} {
      set offset [expr {$offset + ([dict get $corners $corner] * 1e12 - [dict get $slices $corner]) / 2.0}]
    }
    dict lappend leaves [[gate_of [$driver getInst]] getName] $offset
  }
  return $leaves
}
# The value below which the given share of all registers fall
proc register_quantile {leaves share} {
  set all {}
  dict for {driver values} $leaves {
    lappend all {*}$values
  }
  set all [lsort -real $all]
  return [lindex $all [expr {int($share * ([llength $all] - 1))}]]
}

# ----------------------------------------------------------------------------
# Top tree against the slices
# ----------------------------------------------------------------------------
# Every register of the top is brought within a few ps of the slices'
# registers, so that each station's boundary registers are, and not only
# their mean. First a chain of stages goes in ahead of the whole tree, or on
# the slice trunk, until the top's latest registers are within the window
# of the slices'. Each leaf that is still early then gets delay stages of
# its own, ahead of its driver.
set window_ps  8.0
set late_share 0.98
set stage_cell BUFx4f_ASAP7_75t_$primary_vt

proc move_loads {from_net to_net keep} {
  foreach load [$from_net getITerms] {
    set inst [$load getInst]
    if {$inst ni $keep && [$load isInputSignal]} {
      $load disconnect
      $load connect $to_net
    }
  }
}
proc retime {} {
  detailed_placement
  estimate_parasitics -placement
}

# Clock slew, before the balance and after each change of the chain
# The sign-off's clock slew limit is 60 ps at TT. At a wire's far end SS reads
# only 1.07 to 1.17 times TT, and the routed layout reads a clock pin up to
# 1.45 times this stage's placement estimate (top run L), so a clock net is
# mended here when an input pin reads over 45 ps at SS on the estimate
# (60 x 1.07 / 1.45 = 44 ps). In run L the tree met the constraints' 85 ps
# here, and routed, six nets read 65 to 103 ps at SS: leaf nets of clock
# gates in two groups 65 um either side of their buffer, and branch nets of
# 10 to 16 leaf buffers over 40 to 70 um.
#
# A buffer driver first becomes a BUFx16f. A BUFx16f still over the limit is
# cloned: a second BUFx16f beside it, on the same input net, takes the half
# of the loads that lies beyond the median along the longer side of their
# box. Cloning adds no stage, so both halves keep the driver's insertion
# delay; a repeater would delay its half by a stage. A stage of the delay
# chain is only resized, since the chain is trimmed from its end, and the
# slice trunk, whose four wires match by symmetry, and the clock gates' own
# output nets are left alone. A net whose driver's input is over the limit
# waits for the nets ahead of it. Up to four rounds, each on a fresh estimate.
proc clock_slew_over {limit_ps} {
  set found [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set name [$net getName]
      if {![dict exists $found $name] || $slew > [lindex [dict get $found $name] 1]} {
        dict set found $name [list $net $slew]
      }
    }
  }
  return [dict values $found]
}
# The slew at a driver's clock input, in ps, or 0 for a port
proc driver_input_slew {net} {
  set driver [[$net getFirstOutput] getInst]
  foreach input [$driver getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set pin [get_pins [string map {\\ ""} [$driver getName]]/[[$input getMTerm] getName]]
      if {[sta::is_clock $pin]} {
        return [get_property $pin slew_max]
      }
    }
  }
  return 0.0
}
proc centre_of {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}] \
               [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]]
}
proc clone_driver {net} {
  set driver [[$net getFirstOutput] getInst]
  set points {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend points [list $load {*}[[$load getInst] getLocation]]
    }
  }
  if {[llength $points] < 2} {
    return 0
  }
  set xs   [lmap point $points {lindex $point 1}]
  set ys   [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set far    [lrange $points [expr {[llength $points] / 2}] end]
  lassign [$driver getLocation] x y
  set clone [add_buffer [[$driver getMaster] getName] clkbuf_clone_[incr ::slew_clones] $x $y \
               [[$driver findITerm A] getNet]]
  set output [[$clone findITerm Y] getNet]
  foreach point $far {
    [lindex $point 0] disconnect
    [lindex $point 0] connect $output
  }
  return [llength $far]
}
proc repair_clock_slew {limit_ps} {
  set strongest BUFx16f_ASAP7_75t_$::primary_vt
  set repairs   0
  for {set round 1} {$round <= 4} {incr round} {
    retime
    set edits 0
    set left  0
    foreach entry [clock_slew_over $limit_ps] {
      lassign $entry net slew
      set driver [[$net getFirstOutput] getInst]
      set name   [$driver getName]
      set master [[$driver getMaster] getName]
      if {![string match BUF* $master] || [string match clkbuf_slice* $name]} {
        continue
      }
      if {[driver_input_slew $net] > $limit_ps} {
        incr left
        continue
      }
      if {$master ne $strongest} {
        $driver swapMaster [[ord::get_db] findMaster $strongest]
        puts [format "clock slew: %s (%.1f ps) driver %s to %s" [$net getName] $slew $master $strongest]
      } elseif {[string match clkbuf_top_delay_* $name]} {
        puts [format "clock slew: %s (%.1f ps) on a delay stage, left" [$net getName] $slew]
        incr left
        continue
      } else {
        set moved [clone_driver $net]
        if {$moved == 0} {
          incr left
          continue
        }
        puts [format "clock slew: %s (%.1f ps) driver cloned, %d loads moved" [$net getName] $slew $moved]
      }
      incr edits
    }
    incr repairs $edits
    if {$edits == 0} {
      break
    }
  }
  retime
  puts "clock slew: $repairs edits, [llength [clock_slew_over $limit_ps]] nets over $limit_ps ps"
}
set slew_clones 0

# The top tree's feed. The tree builder leaves its two roots (the gates' and
# the registers' trees) on the clock port's net, about 77 um apart and up to
# 107 um from the port. A BUFx16f beside the port drives the wire to a second
# BUFx16f at the roots' centre, which drives them. The delay chain below goes
# in ahead of the first, so that a chain stage drives only a short wire at
# the port whatever the chain's length. With the chain's last stage on the
# wire to the roots, the root's input read 70.4 ps at SS on global-route
# parasitics (top trial O).
set roots {}
foreach load [$port_net getITerms] {
  if {[$load isInputSignal] && [$load getInst] ne $trunk} {
    lappend roots [list $load {*}[[$load getInst] getLocation]]
  }
}
lassign [centre_of $roots] roots_x roots_y
set feed_port [add_buffer BUFx16f_ASAP7_75t_$primary_vt clkbuf_top_feed_0 $port_x \
                 [expr {$port_y + $dbu}] $port_net]
set feed_root [add_buffer BUFx16f_ASAP7_75t_$primary_vt clkbuf_top_feed_1 $roots_x $roots_y \
                 [[$feed_port findITerm Y] getNet]]
move_loads $port_net [[$feed_root findITerm Y] getNet] [list $trunk $feed_port]
puts [format "top tree feed: %d roots, centre at (%.1f, %.1f) um" [llength $roots] \
        [expr {$roots_x / double($dbu)}] [expr {$roots_y / double($dbu)}]]

set slew_limit_ps 45.0
repair_clock_slew $slew_limit_ps

set late [register_quantile [leaf_offsets] $late_share]
puts [format "top's latest registers %+.1f ps from the slices'" $late]

# Coarse: the chain is sized from a first guess of the stage delay, which
# its first result then corrects
set coarse_ps    12.0
set delay_stages 0
set trunk_stages 0
if {$late > $window_ps} {
  # The top is later: the slice trunk is delayed at the root. A stage on
  # the trunk drives the four launch buffers and delays the slices by about
  # 45 ps, so a round whose stages leave the top's latest registers further
  # from the window than before is taken out again: in revision 2's fifth
  # run (rev2 H) one stage took them from +13.4 to -31.5 ps, the early
  # leaves then took 1,597 delay stages, and the spine's boundary registers
  # spread to 70 ps from their slice copy.
  while {$late > $window_ps && $trunk_stages < 16} {
    set count [expr {int(ceil(($late - $window_ps) / $coarse_ps))}]
    set round {}
    for {set index 0} {$index < $count} {incr index} {
      set stage [add_buffer $stage_cell clkbuf_slice_delay_$trunk_stages \
                   $port_x [expr {$root_y - (2 + $trunk_stages) * $dbu}] $trunk_net]
      move_loads $trunk_net [[$stage findITerm Y] getNet] [list $stage]
      set trunk_net [[$stage findITerm Y] getNet]
      lappend round $stage
      incr trunk_stages
    }
    repair_clock_slew $slew_limit_ps
    set before $late
    set late [register_quantile [leaf_offsets] $late_share]
    puts [format "slice trunk delay of %d stages: top's latest registers %+.1f ps" $trunk_stages $late]
    if {abs($late - $window_ps) > abs($before - $window_ps)} {
      foreach stage [lreverse $round] {
        set in_net  [[$stage findITerm A] getNet]
        set out_net [[$stage findITerm Y] getNet]
        move_loads $out_net $in_net [list $stage]
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $out_net
        set trunk_net $in_net
        incr trunk_stages -1
      }
      repair_clock_slew $slew_limit_ps
      set late [register_quantile [leaf_offsets] $late_share]
      puts [format "slice trunk delay taken back to %d stages: top's latest registers %+.1f ps" $trunk_stages $late]
      break
    }
  }
} else {
  # The slices are later: the chain goes in ahead of the top's tree, and is
  # trimmed at its end until the top's latest registers are in the window
  set count [expr {int(floor(($window_ps - $late) / $coarse_ps))}]
  set chain {}
  set last_net $port_net
  for {set index 0} {$index < $count} {incr index} {
    set stage [add_buffer $stage_cell clkbuf_top_delay_$index \
                 $port_x [expr {$port_y + (2 + $index) * $dbu}] $last_net]
    lappend chain $stage
    set last_net [[$stage findITerm Y] getNet]
  }
  if {$count > 0} {
    move_loads $port_net $last_net [concat $chain [list $trunk]]
    repair_clock_slew $slew_limit_ps
    set before $late
    set late [register_quantile [leaf_offsets] $late_share]
    set coarse_ps [expr {max(4.0, ($late - $before) / $count)}]
    puts [format "top delay chain of %d: top's latest registers %+.1f ps" $count $late]
  }
  while {$late > $window_ps && [llength $chain] > 0} {
    set excess [expr {int(ceil(($late - $window_ps) / $coarse_ps))}]
    for {set index 0} {$index < $excess && [llength $chain] > 0} {incr index} {
      set stage   [lindex $chain end]
      set in_net  [[$stage findITerm A] getNet]
      set out_net [[$stage findITerm Y] getNet]
      move_loads $out_net $in_net [list $stage]
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $out_net
      set chain [lrange $chain 0 end-1]
    }
    repair_clock_slew $slew_limit_ps
    set late [register_quantile [leaf_offsets] $late_share]
    puts [format "top delay chain of %d: top's latest registers %+.1f ps" [llength $chain] $late]
  }
  set delay_stages [llength $chain]
}
puts "top tree delayed by $delay_stages stages, slice trunk by $trunk_stages"

# Fine: delay stages ahead of each early leaf driver, in rounds, each round
# sized by the stage delay that the one before gave
set stage_ps    12.0
set leaf_stages [dict create]
set stage_count 0
for {set round 1} {$round <= 4} {incr round} {
  set changed {}
  dict for {driver offsets} [leaf_offsets] {
    set gap [expr {-[mean $offsets]}]
    if {$gap <= $window_ps} {
      continue
    }
    set count [expr {max(1, int(round($gap / $stage_ps)))}]
    set inst  [$block findInst $driver]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set location [$inst getLocation]
    for {set step 0} {$step < $count} {incr step} {
      set stage [add_buffer $stage_cell clkbuf_skew_$stage_count \
                   [lindex $location 0] [lindex $location 1] [$input getNet]]
      $input disconnect
      $input connect [[$stage findITerm Y] getNet]
      dict lappend leaf_stages $driver $stage
      incr stage_count
    }
    lappend changed $driver $gap $count
  }
  puts [format "leaf round %d: %d leaves delayed, %d stages in all" $round [expr {[llength $changed] / 3}] \
          $stage_count]
  if {[llength $changed] == 0} {
    break
  }
  retime

  # Stage delay seen in this round
  set leaves [leaf_offsets]
  set moved  {}
  foreach {driver gap count} $changed {
    if {[dict exists $leaves $driver]} {
      lappend moved [expr {([mean [dict get $leaves $driver]] + $gap) / $count}]
    }
  }
  if {[llength $moved] > 0} {
    set stage_ps [expr {max(4.0, [mean $moved])}]
  }
  puts [format "leaf round %d: %.1f ps a stage" $round $stage_ps]
}

# ----------------------------------------------------------------------------
# Balance report
# ----------------------------------------------------------------------------
# Each slice copy's registers against the top's boundary registers that talk
# to it, by station and unit (clock_balance.tcl)
find_boundary_registers $slice_clock_pins
utl::redirectFileBegin $report_dir/4_cts.balance.rpt
puts "top tree delayed by $delay_stages stages, slice trunk by $trunk_stages, [dict size $leaf_stages] leaves by $stage_count stages"
puts "spine aimed $routing_allowance_ps ps before the slices, the shift that routing brings"
puts ""
report_boundary_balance all
report_clock_skew
utl::redirectFileEnd

# ----------------------------------------------------------------------------
# Scan chains by clock-tree leaf
# ----------------------------------------------------------------------------
source $flow_dir/../lib/scan_reorder.tcl
scan_reorder_chains $report_dir/4_cts.scan_reorder.rpt
estimate_parasitics -placement

# Slice port budgets, counted from the built tree
if {[info exists ::env(TOP_BUDGETS)] && $::env(TOP_BUDGETS)} {
  source $flow_dir/budgets.tcl
}

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Setup at the slow corner with scan_en held at 0. Hold at both corners with
# scan_en free, so that shift paths get their delay too. Legalization after
# each repair takes up to 7 ps off the worst hold path, which the 10 ps
# margin covers. With chains stitched by location alone, hold repair needed
# about 10,000 buffers, more than the tool's default ceiling of 20% of the
# cells, at which it stopped the stage (RSZ-0060).
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -repair_tns 100 -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

global_connect
check_supplies {VDD VSS} $report_dir/supplies
report_worst_slack -min -digits 1 > $report_dir/4_cts.hold.rpt
report_tns -min -digits 1 >> $report_dir/4_cts.hold.rpt
save_stage 4_cts
report_stage_timing 4_cts 50
