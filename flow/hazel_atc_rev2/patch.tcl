# ============================================================================
# patch.tcl : revision 2 netlist change on the released top
# ============================================================================
# Reads the release's final database, applies the edits that
# eco/rev2/netlist_patch.py wrote (REV2_PATCH), places the new cells in free
# sites beside the cells that they connect to with every start cell locked,
# and routes only the nets that the change touches.
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. hazel_atc setup.tcl]
source $flow_dir/../lib/eco_route.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stage 1_patch

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# The database escapes the brackets of a name that was an escaped
# identifier (u_dma_port0.entry_held\[0\]$_DFF_P_) and keeps those of a bus
# bit (dma0_req_iface[3]).
proc rev2_find {kind name} {
  set method [expr {$kind eq "inst" ? "findInst" : "findNet"}]
  set object [$::block $method $name]
  if {$object eq "NULL"} {
    set object [$::block $method [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL"} {
    error "patch: no $kind named $name"
  }
  return $object
}

# Tie cells for constant inputs, one a value
proc rev2_constant {value} {
  set name rev2_tie_$value
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  set net  [odb::dbNet_create $::block $name]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  rev2_added $inst "tie cell for a constant input"
  return $net
}

proc rev2_net_of {name} {
  if {$name eq "const0" || $name eq "const1"} {
    return [rev2_constant [string index $name end]]
  }
  return [rev2_find net $name]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set rev2_new     {}
set rev2_new_names [dict create]
set rev2_old_nets [dict create]
set rev2_counts  [dict create add 0 rewire 0 register 0 remove 0]

proc rev2_added {inst reason} {
  lappend ::rev2_new $inst
  dict set ::rev2_new_names [$inst getName] 1
  dict incr ::rev2_counts add
  eco_route_log add $inst [eco_route_db_name $inst] - [[$inst getMaster] getName] - "" $reason
}

proc rev2_net {name} {
  odb::dbNet_create $::block $name
}

proc rev2_cell {name master_name pins} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [rev2_net_of $net_name]
  }
  rev2_added $inst "new logic of the patched netlist"
}

# A new register takes its sibling's master, clock net and scan enable, and
# enters the sibling's scan chain just ahead of it.
proc rev2_register {name sibling_name data_name output_name} {
  set sibling [rev2_find inst $sibling_name]
  set inst    [odb::dbInst_create $::block [$sibling getMaster] $name]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$sibling findITerm $pin] getNet]
  }
  [$inst findITerm D]  connect [rev2_net_of $data_name]
  [$inst findITerm QN] connect [rev2_net_of $output_name]
  set scan_in [$sibling findITerm SI]
  [$inst findITerm SI] connect [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect [rev2_net_of $output_name]
  set box [$sibling getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  dict incr ::rev2_counts register
  rev2_added $inst "new register beside [eco_route_db_name $sibling] on its clock net [[[$sibling findITerm CLK] getNet] getName]"
}

proc rev2_rewire {inst_name pin net_name} {
  set inst  [rev2_find inst $inst_name]
  set iterm [$inst findITerm $pin]
  set old   [$iterm getNet]
  $iterm disconnect
  $iterm connect [rev2_net_of $net_name]
  dict set ::rev2_old_nets [$old getName] $old
  dict incr ::rev2_counts rewire
  # Logged without the instance, which keeps its place
  eco_route_log rewire "" [eco_route_db_name $inst] [[$inst getMaster] getName] - [$old getName] "" \
    "$pin from [eco_route_db_name $old] to $net_name"
}

# Gates of the release's cones that lose every load are removed, back to the
# registers and ports.
proc rev2_sweep {} {
  # Nets by name: a net reached twice may be gone already
  set work [dict keys $::rev2_old_nets]
  while {[llength $work] > 0} {
    set name [lindex $work 0]
    set work [lrange $work 1 end]
    set net  [$::block findNet $name]
    if {$net eq "NULL" || [$net getBTermCount] > 0} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} continue
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [dict exists $::rev2_new_names [$driver getName]]} continue
    set used 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set used 1
      }
    }
    if {$used} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [[$iterm getNet] getName]
      }
    }
    dict incr ::rev2_counts remove
    eco_route_log remove "" [eco_route_db_name $driver] [$master getName] - $name "" \
      "no load left after the change"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment M2    0.40
set_global_routing_layer_adjustment M3-M7 0.25
eco_route_begin $report_dir/$stage.changes.rpt
source $::env(REV2_PATCH)
puts "patch: [dict get $rev2_counts add] cells added ([dict get $rev2_counts register] registers),\
      [dict get $rev2_counts rewire] pins rewired, [dict get $rev2_counts remove] cells removed"

# ----------------------------------------------------------------------------
# Placement beside the connected cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells on its nets; a cell
# that meets only new cells waits a round for them.
set unplaced   {}
set placed_new [dict create]
foreach inst $rev2_new {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_new [$inst getName] 1
  } else {
    lappend unplaced $inst
  }
}
for {set round 1} {[llength $unplaced] > 0 && $round <= 20} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$net getITermCount] > 40} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[dict exists $rev2_new_names $other_name] && ![dict exists $placed_new $other_name]} continue
        set box [$other_inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed_new [$inst getName] 1
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "patch: [llength $unplaced] new cells meet no placed cell"
}
foreach inst $rev2_new {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Legalization and routing of the changed nets
# ----------------------------------------------------------------------------
# The change adds far more cells than the fill round one cell holds, so the
# fill within 8 um and 4 rows of each new cell's start is taken out first;
# the legalizer then finds sites close by, and the holes are filled again.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x    [expr {8 * $dbu}]
set reach_y    [expr {4 * $row_height}]
set bins       [dict create]
set bin_size   [expr {20 * $dbu}]
foreach inst $rev2_new {
  lassign [$inst getLocation] x y
  set bin_x [expr {$x / $bin_size}]
  set bin_y [expr {$y / $bin_size}]
  dict lappend bins "$bin_x,$bin_y" [list $x $y]
}
set cleared 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  set bin_x [expr {$x / $bin_size}]
  set bin_y [expr {$y / $bin_size}]
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"
      if {![dict exists $bins $key]} continue
      foreach point [dict get $bins $key] {
        lassign $point px py
        if {abs($px - $x) <= $reach_x && abs($py - $y) <= $reach_y} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    if {$near} break
  }
  if {$near} {
    odb::dbInst_destroy $inst
    incr cleared
  }
}
puts "patch: $cleared fill cells taken out round the new cells"

set fill_cells {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach vt $vt_tags {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
eco_route_finish $fill_cells $stage {-droute_end_iter 64 -drc_report_iter_step 8 -verbose 1}

report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -fields {slew cap fanout} -digits 1
save_stage 5_route
