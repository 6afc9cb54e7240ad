# ============================================================================
# cell_flavours.tcl : logic cells of one level by threshold flavour
# ============================================================================
# Logic cells are the standard cells with a function, tie cells included.
# Taps (CORE WELLTAP), decaps and fill (CORE SPACER) and macros or slices
# (BLOCK) are counted apart and left out of the share, since they are
# physical only and all take the primary flavour.

source [file join [file dirname [info script]] kit_libraries.tcl]

read_db [require_file $::env(TARGET_DB) "database"]
set block [ord::get_db_block]

set counts [dict create logic 0 SL 0 L 0 R 0 other 0 tap 0 decap 0 fill 0 block 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set type   [$master getType]
  if {[$master isBlock]} {
    dict incr counts block
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr counts tap
  } elseif {$type eq "CORE_SPACER" && [string match DECAP* $name]} {
    dict incr counts decap
  } elseif {$type eq "CORE_SPACER"} {
    dict incr counts fill
  } else {
    dict incr counts logic
    if {[regexp {_(SL|L|R)$} $name -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
}

# Raw figures for the report
set raw [open $::env(TARGET_RAW) w]
puts $raw "level [$block getName]"
puts $raw "database $::env(TARGET_DB)"
dict for {key value} $counts {
  puts $raw "$key $value"
}
puts $raw "end"
close $raw
