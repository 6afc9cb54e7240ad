# ============================================================================
# check_slice_tracks.tcl : slice pins on the top's M4 tracks
# ============================================================================
# Sourced after the slices are placed. Every signal pin of every slice
# copy must be a single M4 shape whose centre line lies on an M4 track of
# the top and which stands on the copy's spine-facing edge. The offsets go
# to a report, and any miss stops the stage.

set check_block [ord::get_db_block]
set check_dbu   [$check_block getDbUnitsPerMicron]
set m4          [[ord::get_db_tech] findLayer M4]
lassign [[$check_block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_pitch

set die_mid_x [expr {([[$check_block getDieArea] xMin] + [[$check_block getDieArea] xMax]) / 2}]
set report    [open $report_dir/slice_pin_tracks.rpt w]
puts $report [format "%-10s %-6s %-22s %10s %10s %8s" instance orient pin x_um y_um off_nm]

set pins_checked 0
set misses       [list]
foreach inst [$check_block getInsts] {
  if {[[$inst getMaster] getName] ne "atc_slice"} {
    continue
  }
  set box      [$inst getBBox]
  set west_end [expr {[$box xMax] < $die_mid_x}]
  set spine_x  [expr {$west_end ? [$box xMax] : [$box xMin]}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        incr shapes
        if {[[$shape getTechLayer] getName] ne "M4"} {
          lappend misses "[$inst getName]/[$mterm getName] has a shape on [[$shape getTechLayer] getName]"
        }
      }
    }
    if {$shapes != 1} {
      lappend misses "[$inst getName]/[$mterm getName] has $shapes shapes"
    }
    set pin_box [$iterm getBBox]
    set center  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set offset  [expr {($center - $track_origin) % $track_pitch}]
    if {$offset > $track_pitch / 2} {
      set offset [expr {$offset - $track_pitch}]
    }
    set nm [expr {$offset * 1000 / $check_dbu}]
    puts $report [format "%-10s %-6s %-22s %10.3f %10.3f %8d" [$inst getName] [$inst getOrient] \
      [$mterm getName] [expr {double([$pin_box xMin]) / $check_dbu}] [expr {double($center) / $check_dbu}] $nm]
    if {$offset != 0} {
      lappend misses "[$inst getName]/[$mterm getName] is $nm nm off its M4 track"
    }
    if {[$pin_box xMin] > $spine_x || [$pin_box xMax] < $spine_x} {
      lappend misses "[$inst getName]/[$mterm getName] is not on the spine-facing edge"
    }
    incr pins_checked
  }
}
close $report

puts "slice pin tracks: $pins_checked pins checked, [llength $misses] off track or off edge"
if {[llength $misses] > 0} {
  foreach miss [lrange $misses 0 19] {
    puts "  $miss"
  }
  error "slice pins off the top's M4 tracks"
}
