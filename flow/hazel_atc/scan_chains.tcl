# ============================================================================
# scan_chains.tcl : hazel_atc scan chains stitched by placement
# ============================================================================
# Sourced by the global placement stage once the flops have a location.
# Chains 0 to 15 run through the slices: scan_in[4 n + k] already reaches
# u_slice<n>/scan_in[k], and u_slice<n>/scan_out[k] now drives
# scan_out[4 n + k]. Chains 16 to 19 take the top's own scan flops: those on
# core_clk in chains 16 to 18, those on apb_clk in chain 19, so that no
# chain changes clock and none needs a lockup latch.

set block        [ord::get_db_block]
set slice_chains 4

proc port_term {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ ""} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  error "no port $name"
}
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# The net that a chain starts from: the scan_in port's buffer output, or the
# port's own net where buffer_ports left it alone.
proc chain_source {index} {
  set port [port_term "scan_in\[$index\]"]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_in_$index"]
    $port connect $net
  }
  foreach load [$net getITerms] {
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      return [[[$load getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# The chain's last net now drives the scan_out port, through the port's
# buffer where it has one. The RTL's tie cell is removed once it drives
# nothing.
proc chain_sink {index source_net} {
  set port    [port_term "scan_out\[$index\]"]
  set net     [$port getNet]
  set driver  [driver_of $net]
  set tie_net ""
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input   [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $source_net
  } else {
    set tie_net $net
    $port disconnect
    $port connect $source_net
  }
  if {$tie_net ne "" && $tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0
      && [llength [$tie_net getITerms]] <= 1} {
    foreach tie [$tie_net getITerms] {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}

# ----------------------------------------------------------------------------
# Slice chains
# ----------------------------------------------------------------------------
for {set slice 0} {$slice < 4} {incr slice} {
  set inst [$block findInst u_slice$slice]
  if {$inst eq "NULL"} {
    error "no instance u_slice$slice"
  }
  for {set k 0} {$k < $slice_chains} {incr k} {
    set index  [expr {$slice * $slice_chains + $k}]
    set output [$inst findITerm "scan_out\[$k\]"]
    if {$output eq "NULL"} {
      error "u_slice$slice has no pin scan_out\[$k\]"
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "u_slice${slice}_scan_out_$k"]
      $output connect $net
    }
    chain_sink $index $net
  }
}

# ----------------------------------------------------------------------------
# Top flops by clock
# ----------------------------------------------------------------------------
# A flop's clock is traced back through clock gates and buffers to the port.
proc clock_port_of {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [string map {\\ ""} [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set core_flops {}
set apb_flops  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box  [$inst getBBox]
  set item [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch -- [clock_port_of [$inst findITerm CLK]] {
    clk     { lappend core_flops $item }
    pclk    { lappend apb_flops $item }
    default { error "scan flop [$inst getName] has no clock traced to clk or pclk" }
  }
}
if {[llength $core_flops] < 3 || [llength $apb_flops] < 1} {
  error "too few scan flops: [llength $core_flops] on clk, [llength $apb_flops] on pclk"
}

# ----------------------------------------------------------------------------
# Top chains
# ----------------------------------------------------------------------------
# The spine runs north to south, so the core flops are cut into three bands
# south to north; within a band the chain runs in 3 um columns of
# alternating direction, west to east.
set column_width [expr {3 * [$block getDbUnitsPerMicron]}]
proc serpentine {flops} {
  global column_width
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    set across [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $across $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}
proc stitch {index order} {
  set source_net [chain_source $index]
  foreach inst $order {
    [$inst findITerm SI] connect $source_net
    set output [$inst findITerm QN]
    set source_net [$output getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
      $output connect $source_net
    }
  }
  chain_sink $index $source_net
  puts "scan chain $index: [llength $order] flops"
}

set core_flops [lsort -integer -index 2 $core_flops]
set per_chain  [expr {int(ceil([llength $core_flops] / 3.0))}]
for {set band 0} {$band < 3} {incr band} {
  set flops [lrange $core_flops [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]]
  stitch [expr {16 + $band}] [serpentine $flops]
}
stitch 19 [serpentine $apb_flops]
