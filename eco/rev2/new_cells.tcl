# ============================================================================
# new_cells.tcl : boxes of the cells that the revision 2 patch added
# ============================================================================
# Reads REV2_DB and the patch stage's change list REV2_CHANGES, and writes
# REV2_BOXES: one line a new cell, name and box in um.
read_db $::env(REV2_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set in    [open $::env(REV2_CHANGES)]
set out   [open $::env(REV2_BOXES) w]
set count 0
while {[gets $in line] >= 0} {
  if {[lindex $line 0] ne "add"} continue
  set name [lindex $line 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "new_cells: $name is not in the database"
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $name [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                                                   [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  incr count
}
close $in
close $out
puts "new_cells: $count boxes written"
