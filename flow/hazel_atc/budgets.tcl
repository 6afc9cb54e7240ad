# ============================================================================
# budgets.tcl : slice port budgets held in the top's repair
# ============================================================================
# Sourced after the SDC in the stages that repair timing against the
# slices' placed and tree views, and again after the SDC once the tree is
# built. A view's arc carries the slice's own delay at its port, so without
# this the top's repair sees the time that a slice leaves over and never
# the spine's budget. Each arc of the four copies is assigned the slice's
# whole share of the cycle for setup instead, counted from the mean clock
# arrival at the slice's registers as the budgets are. Once the tree is
# built, an input's hold becomes the budget's minimum as well: the spine
# holds the input until the copy's mean arrival, and an output's early
# clock-to-output arc becomes the time that the slice holds it: the early
# clock arrival of the budget's reference register plus the minimum output
# delay's 45 ps and the hold uncertainty. The assigned arcs belong to the
# session: they change no constraint and are not written with the database.

# ----------------------------------------------------------------------------
# Budgets by slice port group
# ----------------------------------------------------------------------------
# The spine's share of each boundary path in the functional mode, as the
# slice's constraints give it
set slice_port_budgets {
  {lkp_* rsp_* inval_* rst_n}  400
  {cfg_* err_*}                450
  {miss_* fill_*}              500
  {scan_*}                     550
}
set slice_setup_uncertainty 30

# Every slice output is held this long past the budget's reference register
# (its minimum output delay of -45 ps), on top of the hold uncertainty
set slice_output_hold     45
set slice_hold_uncertainty 8

proc slice_port_budget {port} {
  set base [lindex [split $port {[}] 0]
  foreach {patterns budget} $::slice_port_budgets {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        return $budget
      }
    }
  }
  error "no budget covers the slice port $port"
}

# ----------------------------------------------------------------------------
# Slice clock per corner
# ----------------------------------------------------------------------------
# With ideal clocks every register is clocked at the edge. The timer then
# takes the view's max_clock_tree_path off each clock-to-output arc, as for
# a model whose arcs include the block's clock insertion. The placed view
# has no insertion in its arcs and yet names a path of several hundred ps
# there, so the assigned arc adds it back. Once the tree is built,
# the slice's registers sit the view's insertion delay after the clk pin,
# whose arrival is taken at the midpoint of early and late.
proc view_clock_tree_path {corner} {
  set stream [open $::env(TOP_SLICE_VIEWS)/atc_slice_$corner.lib]
  set text   [read $stream]
  close $stream
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} \
          $text -> latency]} {
    error "no max_clock_tree_path rise in atc_slice_$corner.lib"
  }
  return $latency
}

# The early clock arrival of the register that the slice's minimum output
# delay counts from, from the clk pin, as the view's session measured it
proc view_hold_reference {corner} {
  set stream [open $::env(TOP_SLICE_VIEWS)/atc_slice_$corner.hold_reference]
  set reference [string trim [read $stream]]
  close $stream
  if {![string is double -strict $reference]} {
    error "no hold reference in atc_slice_$corner.hold_reference"
  }
  return $reference
}

proc view_insertion {corner} {
  set stream [open $::env(TOP_SLICE_VIEWS)/atc_slice_$corner.insertion]
  set insertion [string trim [read $stream]]
  close $stream
  return $insertion
}

# Arrivals of the rising clock at a pin: {corner {early late}} in ps
proc clock_pin_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found  [dict create]
  foreach side {min max} {
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if {$clock eq "core_clk"} {
        dict lappend found $corner [sta::time_sta_ui $seconds]
      }
    }
  }
  return $found
}

set propagated [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set budget_period [get_property [get_clocks core_clk] period]
set budget_scenes {}
foreach lib_corner $corners {
  set corner [string tolower $lib_corner]
  lappend budget_scenes $corner [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
}

# ----------------------------------------------------------------------------
# Assigned arcs
# ----------------------------------------------------------------------------
# An output's clock-to-output arc becomes the period less the budget and
# the setup uncertainty, counted from the mean register arrival. An input's
# setup becomes the same share, counted back from that arrival, and its
# hold the mean arrival itself, counted from the late arrival at the clk
# pin as a hold check is. The assigned arc is the budget itself, so it takes
# no late derate. Pins that are tied inside the slice have no arc. In top
# run H six inputs of u_slice2 changed up to 3.1 ps before the copy's mean
# at FF, where the views' own hold arcs had been met.
#
# An output's early arc is the slice's own hold budget: the early arrival of
# the reference register plus 45 ps and the 8 ps hold uncertainty, so that
# the spine's capture registers are held to the budget's minimum. The views'
# own arcs are the slice's late path: in top run J they read miss_entry[2]
# of u_slice2 at FF 39 ps later than flat timing did, and flat hold missed
# by 5.0 ps where the top's own timing read +33.7 on that path. The early arc
# already carries the slice's early derate, so it takes none at the top.
set slice_instances [get_cells -filter "ref_name == atc_slice" *]
if {[llength $slice_instances] != 4} {
  error "expected 4 atc_slice instances, found [llength $slice_instances]"
}
set_timing_derate -late 1.0 -cell_delay $slice_instances
if {$propagated} {
  set_timing_derate -early 1.0 -cell_delay $slice_instances
}
sta::worst_slack_cmd max

set assigned_arcs 0
foreach instance $slice_instances {
  set name     [get_full_name $instance]
  set clock    [get_pins $name/clk]
  set arrivals [expr {$propagated ? [clock_pin_arrivals $clock] : {}}]
  foreach {corner scene} $budget_scenes {
    if {$propagated} {
      set times [expr {[dict size $arrivals] == 1 ? [lindex $arrivals 1] : [dict get $arrivals $corner]}]
      set early [tcl::mathfunc::min {*}$times]
      set late  [tcl::mathfunc::max {*}$times]
      set mean  [expr {($early + $late) / 2.0 + [view_insertion $corner]}]
      set output_offset [expr {$mean - $late}]
      set input_offset  [expr {$mean - $early}]
    } else {
      set output_offset [view_clock_tree_path $corner]
      set input_offset  0.0
    }
    set output_hold [expr {$propagated ? [view_hold_reference $corner] + $slice_output_hold \
                                            + $slice_hold_uncertainty : 0.0}]
    dict set budget_offsets $name $corner [list $output_offset $input_offset $output_hold]
    foreach pin [get_pins $name/*] {
      set port [get_property $pin lib_pin_name]
      if {$port eq "clk" || [llength [get_timing_edges -from $clock -to $pin]] == 0} {
        continue
      }
      set share [expr {$budget_period - $slice_setup_uncertainty - [slice_port_budget $port]}]
      if {[get_property $pin direction] eq "output"} {
        set_assigned_delay -cell -max {*}$scene -from $clock -to $pin [expr {$share + $output_offset}]
        if {$propagated} {
          set_assigned_delay -cell -min {*}$scene -from $clock -to $pin $output_hold
        }
      } else {
        set_assigned_check -setup -max {*}$scene -clock rise -from $clock -to $pin [expr {$share - $input_offset}]
        if {$propagated} {
          set_assigned_check -hold -min {*}$scene -clock rise -from $clock -to $pin $output_offset
        }
      }
      incr assigned_arcs
    }
  }
}
puts "slice port budgets: $assigned_arcs arcs assigned on [llength $slice_instances] slices"
dict for {name offsets} $budget_offsets {
  dict for {corner pair} $offsets {
    puts [format "  %s %s: offset %.1f ps on outputs, %.1f ps on inputs, outputs held %.1f ps" \
            $name $corner {*}$pair]
  }
}

# ----------------------------------------------------------------------------
# Clock gates' lead with ideal clocks
# ----------------------------------------------------------------------------
# A clock gate hangs on a leaf of the top's tree, while its registers are
# brought to the slices' mean arrival behind the gate's own subtree and delay
# stages. Once the tree is built, a gate's clock pin therefore leads the
# registers, by 172 ps at SS on average in revision 2's first tree (gates
# 73 to 343 ps, registers 451.8 ps). With ideal clocks the gates' enable
# paths showed that much more slack than they have, and in that run
# placement spread one response buffer's enable cone over 130 um, which
# failed by 174 ps once the tree stood. The placement stages give that lead
# (TOP_PLACE_GATE_LEAD), on the gates' clock pins and not on their registers.
# It is a session constraint: the tree stage must not see it, since a pin's
# latency stays in force once the clocks are propagated.
if {!$propagated && [info exists ::env(TOP_PLACE_GATE_LEAD)] && $::env(TOP_PLACE_GATE_LEAD) > 0} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_clock_latency -$::env(TOP_PLACE_GATE_LEAD) [get_pins -of_objects $gates -filter "lib_pin_name == CLK"]
  set_clock_latency 0 [get_pins -of_objects $gates -filter "lib_pin_name == GCLK"]
  puts "clock gates: [llength $gates] clock pins lead their registers by $::env(TOP_PLACE_GATE_LEAD) ps"
}
