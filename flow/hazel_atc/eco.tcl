# ============================================================================
# eco.tcl : hazel_atc timing repair on the routed database
# ============================================================================
# The ECO runs in passes, each a session of its own that reads a routed
# database from disk and the parasitics extracted from it:
#
#   pass 1   the routed database and its extraction (5_route.spef)
#   pass 2   pass 1's database, extracted in a session of its own
#   pass 3   pass 2's database, likewise
#
# A pass that routes nets again is followed by an extraction and the next
# pass, which acts only where the extracted figures miss: setup under
# eco_recheck_floor at SS, hold under 0 ps at FF, or a pin over its slew
# limit. In top run I the single pass read +6.5 ps of setup on the
# parasitics from before its own routing, and the final extraction -3.2 ps.
# Extraction stays out of the repair sessions, since the final stage found
# that it drops the router's patches from the database that it extracts.
#
# Run without TOP_ECO_PASS, this script drives the passes and leaves the
# last pass's database as 5_eco.odb. With TOP_ECO_PASS, it is one pass.
#
# The slice port budgets are held here as in the stages before
# (TOP_BUDGETS), so that the setup repair sees the spine's share of each
# boundary path: u_slice3/scan_in[0] left global routing inside its budget
# and took 550.6 ps against 550 ps after routing in top run H.

set eco_passes 3

if {![info exists ::env(TOP_ECO_PASS)]} {
  # --------------------------------------------------------------------------
  # Driver
  # --------------------------------------------------------------------------
  set script     [file normalize [info script]]
  set flow_dir   [file dirname $script]
  set result_dir $::env(TOP_RESULT_DIR)
  # Each session runs on the driver's thread count
  set threads    [ord::thread_count]
  proc eco_session {script settings} {
    global threads
    puts "eco: session [file tail $script] with $settings"
    # The session's output joins this log, so that the stage's log check
    # reads its error lines too.
    exec env {*}$settings openroad -no_init -exit -threads $threads $script >@ stdout 2>@ stderr
  }
  set input_db   $::env(TOP_INPUT_DB)
  set input_spef $::env(TOP_ECO_SPEF)
  for {set pass 1} {$pass <= $eco_passes} {incr pass} {
    set stage  [expr {$pass == 1 ? "5_eco" : "5_eco_$pass"}]
    set status $result_dir/$stage.status
    file delete -force $status
    eco_session $script [list TOP_ECO_PASS=$pass TOP_INPUT_DB=$input_db TOP_ECO_SPEF=$input_spef \
                           TOP_ECO_STAGE=$stage TOP_ECO_STATUS=$status]
    set channel [open $status]
    set figures [read $channel]
    close $channel
    if {![dict exists $figures saved] || ![dict exists $figures routed]} {
      error "eco: pass $pass left no status"
    }
    if {[dict get $figures saved]} {
      set input_db $result_dir/$stage.pass.odb
    }
    if {![dict get $figures routed]} {
      break
    }
    if {$pass == $eco_passes} {
      puts "eco: pass $pass routed nets again and is the last; the final stage's extraction times it"
      break
    }
    set input_spef $result_dir/$stage.pass.spef
    eco_session $flow_dir/extract.tcl [list TOP_INPUT_DB=$input_db TOP_SPEF_OUT=$input_spef]
  }
  file copy -force $input_db $result_dir/5_eco.odb
  # A copy keeps its source's date, which make would take as out of date
  file mtime $result_dir/5_eco.odb [clock seconds]
  puts "eco: 5_eco.odb is [file tail $input_db]"
  exit
}

# ----------------------------------------------------------------------------
# One pass
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/eco_route.tcl
set_propagated_clock [all_clocks]
set eco_pass  $::env(TOP_ECO_PASS)
set eco_stage $::env(TOP_ECO_STAGE)

foreach lib_corner [string tolower $corners] {
  read_spef -corner $lib_corner $::env(TOP_ECO_SPEF)
}

# The slice's ECO session read setup 6.2 ps above its sign-off on slice
# run E (+5.5 ps against -0.7 ps), so setup is repaired here to the same
# margin of 10 ps.
set eco_setup_margin 10.0
set eco_hold_margin  2.0
# Setup under this floor after the swaps is repaired by sizing, and a pass
# after the first acts only below it, on extracted parasitics
set eco_recheck_floor 2.0
# A cell on a net of more than 16 pins keeps its size (eco_size_up): 13 of
# the 215 cells that top run I resized sat on such nets, one of them on a
# net of 86 pins.
set eco_max_net_pins 16
# A net with slew misses at 16 loads or more is split (eco_split_slew_nets)
set eco_split_loads  16

set setup_start [eco_worst_slack max]
set hold_start  [eco_worst_slack min]
set slew_start  [eco_slew_violations]
set clock_slew_limit 64.0
# The clock slew repair is off at the top unless TOP_ECO_CLOCK_SLEW=1. Top
# run K's first ECO attempt with it left 8 router violations round the new
# repeaters after 64 iterations, and a trial on run K's routed database came
# to the same 8; the second route of the 10 nets that the router named began
# at 116 violations (the trial stopped there, out of memory beside a whole
# run). Specification, section 9.8.
set clock_slew_repair [expr {[info exists ::env(TOP_ECO_CLOCK_SLEW)] && $::env(TOP_ECO_CLOCK_SLEW)}]
set clock_slew_nets  [expr {$clock_slew_repair ? [eco_clock_slew_nets $clock_slew_limit] : [dict create]}]
if {!$clock_slew_repair} {
  puts "eco pass $eco_pass: clock slew repair off (on with TOP_ECO_CLOCK_SLEW=1)"
}
puts [format "eco pass %d: setup at ss %.1f ps, hold at ff %.1f ps, %d pins over their slew limit" \
        $eco_pass $setup_start $hold_start $slew_start]
if {$clock_slew_repair} {
  puts "eco pass $eco_pass: [dict size $clock_slew_nets] clock nets with a pin over $clock_slew_limit ps at ss"
} else {
  puts "eco pass $eco_pass: clock nets not read, since the clock slew repair is off"
}
set act [expr {$eco_pass == 1 || $setup_start < $eco_recheck_floor || $hold_start < 0 || $slew_start > 0 ||
               [dict size $clock_slew_nets] > 0}]

# The status names the figures that the pass read at its start; after its
# routing the timer's parasitics are stale, so none are given from then.
proc eco_write_status {saved routed} {
  set channel [open $::env(TOP_ECO_STATUS) w]
  puts $channel [list pass $::eco_pass saved $saved routed $routed \
                   read_setup_ps [format "%.1f" $::setup_start] read_hold_ps [format "%.1f" $::hold_start] \
                   read_slew_pins $::slew_start \
                   read_clock_slew_nets [expr {$::clock_slew_repair ? [dict size $::clock_slew_nets] : "off"}]]
  close $channel
}

if {!$act} {
  puts "eco pass $eco_pass: the extracted figures meet the floor, nothing changed"
  eco_write_status 0 0
  exit
}

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------
source $flow_dir/slice_clock_balance.tcl
balance_slice_clock_pins $report_dir/$eco_stage.slice_clock.rpt

# ----------------------------------------------------------------------------
# Flavour swaps on failing paths
# ----------------------------------------------------------------------------
# The slices are timed by their routed views, which the top's tree did not
# yet have. The flavours share outline and pins, so no cell or wire moves,
# and the swaps take setup to the full margin. Only a miss of the floor that
# they leave goes to the sizing below, whose routing changes wires: on run
# I's routed database, swaps to 10 ps reach +9.4 ps at SS with 1,532 cells,
# against +3.1 ps with 1,101 cells at 3 ps, from where run I's sizing read
# +6.5 ps before its routing and -3.2 ps after it.
# A fall of hold at FF below 5 ps stops the swaps with an error; the hold
# swaps and the hold repair below mend it, so it is reported and the pass
# goes on.
if {[catch {eco_swap_to_slvt $eco_setup_margin $report_dir/$eco_stage.swaps.rpt warn} message]} {
  if {![string match "hold at ff fell from *" $message]} {
    error $message
  }
  puts "warning: $message; the hold swaps and the hold repair follow"
}

# Hold misses after routing sit on scan paths into registers whose clock
# comes late. Their gates and launching flops move to RVT where setup keeps
# 20 ps; the shift paths have nine cycles of setup to spare.
eco_swap_for_hold 2.0 20.0 $report_dir/$eco_stage.swaps.rpt

# Slew over the limit
eco_swap_for_slew $report_dir/$eco_stage.swaps.rpt
report_check_types -max_slew -violators

# ----------------------------------------------------------------------------
# Resizing, delay cells and routing of the touched nets
# ----------------------------------------------------------------------------
# Edits named in TOP_ECO_EDITS (a file, one edit a line; first pass only)
# and any miss that the swaps leave are mended by cells that change size,
# move or are added. Only those cells move, and only their nets are routed
# again. With neither, no cell or wire moves.
set edits {}
if {$eco_pass == 1 && [info exists ::env(TOP_ECO_EDITS)] && $::env(TOP_ECO_EDITS) ne ""} {
  set channel [open $::env(TOP_ECO_EDITS)]
  set edits [lsearch -all -inline -regexp [split [read $channel] "\n"] {^\s*[^#\s]}]
  close $channel
}

set violators  [eco_slew_violators]
set hold_miss  [expr {[eco_worst_slack min] < $eco_hold_margin}]
set slew_miss  [expr {[dict size $violators] > 0}]
# Sizing routes nets again, so it repairs setup to the margin only where
# the swaps leave it under the floor. A later pass repairs hold only under
# 0 ps.
set setup_miss [expr {[eco_worst_slack max] < $eco_recheck_floor}]
if {$eco_pass > 1} {
  set hold_miss  [expr {[eco_worst_slack min] < 0}]
}
set when [expr {$eco_pass == 1 ? "after the swaps" : "after the swaps of pass $eco_pass, on extracted parasitics"}]

set routed 0
if {[llength $edits] > 0 || $setup_miss || $hold_miss || $slew_miss || [dict size $clock_slew_nets] > 0} {
  # The global router's capacities, as in the global-routing stage
  set_global_routing_layer_adjustment M2    0.40
  set_global_routing_layer_adjustment M3-M7 0.25
  eco_route_begin $report_dir/$eco_stage.changes.rpt
  eco_apply $edits
  # The clock first, so that the repairs below time its new arrivals
  if {[dict size $clock_slew_nets] > 0} {
    eco_repair_clock_slew $clock_slew_nets "clock pin over $clock_slew_limit ps at ss $when"
    set setup_miss [expr {[eco_worst_slack max] < $eco_recheck_floor}]
    set hold_miss  [expr {[eco_worst_slack min] < ($eco_pass > 1 ? 0.0 : $eco_hold_margin)}]
  }
  # Slew first, so that the sizing below times the new topology
  if {$slew_miss} {
    eco_move_port_loads $violators "port load over its slew limit $when"
    eco_split_slew_nets $violators $eco_split_loads "loads over their slew limit $when"
  }
  # Setup: the next larger drive of each gate on a path under the margin,
  # kept where it helps (eco_size_up), with hold at FF held at the margin.
  if {$setup_miss} {
    eco_size_up $eco_setup_margin $eco_hold_margin "setup under its margin at ss $when" 4 $eco_max_net_pins
  }
  if {$hold_miss} {
    unset_case_analysis [get_ports scan_en]
    eco_repair [list repair_timing -hold -hold_margin $eco_hold_margin -repair_tns 100] \
      "hold under its margin at ff $when"
    set_case_analysis 0 [get_ports scan_en]
  }
  # The incremental global route has no route yet for a net that a repair
  # above split (RSZ-0074), so the slew repair estimates wires from placement.
  # It comes last, since the estimate replaces the extracted parasitics.
  if {$slew_miss} {
    eco_repair {estimate_parasitics -placement; repair_design} "slew over the limit $when"
  }

  set fill_cells {}
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt $vt_tags {
      lappend fill_cells ${name}_ASAP7_75t_$vt
    }
  }
  set routed [eco_route_finish $fill_cells $eco_stage {-droute_end_iter 64 -drc_report_iter_step 8 -verbose 1}]
}

report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -fields {slew cap fanout} -digits 1
write_db $result_dir/$eco_stage.pass.odb
eco_write_status 1 $routed
