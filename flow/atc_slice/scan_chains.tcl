# ============================================================================
# scan_chains.tcl : atc_slice scan chains stitched by placement
# ============================================================================
# Sourced by the global placement stage once the flops have a location.
# Each scan_in[k] feeds chain k and scan_out[k] takes its last QN. Since the
# kit's scan flop has only QN, the shift data inverts at every flop.

set block       [ord::get_db_block]
set chain_count 4

# Bus bits are stored with escaped brackets.
proc port_term {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ ""} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  error "no port $name"
}

# Scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $chain_count} {
  error "only [llength $flops] scan flops to stitch"
}

# Chain order
# The flops are cut, south to north, into four bands of equal count. In
# each band a chain runs west along its lower half and back east along its
# upper half, in columns of 3 um that alternate direction, so that it starts
# and ends at the spine-facing edge where its ports are.
set column_width [expr {3 * [$block getDbUnitsPerMicron]}]
proc serpentine {flops columns_west} {
  global column_width
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    set along  [expr {$columns_west ? -$column : $column}]
    set across [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $along $across $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set flops     [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band   [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set middle [expr {[llength $band] / 2}]
  set lower  [lrange [lsort -integer -index 2 $band] 0 [expr {$middle - 1}]]
  set upper  [lrange [lsort -integer -index 2 $band] $middle end]
  set order  [concat [serpentine $lower 1] [serpentine $upper 0]]

  # Stitching
  set source_net [[port_term "scan_in\[$chain\]"] getNet]
  if {$source_net eq "NULL"} {
    set source_net [odb::dbNet_create $block "scan_in_$chain"]
    [port_term "scan_in\[$chain\]"] connect $source_net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $source_net
    set output [$inst findITerm QN]
    set source_net [$output getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $source_net
    }
  }

  # The RTL ties scan_out low. The tie cell is removed once it drives nothing.
  set port     [port_term "scan_out\[$chain\]"]
  set tie_net  [$port getNet]
  $port disconnect
  $port connect $source_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
    foreach driver [$tie_net getITerms] {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  puts "scan chain $chain: [llength $order] flops"
}
