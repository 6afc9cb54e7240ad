# ============================================================================
# wire_in_keepout.tcl : bad copies for the routed floorplan check
# ============================================================================
# Writes two copies of a routed top database that the floorplan check must
# fail: one with an M3 wire across the monitor's keep-out, one with an M8
# signal wire. Inputs WIRE_DB, WIRE_OUT_KEEPOUT and WIRE_OUT_LAYER.
read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc add_wire {name layer_name x0 y0 x1 y1} {
  set net  [odb::dbNet_create $::block $name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$::tech findLayer $layer_name] ROUTED
  $encoder addPoint [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}]
  $encoder addPoint [expr {round($x1 * $::dbu)}] [expr {round($y0 * $::dbu)}]
  $encoder end
  return $net
}

# Across the keep-out's centre, on M3
set die [$block getDieArea]
set mid_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set mid_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set net [add_wire selftest_keepout M3 [expr {$mid_x - 30}] [expr {$mid_y + 12}] [expr {$mid_x + 30}] [expr {$mid_y + 12}]]
write_db $::env(WIRE_OUT_KEEPOUT)
odb::dbNet_destroy $net

# A signal wire on M8, above the signal layers
add_wire selftest_layer M8 [expr {$mid_x - 60}] [expr {$mid_y - 60}] [expr {$mid_x - 20}] [expr {$mid_y - 60}]
write_db $::env(WIRE_OUT_LAYER)
