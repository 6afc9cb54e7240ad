# ============================================================================
# place_global.tcl : hazel_atc port buffers and global placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

# Every endpoint constrained before anything is placed
check_constrained $report_dir/3_check_setup.rpt

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets its own buffer next to its pin.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Response data nets by port
# ----------------------------------------------------------------------------
# Each response data pin of a slice drives the matching register of every
# entry of both ports' response buffers (rsp_merge), which read their
# registers out to opposite ends of the spine. On the one net the two
# ports' registers pull on each other, and in revision 2's fourth run the
# registers of one buffer were placed in two groups 106 um apart, half by
# the other port's buffer, with their clock gates' enables 90 um from the
# slice's rsp_valid pin. With TOP_PLACE_SPLIT_RESPONSE_NETS each such pin
# drives one buffer for each port, which drives that port's registers, so
# that each port's registers are placed by their own data. Timing-driven
# placement's repair removes such buffers (in rev2 I its two timing
# iterations removed 456 of the 480), so with TOP_PLACE_HOLD_SPLIT_BUFFERS
# each buffer's output net is marked dont-touch for global placement and
# released after it. (Marking the buffers themselves stops that repair with
# RSZ-3006 when it buffers the slice pin's net.)
if {[info exists ::env(TOP_PLACE_SPLIT_RESPONSE_NETS)] && $::env(TOP_PLACE_SPLIT_RESPONSE_NETS)} {
  set block        [ord::get_db_block]
  set split_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set split_nets   0
  set split_count  0
  set split_hold   [expr {[info exists ::env(TOP_PLACE_HOLD_SPLIT_BUFFERS)] && $::env(TOP_PLACE_HOLD_SPLIT_BUFFERS)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "atc_slice"} {
      continue
    }
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set net    [$term getNet]
      set groups [dict create]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set name [string map {\\ ""} [[$load getInst] getName]]
        if {[regexp {^u_rsp_merge\.g_slice\[\d+\]\.g_port\[(\d+)\]\.} $name -> port]} {
          dict lappend groups $port $load
        }
      }
      if {[dict size $groups] < 2} {
        continue
      }
      dict for {port loads} $groups {
        set buffer [odb::dbInst_create $block $split_master rsp_port_split_$split_count]
        set own    [odb::dbNet_create $block rsp_port_split_${split_count}_net]
        foreach load $loads {
          $load disconnect
          $load connect $own
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $own
        if {$split_hold} {
          $own setDoNotTouch 1
        }
        incr split_count
      }
      incr split_nets
    }
  }
  global_connect
  puts "response data nets by port: $split_nets slice pins, $split_count buffers"
}

# ----------------------------------------------------------------------------
# Response buffer fences
# ----------------------------------------------------------------------------
# Each response buffer's registers and clock gates belong between its
# slice's response pins and the DMA ports that read it. In revision 2's
# ninth run (rev2 I) global placement put those of slice 0, whose pins lie
# at y = 144 to 167 um with the DMA ports at the south edge, at the spine's
# north end (y = 208 to 231 um), so that the head flag's path ran 80 um
# north to the occupancy count and 178 um south to the flag. With
# TOP_PLACE_RESPONSE_FENCES, a list of slice index and box (x0 y0 x1 y1 in
# um), the registers and gates of that slice's buffers, all but the head
# flags, which stay by their DMA port, are held inside the box during global
# placement only. The fence is taken off again before the database is saved,
# so that repair, legalization and later stages place them freely. The
# placer counts every fixed cell of the core into a region's utilization
# and stops at 100% (GPL-0301), so a box needs about 1,000 um2 of rows more
# than its cells.
set response_fences {}
if {[info exists ::env(TOP_PLACE_RESPONSE_FENCES)] && $::env(TOP_PLACE_RESPONSE_FENCES) ne ""} {
  set block  [ord::get_db_block]
  set dbu_um [$block getDbUnitsPerMicron]
  foreach {slice x0 y0 x1 y1} $::env(TOP_PLACE_RESPONSE_FENCES) {
    set region [odb::dbRegion_create $block response_fence_$slice]
    odb::dbBox_create $region [expr {round($x0 * $dbu_um)}] [expr {round($y0 * $dbu_um)}] \
                              [expr {round($x1 * $dbu_um)}] [expr {round($y1 * $dbu_um)}]
    $region setRegionType INCLUSIVE
    set group   [odb::dbGroup_create $region response_fence_$slice]
    set members 0
    set area    0.0
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[regexp "^u_rsp_merge\\.g_slice\\\[$slice\\\]\\.g_port\\\[\\d+\\\]\\.u_buffer\\." $name]
          && ![string match *head_valid* $name]} {
        $group addInst $inst
        $region addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu_um * $dbu_um)}]
        incr members
      }
    }
    if {$members == 0} {
      error "response fence of slice $slice holds no cell"
    }
    set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts [format "response fence of slice %d: %d cells, %.1f um2 in (%.1f %.1f) (%.1f %.1f), %.0f%% of its area" \
            $slice $members $area $x0 $y0 $x1 $y1 [expr {100.0 * $area / $box_area}]]
    lappend response_fences $region $group
  }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The cells fill about 45% of the spine rows (6,100 of 13,550 um2 with the
# slice views of the first placement), so a target density of 0.6 keeps
# the stations near their ports and slices and leaves room for repair.
#
# Timing-driven placement repairs the netlist at each of its timing
# iterations and keeps the changes by default. In rev2 I its first round
# removed 4,286 buffers, the two rounds 456 of the 480 response data buffers
# by port, and its second round replaced 9,405 of some 41,000 cells late in
# placement. With TOP_PLACE_TIMING_VIRTUAL its repairs only weight the nets
# and are undone, so that the netlist placed is the one given; electrical
# and timing repair follow in the repair stage. Revision 2's trial of it
# (rev2 K) placed at -80.1 ps against -1.8 ps for rev2 I, and revision 2's
# settings leave it off.
set placement_options {-density 0.60 -timing_driven -routability_driven}
if {[info exists ::env(TOP_PLACE_TIMING_VIRTUAL)] && $::env(TOP_PLACE_TIMING_VIRTUAL)} {
  lappend placement_options -keep_resize_below_overflow 0
}
global_placement {*}$placement_options

# The fences end with global placement
foreach {region group} $response_fences {
  set members [$group getInsts]
  foreach inst $members {
    $region removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
if {[llength $response_fences] > 0} {
  puts "response fences taken off: [llength [[ord::get_db_block] getRegions]] regions left"
}
if {[info exists ::env(TOP_PLACE_SPLIT_RESPONSE_NETS)] && $::env(TOP_PLACE_SPLIT_RESPONSE_NETS)} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rsp_port_split_* [$inst getName]]} {
      [[$inst findITerm Y] getNet] setDoNotTouch 0
      incr kept
    }
  }
  puts "response data buffers by port after global placement: $kept"
}

# ----------------------------------------------------------------------------
# Clock gates at their registers
# ----------------------------------------------------------------------------
# With ideal clocks a gate's output net costs no time, so timing-driven
# placement draws each gate towards its enable's source and leaves its
# registers where their data lies. The tree then builds the gate's subtree
# across that distance, and the gate's clock pin leads its registers by the
# subtree's delay, which the enable loses. In revision 2's third run the
# worst response buffer's gates stood 86 um from their registers and led
# them by 184 ps. With TOP_PLACE_GATES_AT_SINKS each gate moves to the
# median of its registers, so that its subtree is short, and the distance
# falls on the enable, where repair can buffer it. Legalization follows in
# the repair stage.
#
# A gate whose registers lie in groups further apart than the tree's sink
# cluster diameter (40 um, cts.tcl) is split first: each group beyond the
# first gets a copy of the gate on the same clock, test enable and enable
# function, and the gate keeps the first group. Each gate of a split then
# takes its enable from a cell by its registers: the enable's driving cell
# if it is one logic cell that drives the gate alone, else a copy of it, so
# that each subtree and each enable's last wire stay short. In revision 2's
# fourth run (rev2 E) the registers of each entry of one response buffer lay
# in two groups 106 um apart, half by the slice's data buffers and the other
# port's buffer, half by the merge that reads them, and no single place for
# the gate served both. Each copy gates the same registers' clocks by the
# same function as the gate that it splits.
if {[info exists ::env(TOP_PLACE_GATES_AT_SINKS)] && $::env(TOP_PLACE_GATES_AT_SINKS)} {
  set block    [ord::get_db_block]
  set core_box [$block getCoreArea]
  set dbu_um   [$block getDbUnitsPerMicron]
  set gate_split_limit [expr {40 * $dbu_um}]

  # Register pins {iterm x y} split at the widest gap along the longer side
  # of their box while that gap exceeds the limit
  proc gate_sink_groups {sinks limit} {
    if {[llength $sinks] < 2} {
      return [list $sinks]
    }
    set xs   [lmap sink $sinks {lindex $sink 1}]
    set ys   [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set widest 0
    set at     -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set at     $index
      }
    }
    if {$widest <= $limit} {
      return [list $sinks]
    }
    return [concat [gate_sink_groups [lrange $sorted 0 [expr {$at - 1}]] $limit] \
                   [gate_sink_groups [lrange $sorted $at end] $limit]]
  }

  # An instance's lower-left corner for its centre at the group's median
  proc place_at_median {inst sinks} {
    set core_box $::core_box
    set xs     [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys     [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set middle [expr {[llength $xs] / 2}]
    set master [$inst getMaster]
    set x [expr {[lindex $xs $middle] - [$master getWidth] / 2}]
    set y [expr {[lindex $ys $middle] - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core_box xMin]), [$core_box xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core_box yMin]), [$core_box yMax] - [$master getHeight])}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [expr {abs($x - $old_x) + abs($y - $old_y)}]
  }

  # A logic cell that drives a gate's enable and nothing of its own state
  proc enable_driver {gate} {
    set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source  [$driver getInst]
    set master  [$source getMaster]
    set outputs [llength [lsearch -all [lmap term [$source getITerms] {$term isOutputSignal}] 1]]
    if {[$master getType] ne "CORE" || $outputs != 1 || [$source isDoNotTouch]
        || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
      return ""
    }
    return $driver
  }

  # The gate's enable from a cell of its own by its registers: its driver
  # moves there if it drives the gate alone, else a copy of the driver does
  proc enable_at_group {gate sinks name} {
    set driver [enable_driver $gate]
    if {$driver eq ""} {
      return "on the shared enable"
    }
    set source [$driver getInst]
    set enable [[$gate findITerm ENA] getNet]
    if {[llength [$enable getITerms]] == 2} {
      place_at_median $source $sinks
      return "with its enable driver [$source getName]"
    }
    set block  [ord::get_db_block]
    set copied [odb::dbInst_create $block [$source getMaster] $name]
    foreach term [$source getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        [$copied findITerm [[$term getMTerm] getName]] connect [$term getNet]
      }
    }
    set own [odb::dbNet_create $block ${name}_net]
    [$copied findITerm [[$driver getMTerm] getName]] connect $own
    [$gate findITerm ENA] disconnect
    [$gate findITerm ENA] connect $own
    place_at_median $copied $sinks
    return "with enable copy $name"
  }

  # A copy of the gate for one group of its registers
  proc split_gate {gate sinks index} {
    set block  [ord::get_db_block]
    set copy   [odb::dbInst_create $block [$gate getMaster] clkgate_split_$index]
    foreach term {CLK SE ENA} {
      set net [[$gate findITerm $term] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $term] connect $net
      }
    }
    set old_clock [[$gate findITerm GCLK] getNet]
    set clock [odb::dbNet_create $block clkgate_split_${index}_gclk]
    $clock setSigType [$old_clock getSigType]
    [$copy findITerm GCLK] connect $clock
    foreach sink $sinks {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $clock
    }
    place_at_median $copy $sinks
    set how [enable_at_group $copy $sinks clkgate_split_${index}_enable]
    puts [format "clock gate %s: %d registers split to %s %s" [$gate getName] [llength $sinks] [$copy getName] $how]
    return $copy
  }

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set gate_moves    0
  set gate_splits   0
  set gate_distance 0.0
  set gate_longest  0.0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "clock gate [$gate getName] has no output net"
    }
    set sinks {}
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        set box [[$load getInst] getBBox]
        lappend sinks [list $load [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $sinks] == 0} {
      error "clock gate [$gate getName] drives no register"
    }
    set groups [gate_sink_groups $sinks $gate_split_limit]
    foreach group [lrange $groups 1 end] {
      split_gate $gate $group [incr gate_splits]
    }
    if {[llength $groups] > 1} {
      set how [enable_at_group $gate [lindex $groups 0] clkgate_split_${gate_splits}_own_enable]
      puts [format "clock gate %s: keeps %d registers %s" [$gate getName] [llength [lindex $groups 0]] $how]
    }
    set distance [expr {[place_at_median $gate [lindex $groups 0]] / double($dbu_um)}]
    set gate_distance [expr {$gate_distance + $distance}]
    set gate_longest  [expr {max($gate_longest, $distance)}]
    incr gate_moves
  }
  puts [format "clock gates at their registers: %d gates moved, %.1f um on average, %.1f um at most; %d copies" \
          $gate_moves [expr {$gate_moves > 0 ? $gate_distance / $gate_moves : 0.0}] $gate_longest $gate_splits]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $flow_dir/scan_chains.tcl

# ----------------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------------
# buffer_ports ran before the chains reached scan_in[16] to scan_in[19], so
# every scan port that still meets its chain directly gets a buffer by its
# pin.
set core_area [$block getCoreArea]
set scan_port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_vt]
proc place_by_pin {inst port} {
  global core_area
  set box [$port getBBox]
  set x   [expr {min(max([$box xCenter], [$core_area xMin]), [$core_area xMax] - [[$inst getMaster] getWidth])}]
  set y   [expr {min(max([$box yCenter], [$core_area yMin]), [$core_area yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach port [$block getBTerms] {
  set name [string map {\\ ""} [$port getName]]
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index]} continue
  set net    [$port getNet]
  set buffer ""
  foreach pin [$net getITerms] {
    if {[string match BUF* [[[$pin getInst] getMaster] getName]]
        && [[$pin getMTerm] getName] eq [expr {$direction eq "in" ? "A" : "Y"}]} {
      set buffer [$pin getInst]
    }
  }
  if {$buffer ne ""} continue
  set buffer  [odb::dbInst_create $block $scan_port_buffer scan_${direction}_${index}_port]
  set far_net [odb::dbNet_create $block scan_${direction}_${index}_port_net]
  foreach pin [$net getITerms] {
    $pin disconnect
    $pin connect $far_net
  }
  if {$direction eq "in"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
  } else {
    [$buffer findITerm A] connect $far_net
    [$buffer findITerm Y] connect $net
  }
  place_by_pin $buffer $port
  puts "$name: port buffer [$buffer getName]"
}

# ----------------------------------------------------------------------------
# Chain 19 hold delay
# ----------------------------------------------------------------------------
# The functional constraints time scan_in[19] on core_clk, where its path
# into the APB domain has no hold check, so the tree stage's hold repair
# never sees it. In shift it is an apb_clk input with a minimum delay of 0,
# and with a bare wire the first flop's late clock left hold 16 to 17 ps
# short. The port buffer and two RVT buffers by the pin add about 37 ps at
# FF and 80 ps at SS. Repair must neither resize nor remove them.
set hold_delay_cells 2
set port   [port_term "scan_in\[19\]"]
set net    [chain_source 19]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set stage 0} {$stage < $hold_delay_cells} {incr stage} {
  set delay    [odb::dbInst_create $block $master scan_in_19_hold_$stage]
  set next_net [odb::dbNet_create $block scan_in_19_hold_${stage}_net]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $next_net
    }
  }
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $next_net

  # global_connect skips a cell marked dont-touch, so the supplies go first
  foreach supply {VDD VSS} {
    [$delay findITerm $supply] connect [$block findNet $supply]
  }
  $delay setDoNotTouch 1
  place_by_pin $delay $port
  set net $next_net
}
global_connect

report_stage_timing 3_1_global_place 50
save_stage 3_1_global_place
