# ============================================================================
# kit_libraries.tcl : ASAP7 cell and SRAM Liberty of one corner
# ============================================================================

# Corner names follow the hand-off views: ss, tt, ff
proc read_kit_libraries {corner} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set lib_dir      $platform_dir/lib/NLDM
  set tag          [string toupper $corner]
  if {$tag ni {SS TT FF}} {
    error "unknown corner $corner, expected ss, tt or ff"
  }
  # The kit's Liberty warns of a timing group on an output (STA-1212)
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }

  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${stamp}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }

  # The SRAMs have a typical view only, read at every corner
  read_liberty $lib_dir/fakeram7_256x34.lib
  read_liberty $lib_dir/fakeram_256x64.lib
}

# A file that a measurement needs must exist before the tool reads it
proc require_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    error "missing $what: $path"
  }
  return $path
}
