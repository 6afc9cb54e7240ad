# ============================================================================
# eco.tcl : atc_slice timing repair on the routed database
# ============================================================================
# Repairs what extraction shows after routing: setup at the slow corner and
# hold at the fast one, with scan_en free for hold as in the earlier stages.
# Only new and resized cells move, and only their nets are routed again.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
foreach lib_corner [string tolower $corners] {
  read_spef -corner $lib_corner $::env(SLICE_ECO_SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Fill comes out so that new cells find room, and every other cell stays put.
remove_fillers
# Resized cells are freed again after repair, since they may now overlap.
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set fixed [$inst getName] [[$inst getMaster] getName]
  }
}

# Each net's pins before repair, to find the nets whose pins change
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]

global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_pin_swap
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -repair_tns 100
set_case_analysis 0 [get_ports scan_en]
dict for {name master} $fixed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
dict for {name master} $fixed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
set pins_after [net_pins]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $report_dir/12_eco.congestion.rpt

# ----------------------------------------------------------------------------
# Fill and routing
# ----------------------------------------------------------------------------
# Fillers only, since decaps put back after routing can break spacing to
# the routed wires.
set fill_cells {}
foreach name {FILLER FILLERxp5} {
  foreach vt $vt_tags {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route \
  -output_drc           $report_dir/12_eco.drc.rpt \
  -droute_end_iter      64 \
  -verbose              1

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "nets without a wire: $unrouted"
if {$unrouted > 0} {
  error "$unrouted nets are left without a wire"
}
save_stage 12_eco
