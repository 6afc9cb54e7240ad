# ============================================================================
# move_cell.tcl : placed top copy with one cell in the keep-out halo
# ============================================================================
# Run in openroad with MOVE_CELL_DB and MOVE_CELL_OUT. The copy must fail the
# floorplan check.

read_db $::env(MOVE_CELL_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# The first placed standard cell, taps aside
set cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && [$inst isPlaced]} {
    set cell $inst
    break
  }
}
if {$cell eq ""} {
  error "no placed standard cell"
}

# Into the halo's west strip, 1 um west of the keep-out and halfway up it
set keepout_west [expr {([$die xMin] + [$die xMax]) / 2 - 10 * $dbu}]
set keepout_mid  [expr {([$die yMin] + [$die yMax]) / 2 + 14 * $dbu}]
$cell setLocation [expr {$keepout_west - 1 * $dbu - [[$cell getMaster] getWidth]}] $keepout_mid

write_db $::env(MOVE_CELL_OUT)
puts "[$cell getName] moved into the keep-out halo in $::env(MOVE_CELL_OUT)"
