# ============================================================================
# check_floorplan.tcl : slice and top floorplan, pin and scan rules
# ============================================================================
# Run in openroad with CHECK_DB (a database of atc_slice or hazel_atc),
# CHECK_STAGE (floorplan or placed) and, for the top, CHECK_REPORT_DIR.
# Every broken rule is listed and the run ends with a non-zero exit status.

set stage    $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} {
  error "CHECK_STAGE must be floorplan or placed, not $stage"
}

# Wire segments of a routed net, each {layer x_min y_min x_max y_max} in DBU.
# This build has no odb::getWireShapes, so the path iterator reads them.
proc wire_segments {wire} {
  set segments {}
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      if {[$shape isVia]} {
        continue
      }
      lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $segments
}
read_db $::env(CHECK_DB)

set block     [ord::get_db_block]
set level     [$block getName]
set dbu       [$block getDbUnitsPerMicron]
set die       [$block getDieArea]
set core      [$block getCoreArea]
set failures  0
if {$level ni {atc_slice hazel_atc}} {
  error "CHECK_DB holds $level, not atc_slice or hazel_atc"
}

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}
proc pass {message} {
  puts "ok    $message"
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
if {$level eq "atc_slice"} {
  set util_target      54.0
  set util_tolerance   0.5
  set tag_macro        fakeram7_256x34
  set pin_layer        M4
  set max_signal_layer M6
  set supply_layer     M7
  set track_pitch      0.048
  set track_offset     0.012
  set chain_count      4

  # Each way's pin channel is twice the 3 um macro keep-out, so it holds no row
  set min_channel      6.0

  # Flops kept off the chains. The slice has no synchronizer, so none is.
  set scan_exempt      {}

  # Pin groups from the slice's inner (south) end outward
  set pin_groups {
    {lkp_* rsp_*}
    {clk rst_n}
    {inval_* cfg_* err_*}
    {scan_*}
    {miss_* fill_*}
  }
} else {
  set aspect_range      {1.5 1.7}
  set channel_max       12.0
  set edge_room_min     4.0
  set keepout_size      {20.0 24.0}
  set keepout_north     2.0
  set keepout_halo      2.0
  set keepout_layers    {M1 M2 M3 M4 M5}
  set top_signal_layer  M7
  set top_supply_layers {M8 M9}
  set slice_orient      {NW R0 SW MX NE MY SE R180}
  set centre_pins       {clk rst_n}
  set chain_count       20
  set centre_tolerance  5.0
  set pin_sides {
    south {dma0_* dma1_* cpl_* clk rst_n}
    north {walk_* pclk presetn psel penable pwrite paddr* pwdata* pstrb* pprot* prdata* pready pslverr scan_*}
    west  {tdisp_*}
  }

  # Flops kept off the chains, as instance and cell patterns: the reset
  # synchronizers' asynchronous-reset flops and the first stage of each
  # data synchronizer in the APB bridge
  set scan_exempt {
    u_*reset*.stage*            DFFASRHQN*
    u_apb_regs.u_*_sync.stage1* DFFHQN*
  }
}

# ============================================================================
# Slice level
# ============================================================================
if {$level eq "atc_slice"} {

  # ----------------------------------------------------------------------------
  # Utilization
  # ----------------------------------------------------------------------------
  # Standard cells (taps aside) and macros over the core. The starting figure
  # is held at the floorplan and reported after placement.
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set util_text   [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
                     $utilization $cell_area $macro_area $core_area]
  if {$stage eq "floorplan" && abs($utilization - $util_target) > $util_tolerance} {
    fail "starting $util_text, target $util_target%"
  } else {
    pass $util_text
  }

  # ----------------------------------------------------------------------------
  # Macros
  # ----------------------------------------------------------------------------
  # Legal: fixed, inside the core, on the manufacturing grid, no overlap.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  foreach inst $macros {
    set box  [$inst getBBox]
    set name [plain_name $inst]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macro $name overlaps [plain_name $other]"
      }
    }
  }

  # Rows: two rows of four, flush with the core's south and north edges, in the
  # half away from the spine (west). West to east the south row holds
  #   data (MY) | channel | tag (R0)  tag (MY) | channel | data (R0)
  # with each channel between the two macros of one way, and the north row
  # holds the same mirrored in y (R180, MX, R180, MX).
  set rows [dict create]
  foreach inst $macros {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  if {[llength $macros] != 8 || [dict size $rows] != 2} {
    fail "expected 8 macros in 2 rows, found [llength $macros] in [dict size $rows]"
  } else {
    set row_bottoms [lsort -integer [dict keys $rows]]
    set south [lindex $row_bottoms 0]
    set north [lindex $row_bottoms 1]
    set north_top [[[lindex [dict get $rows $north] 0] getBBox] yMax]
    if {$south - [$core yMin] >= round($track_pitch * $dbu) || [$core yMax] - $north_top >= round($track_pitch * $dbu)} {
      fail "macro rows are not flush with the core's south and north edges"
    }
    set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set expected_rows [list $south {{data MY} {tag R0} {tag MY} {data R0}} \
                            $north {{data R180} {tag MX} {tag R180} {data MX}}]
    foreach bottom $row_bottoms {
      set expected [dict get $expected_rows $bottom]
      set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $bottom]]
      set layout {}
      set ways   {}
      foreach inst $row {
        set kind [expr {[[$inst getMaster] getName] eq $tag_macro ? "tag" : "data"}]
        lappend layout [list $kind [$inst getOrient]]
        regexp {g_way\[(\d+)\]} [plain_name $inst] -> way
        lappend ways $way
        if {[[$inst getBBox] xMax] > $core_middle} {
          fail "macro [plain_name $inst] reaches into the spine-side half"
        }
      }
      if {$layout ne $expected} {
        fail "macro row at [um $bottom] um reads $layout, expected $expected"
      } elseif {[lindex $ways 0] ne [lindex $ways 1] || [lindex $ways 2] ne [lindex $ways 3]} {
        fail "macro row at [um $bottom] um pairs ways $ways, not tag beside data of one way"
      } elseif {[[[lindex $row 0] getBBox] xMin] != [$core xMin]} {
        fail "macro row at [um $bottom] um is not flush with the core's west edge"
      } else {
        set channel_a [um [expr {[[[lindex $row 1] getBBox] xMin] - [[[lindex $row 0] getBBox] xMax]}]]
        set channel_b [um [expr {[[[lindex $row 3] getBBox] xMin] - [[[lindex $row 2] getBBox] xMax]}]]
        if {min($channel_a, $channel_b) < $min_channel} {
          fail [format "macro row at %.3f um has a pin channel of %.2f um, under %.1f um" \
                  [um $bottom] [expr {min($channel_a, $channel_b)}] $min_channel]
        } else {
          pass [format "macro row at %.3f um: ways %s, pin channels %.2f and %.2f um" \
                  [um $bottom] [lsort -unique $ways] $channel_a $channel_b]
        }
      }
    }
  }

  # ----------------------------------------------------------------------------
  # Pins
  # ----------------------------------------------------------------------------
  # Signal pins on the east (spine-facing) edge only, on M4 tracks. An odd
  # multiple of 24 nm in die height keeps them on the top's tracks when the
  # slice is mirrored in y.
  set die_height_nm [expr {round([um [$die dy]] * 1000)}]
  if {$die_height_nm % 48 != 24} {
    fail "die height [um [$die dy]] um is not an odd multiple of 24 nm"
  }
  set failures_before $failures
  set group_spans [lrepeat [llength $pin_groups] {}]
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    set name [plain_name $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne $supply_layer} {
            fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
          }
        }
      }
      continue
    }
    incr signal_pins
    set boxes {}
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
      fail "pin $name has [llength $boxes] shapes"
      continue
    }
    set box   [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set y     [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$layer ne $pin_layer} {
      fail "pin $name on $layer, not $pin_layer"
    }
    if {[$box xMax] != [$die xMax] || [$box xMin] <= [$die xMin]} {
      fail [format "pin %s is not on the east edge (%.3f, %.3f)" $name [um [$box xMin]] $y]
    }
    set track [expr {($y - $track_offset) / $track_pitch}]
    if {abs($track - round($track)) > 1e-6} {
      fail [format "pin %s at y %.4f um is off the %s tracks" $name $y $pin_layer]
    }
    set found 0
    for {set group 0} {$group < [llength $pin_groups]} {incr group} {
      foreach pattern [lindex $pin_groups $group] {
        if {!$found && [string match $pattern $name]} {
          lset group_spans $group [concat [lindex $group_spans $group] $y]
          set found 1
        }
      }
    }
    if {!$found} {
      fail "pin $name belongs to no pin group"
    }
  }
  set previous_top -1.0
  for {set group 0} {$group < [llength $pin_groups]} {incr group} {
    set span [lsort -real [lindex $group_spans $group]]
    if {[llength $span] == 0} {
      fail "no pin of group [lindex $pin_groups $group]"
      continue
    }
    if {[lindex $span 0] <= $previous_top} {
      fail "pin group [lindex $pin_groups $group] starts below the group before it"
    }
    set previous_top [lindex $span end]
  }
  if {$failures == $failures_before} {
    pass "$signal_pins signal pins on the east edge, on $pin_layer tracks, in group order"
  }

  # ----------------------------------------------------------------------------
  # Routing layers
  # ----------------------------------------------------------------------------
  set tech      [[ord::get_db] getTech]
  set max_layer [$block getMaxRoutingLayer]
  set layer_top [[$tech findLayer $max_signal_layer] getRoutingLevel]
  if {$max_layer != $layer_top} {
    fail "signal routing ends on routing level $max_layer, not $max_signal_layer"
  } else {
    pass "signal routing up to $max_signal_layer"
  }
  set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_level} {
          fail "supply wire of [$net getName] on [$layer getName], above $supply_layer"
          break
        }
      }
    }
  }
  pass "supply straps up to $supply_layer"
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    foreach segment [wire_segments $wire] {
      set layer [lindex $segment 0]
      if {[$layer getRoutingLevel] > $layer_top} {
        fail "signal net [$net getName] routed on [$layer getName]"
        break
      }
    }
  }
}

# ============================================================================
# Top level
# ============================================================================
if {$level eq "hazel_atc"} {

  set die_x0 [um [$die xMin]]
  set die_y0 [um [$die yMin]]
  set die_x1 [um [$die xMax]]
  set die_y1 [um [$die yMax]]
  set mid_x  [expr {($die_x0 + $die_x1) / 2.0}]
  set mid_y  [expr {($die_y0 + $die_y1) / 2.0}]

  # Die shape
  set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
    fail [format "die aspect %.3f outside %s" $aspect $aspect_range]
  } else {
    pass [format "die %.3f x %.3f um, aspect %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]
  }

  # Slices: one in each quadrant, in its orientation, fixed
  set quadrants [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "atc_slice"} {
      continue
    }
    set box [$inst getBBox]
    set ns  [expr {[um [$box yMin]] >= $mid_y ? "N" : "S"}]
    set we  [expr {[um [$box xMax]] <= $mid_x ? "W" : "E"}]
    if {[dict exists $quadrants $ns$we]} {
      fail "two slices in quadrant $ns$we"
    }
    dict set quadrants $ns$we [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[$inst getOrient] ne [dict get $slice_orient $ns$we]} {
      fail "slice [plain_name $inst] in $ns$we is [$inst getOrient], expected [dict get $slice_orient $ns$we]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "slice [plain_name $inst] is not fixed"
    }
  }
  if {[dict size $quadrants] != 4} {
    fail "expected one slice in each quadrant, found [dict keys $quadrants]"
  } else {
    pass "slices in NW, SW, NE and SE, oriented $slice_orient"

    # Plain channels between the slices of a pair, and room at the edges
    foreach side {W E} {
      lassign [dict get $quadrants N$side] nx0 ny0 nx1 ny1
      lassign [dict get $quadrants S$side] sx0 sy0 sx1 sy1
      set channel [expr {$ny0 - $sy1}]
      if {$channel > $channel_max || $channel < 0} {
        fail [format "channel %s is %.3f um, limit %.1f um" $side $channel $channel_max]
      } else {
        pass [format "channel %s %.3f um" $side $channel]
      }
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set box [$inst getBBox]
        if {[um [$box xMax]] > max($nx0, $sx0) && [um [$box xMin]] < min($nx1, $sx1)
            && [um [$box yMax]] > $sy1 && [um [$box yMin]] < $ny0} {
          fail "cell [plain_name $inst] stands in channel $side"
          break
        }
      }
      if {$sy0 - $die_y0 < $edge_room_min || $die_y1 - $ny1 < $edge_room_min} {
        fail [format "slices %s leave %.3f and %.3f um at the south and north edges" $side \
                [expr {$sy0 - $die_y0}] [expr {$die_y1 - $ny1}]]
      }
    }
  }

  # Keep-out: size and place, routing obstructions on M1 to M5, a placement
  # blockage over it and its halo, no cell and no row in that area
  set failures_before $failures
  set ko_w  [lindex $keepout_size 0]
  set ko_h  [lindex $keepout_size 1]
  set ko    [list [expr {$mid_x - $ko_w / 2}] [expr {$mid_y + $keepout_north}] \
                  [expr {$mid_x + $ko_w / 2}] [expr {$mid_y + $keepout_north + $ko_h}]]
  set halo  [list [expr {[lindex $ko 0] - $keepout_halo}] [expr {[lindex $ko 1] - $keepout_halo}] \
                  [expr {[lindex $ko 2] + $keepout_halo}] [expr {[lindex $ko 3] + $keepout_halo}]]
  proc covers {box rect} {
    lassign $rect x0 y0 x1 y1
    return [expr {[um [$box xMin]] <= $x0 + 0.001 && [um [$box yMin]] <= $y0 + 0.001
                  && [um [$box xMax]] >= $x1 - 0.001 && [um [$box yMax]] >= $y1 - 0.001}]
  }
  proc overlaps {box rect} {
    lassign $rect x0 y0 x1 y1
    return [expr {[um [$box xMax]] > $x0 + 0.001 && [um [$box xMin]] < $x1 - 0.001
                  && [um [$box yMax]] > $y0 + 0.001 && [um [$box yMin]] < $y1 - 0.001}]
  }
  foreach layer $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [covers $box $ko]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no $layer obstruction covers the keep-out [format {%.3f %.3f %.3f %.3f} {*}$ko]"
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] $halo]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fail "no hard placement blockage covers the keep-out and its halo"
  }
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $halo]} {
      fail "instance [plain_name $inst] stands in the keep-out or its halo"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $halo]} {
      fail "row [$row getName] crosses the keep-out or its halo"
    }
  }
  set level_limit [[[ord::get_db_tech] findLayer [lindex $keepout_layers end]] getRoutingLevel]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] <= $level_limit && [overlaps $box $ko]} {
          fail "supply wire of [$net getName] on [[$box getTechLayer] getName] in the keep-out"
          break
        }
      }
    }
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    foreach segment [wire_segments $wire] {
      lassign $segment layer x_min y_min x_max y_max
      lassign $ko k_x0 k_y0 k_x1 k_y1
      if {[$layer getRoutingLevel] <= $level_limit
          && [um $x_max] > $k_x0 + 0.001 && [um $x_min] < $k_x1 - 0.001
          && [um $y_max] > $k_y0 + 0.001 && [um $y_min] < $k_y1 - 0.001} {
        fail "signal net [$net getName] routed on [$layer getName] in the keep-out"
        break
      }
    }
  }
  if {$failures == $failures_before} {
    pass [format "keep-out %.3f %.3f %.3f %.3f obstructed on %s, its %.1f um halo free of cells and rows" \
            {*}$ko [join $keepout_layers ,] $keepout_halo]
  }

  # Port pins on their edges, clock and reset at the south centre, and the
  # TDISP pins in the channel between the two west slices
  set failures_before $failures
  set west_channel {}
  if {[dict exists $quadrants NW] && [dict exists $quadrants SW]} {
    set west_channel [list [lindex [dict get $quadrants SW] 3] [lindex [dict get $quadrants NW] 1]]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [plain_name $bterm]
    set side ""
    foreach {edge patterns} $pin_sides {
      foreach pattern $patterns {
        if {$side eq "" && [string match $pattern $name]} {
          set side $edge
        }
      }
    }
    set box [$bterm getBBox]
    set on  [dict create \
      south [expr {[$box yMin] == [$die yMin]}] \
      north [expr {[$box yMax] == [$die yMax]}] \
      west  [expr {[$box xMin] == [$die xMin]}]]
    if {$side eq ""} {
      fail "port $name has no edge in the plan"
    } elseif {![dict get $on $side]} {
      fail "port $name is not on the $side edge"
    }
    if {$name in $centre_pins && abs([um [$box xCenter]] - $mid_x) > $centre_tolerance} {
      fail [format "port %s is %.3f um from the south centre" $name [expr {[um [$box xCenter]] - $mid_x}]]
    }
    if {$side eq "west" && [llength $west_channel] == 2} {
      lassign $west_channel channel_y0 channel_y1
      if {[um [$box yMin]] < $channel_y0 || [um [$box yMax]] > $channel_y1} {
        fail [format "port %s at y %.3f um is outside the west channel" $name [um [$box yCenter]]]
      }
    }
  }
  if {$failures == $failures_before} {
    pass "port pins on their edges, clk and rst_n at the south centre, TDISP in the west channel"
  }

  # Slice pins on the top's M4 tracks, on each copy's spine-facing edge
  set report_dir [expr {[info exists ::env(CHECK_REPORT_DIR)] ? $::env(CHECK_REPORT_DIR)
                                                             : [file dirname $::env(CHECK_DB)]}]
  set track_script [file join [file dirname [file normalize [info script]]] .. flow hazel_atc check_slice_tracks.tcl]
  if {[catch {source $track_script} message]} {
    fail "slice pins: $message"
  } else {
    pass "slice pins on the top's M4 tracks ($pins_checked pins, $report_dir/slice_pin_tracks.rpt)"
  }

  # Routing layers: signals up to M7, the top's supply on M8 and M9
  set failures_before $failures
  set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
  if {[$block getMaxRoutingLayer] != $top_level} {
    fail "signal routing ends on routing level [$block getMaxRoutingLayer], not $top_signal_layer"
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    foreach segment [wire_segments $wire] {
      set layer [lindex $segment 0]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "signal net [$net getName] routed on [$layer getName]"
        break
      }
    }
  }
  foreach layer $top_supply_layers {
    set found 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
            set found 1
          }
        }
      }
    }
    if {!$found} {
      fail "no supply strap on $layer"
    }
  }
  if {$failures == $failures_before} {
    pass "signals up to $top_signal_layer, supply straps on $top_supply_layers"
  }
}

# ----------------------------------------------------------------------------
# Scan flops and clock gates
# ----------------------------------------------------------------------------
# Every flop is a scan flop, and its SE and each clock gate's SE reach
# scan_en, through buffers at most.
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}
proc is_transparent {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
# The source of an input pin through buffers: {port NAME}, {pin ITERM} or {}.
# Results are kept by net, since the enable nets have thousands of loads.
set net_sources [dict create]
proc source_of {pin} {
  global net_sources
  set first [$pin getNet]
  if {[dict exists $net_sources $first]} {
    return [dict get $net_sources $first]
  }
  set source {}
  set net $first
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" && [llength [$net getBTerms]] > 0} {
      set source [list port [plain_name [lindex [$net getBTerms] 0]]]
      break
    }
    if {$driver eq ""} {
      break
    }
    if {![is_transparent [$driver getInst]]} {
      set source [list pin $driver]
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set net_sources $first $source
  return $source
}

# Every other sequential cell, macros and blocks aside, is a flop that an
# exemption names, by instance and cell, and each exemption names at least one.
set scan_flops  {}
set clock_gates 0
set exempt      [dict create]
set failures_before $failures
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  if {[string match SDFH* $cell]} {
    lappend scan_flops $inst
    if {[source_of [$inst findITerm SE]] ne {port scan_en}} {
      fail "scan flop [plain_name $inst] has SE off scan_en"
    }
  } elseif {[string match ICG* $cell]} {
    incr clock_gates
    if {[source_of [$inst findITerm SE]] ne {port scan_en}} {
      fail "clock gate [plain_name $inst] has SE off scan_en"
    }
  } elseif {[$master isSequential] && ![$master isBlock]} {
    set kept 0
    foreach {pattern cell_pattern} $scan_exempt {
      if {!$kept && [string match $pattern [plain_name $inst]] && [string match $cell_pattern $cell]} {
        dict lappend exempt $pattern [plain_name $inst]
        set kept 1
      }
    }
    if {!$kept} {
      fail "non-scan flop [plain_name $inst] ($cell)"
    }
  }
}
foreach {pattern cell_pattern} $scan_exempt {
  if {![dict exists $exempt $pattern]} {
    fail "scan exemption $pattern ($cell_pattern) names no flop"
  } else {
    pass "[llength [dict get $exempt $pattern]] flops off the chains as $pattern ($cell_pattern)"
  }
}
if {[llength $scan_flops] == 0} {
  fail "no scan flop"
}
if {$failures == $failures_before} {
  pass "[llength $scan_flops] scan flops and $clock_gates clock gates with SE on scan_en"
}

# Chains, after placement: traced back from each scan_out through SI and QN.
# At the top, chains 0 to 15 pass through the slices: scan_out[4 n + k]
# must come, through top flops and buffers, from u_slice<n>/scan_out[k], and
# scan_in[4 n + k] reach u_slice<n>/scan_in[k] through buffers at most. The
# slices' own chains are checked at their level.
if {$stage eq "placed"} {
  set on_chain [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length 0
    set port   ""
    foreach bterm [$block getBTerms] {
      if {[plain_name $bterm] eq "scan_out\[$chain\]"} {
        set port $bterm
      }
    }
    set source {}
    if {$port ne "" && [$port getNet] ne "NULL" && [driver_of [$port getNet]] ne ""} {
      set source [list pin [driver_of [$port getNet]]]
    }
    while {[lindex $source 0] eq "pin" && [is_transparent [[lindex $source 1] getInst]]} {
      set source [source_of [[[lindex $source 1] getInst] findITerm A]]
    }
    while {[lindex $source 0] eq "pin"} {
      set flop [[lindex $source 1] getInst]
      if {![string match SDFH* [[$flop getMaster] getName]]} {
        break
      }
      if {[dict exists $on_chain $flop]} {
        fail "scan flop [plain_name $flop] is on two chains"
        break
      }
      dict set on_chain $flop $chain
      incr length
      set source [source_of [$flop findITerm SI]]
    }
    if {$level eq "hazel_atc" && $chain < 16} {
      set slice  "u_slice[expr {$chain / 4}]"
      set inner  [expr {$chain % 4}]
      set driver [expr {[lindex $source 0] eq "pin" ? [lindex $source 1] : ""}]
      set input  [$block findInst $slice]
      set input  [expr {$input eq "NULL" ? "NULL" : [$input findITerm "scan_in\[$inner\]"]}]
      if {$driver eq "" || [plain_name [$driver getInst]] ne $slice
          || [[$driver getMTerm] getName] ne "scan_out\[$inner\]"} {
        fail "scan_out\[$chain\] is not driven from $slice/scan_out\[$inner\]"
      } elseif {$input eq "NULL" || [source_of $input] ne [list port "scan_in\[$chain\]"]} {
        fail "$slice/scan_in\[$inner\] is not fed by scan_in\[$chain\]"
      } else {
        pass "scan chain $chain: through $slice chain $inner and $length flops"
      }
      continue
    }
    if {$source ne [list port "scan_in\[$chain\]"]} {
      fail "scan chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    } else {
      pass "scan chain $chain: $length flops"
    }
  }
  if {[dict size $on_chain] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops are on no chain"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "check_floorplan: $failures rule(s) broken"
  exit 1
}
puts "check_floorplan: all rules hold"
exit 0
