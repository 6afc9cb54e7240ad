# ============================================================================
# pins.tcl : atc_slice pin order on the spine-facing edge
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
# One order serves all four placements. It runs from the slice's inner end
# (south in the master, north-west, slice) outward, and each bus from bit 0.
# Mirroring keeps the lookup pins of every slice nearest the die's centre
# line and its walker pins nearest its own die edge.
set pin_groups {
  lookup      {lkp_valid lkp_port lkp_tag* lkp_iface* lkp_vpn* lkp_epoch*
               lkp_trusted lkp_write lkp_locked lkp_credit
               rsp_credit* rsp_valid rsp_port rsp_tag* rsp_ppn* rsp_iface*
               rsp_epoch* rsp_status*}
  clock       {clk rst_n}
  invalidate  {inval_valid inval_iface* inval_epoch* inval_done_valid
               inval_done_iface* cfg_inject* err_corrected err_uncorrectable
               err_parity err_idle_fill}
  scan        {scan_en scan_in* scan_out*}
  walker      {miss_valid miss_entry* miss_iface* miss_vpn* miss_trusted
               miss_write miss_credit fill_valid fill_entry* fill_ppn*
               fill_perm* fill_fault}
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}

set ordered {}
foreach {group patterns} $pin_groups {
  set members {}
  foreach pattern $patterns {
    set ports [lsort -dictionary [lsearch -all -inline -glob $signal_ports $pattern]]
    if {[llength $ports] == 0} {
      error "pin group $group: no port matches $pattern"
    }
    lappend members {*}$ports
  }
  lappend ordered $members
}

set placed [concat {*}$ordered]
foreach port $signal_ports {
  if {$port ni $placed} {
    error "port $port is in no pin group"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  error "a port is in more than one pin group"
}

# ----------------------------------------------------------------------------
# Pin spacing
# ----------------------------------------------------------------------------
# The pins spread over the east edge on M4 tracks (12 nm + n 48 nm), with a
# gap of 16 tracks between groups and 2 um clear of each corner. The pitch
# is capped at 8 tracks (0.384 um).
set track_pitch  0.048
set track_offset 0.012
set group_gap    16
set corner_clear 2.0
set die_right    [expr {double([$die xMax]) / $dbu}]
set die_top      [expr {double([$die yMax]) / $dbu}]
set first_track  [expr {int(ceil(($corner_clear - $track_offset) / $track_pitch))}]
set last_track   [expr {int(floor(($die_top - $corner_clear - $track_offset) / $track_pitch))}]
set free_tracks  [expr {$last_track - $first_track - $group_gap * ([llength $ordered] - 1)}]
set pin_pitch    [expr {min(8, $free_tracks / ([llength $placed] - 1))}]
if {$pin_pitch < 2} {
  error "[llength $placed] pins do not fit on the east edge at two tracks apart"
}

# Placement
# A pin is a 0.24 um stub of minimum width into the die, above M4's minimum
# area of 0.002 um2. The placer reports every stub's centre as a shift from
# the edge, which is expected, so that message is muted.
suppress_message PPL 70

set track $first_track
foreach members $ordered {
  foreach port $members {
    place_pin -pin_name $port -layer M4 -force_to_die_boundary \
      -location [list $die_right [expr {$track_offset + $track * $track_pitch}]] \
      -pin_size {0.24 0.024}
    incr track $pin_pitch
  }
  incr track [expr {$group_gap - $pin_pitch}]
}
puts "pins: [llength $placed] on the east edge, M4, every $pin_pitch tracks"

save_stage 3_pins
