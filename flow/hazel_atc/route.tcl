# ============================================================================
# route.tcl : hazel_atc detailed routing
# ============================================================================
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decaps and fillers go in ahead of the router, which then keeps its wires
# clear of them. Decaps first, then fillers, of every flavour, since each
# flavour's rows take only their own.
set fill_cells {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach vt $vt_tags {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# Signals stay on M2 to M7, on the global route's guides, as setup.tcl sets
# the routing layers.
detailed_route \
  -output_drc           $report_dir/5_route.drc.rpt \
  -output_maze          $report_dir/5_route.maze.log \
  -droute_end_iter      64 \
  -drc_report_iter_step 8 \
  -verbose              1

check_antennas -report_file $report_dir/5_route.antenna.rpt
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "nets without a wire: $unrouted"
if {$unrouted > 0} {
  error "$unrouted nets are left without a wire"
}
save_stage 5_route
