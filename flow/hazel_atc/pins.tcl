# ============================================================================
# pins.tcl : hazel_atc port pins on the south, north and west edges
# ============================================================================
# Sourced by floorplan.tcl after the slices are placed. Each edge takes its
# interfaces in the order of the spine stations behind it. Pins stand four
# tracks apart (0.192 um), on M5 at the north and south edges and on M4 at
# the west edge, each group centred on its anchor. A west group that would
# reach past the channel between the west slices stands two tracks apart.

set pin_pitch_tracks 4
set pin_length       0.240

# Port bits matching the patterns, pattern by pattern, bus bits by index.
# Brackets in a pattern name a bus bit, not a character class.
proc port_bits {patterns} {
  set bits [list]
  foreach pattern $patterns {
    set pattern [string map {\[ \\[ \] \\]} $pattern]
    set matched [list]
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base index
        if {$index eq ""} {
          set index -1
        }
        lappend matched [list $base $index $name]
      }
    }
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -index 0 [lsort -index 1 -integer $matched]] {
      lappend bits [lindex $entry 2]
    }
  }
  return $bits
}

# Pins of one edge, centred on an anchor and spaced on the layer's tracks
proc place_edge_pins {edge layer bits anchor {tracks ""}} {
  if {$tracks eq ""} {
    set tracks $::pin_pitch_tracks
  }
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {$edge eq "west"} {
    lassign [$grid getGridPatternY 0] origin count pitch
    set size [list $::pin_length 0.024]
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
    set size [list 0.024 $::pin_length]
  }
  set origin [um $origin]
  set pitch  [um $pitch]
  set step   [expr {$tracks * $pitch}]
  set first  [expr {$anchor - ([llength $bits] - 1) * $step / 2.0}]
  set first  [expr {$origin + round(($first - $origin) / $pitch) * $pitch}]
  set position $first
  foreach bit $bits {
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $::die_height] }
      west  { set location [list 0 $position] }
    }
    place_pin -pin_name $bit -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# DMA port 0 west of the centre line, port 1 east of it, the completion
# slots inside them and the core clock and reset on the centre line.
set south_bits [port_bits {
  dma0_rsp_* dma0_req_* cpl_valid[0] cpl_iface0* cpl_epoch0* rst_n
  clk
  cpl_ready cpl_valid[1] cpl_iface1* cpl_epoch1* dma1_req_* dma1_rsp_*
}]
place_edge_pins south M5 $south_bits $die_center_x

set clk_x [um [[[$block findBTerm clk] getBBox] xCenter]]
puts [format "clk pin at x %.3f um, die centre %.3f um" $clk_x $die_center_x]

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
# Walker request and fill west of the centre line, APB and scan east of it
set north_bits [port_bits {
  walk_req_* walk_fill_*
  pclk presetn psel penable pwrite paddr* pwdata* pstrb* pprot* prdata* pready pslverr
  scan_en scan_mode scan_in* scan_out*
}]
place_edge_pins north M5 $north_bits $die_center_x

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------
# The TDISP port sits in the channel between the two west slices
set west_bits   [port_bits {tdisp_*}]
set west_pitch  [um [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 2]]
set west_tracks $pin_pitch_tracks
if {[llength $west_bits] * $west_tracks * $west_pitch > $channel - 1.0} {
  set west_tracks 2
}
place_edge_pins west M4 $west_bits $die_center_y $west_tracks

# ----------------------------------------------------------------------------
# Completeness
# ----------------------------------------------------------------------------
set placed [concat $south_bits $north_bits $west_bits]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0 && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] has no edge"
  }
}
puts "ports: [llength $south_bits] south, [llength $north_bits] north, [llength $west_bits] west"
