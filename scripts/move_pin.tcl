# ============================================================================
# move_pin.tcl : placed slice copy with one pin on the north edge
# ============================================================================
# Run in openroad with MOVE_PIN_DB, MOVE_PIN_NAME and MOVE_PIN_OUT. The copy
# must fail the floorplan check.

read_db $::env(MOVE_PIN_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

set port ""
foreach bterm [$block getBTerms] {
  if {[string map {\\ ""} [$bterm getName]] eq $::env(MOVE_PIN_NAME)} {
    set port $bterm
  }
}
if {$port eq ""} {
  error "no port $::env(MOVE_PIN_NAME)"
}

# Same shape, turned upright, at the middle of the north edge
set pin    [lindex [$port getBPins] 0]
set box    [lindex [$pin getBoxes] 0]
set layer  [$box getTechLayer]
set length [$box getDX]
set width  [$box getDY]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$middle - $width / 2}] [expr {[$die yMax] - $length}] \
                              [expr {$middle + $width / 2}] [$die yMax]

write_db $::env(MOVE_PIN_OUT)
puts "$::env(MOVE_PIN_NAME) moved to the north edge in $::env(MOVE_PIN_OUT)"
