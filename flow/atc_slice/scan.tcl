# ============================================================================
# scan.tcl : atc_slice flops swapped for scan flops
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing in the netlist"
}

# Clock gates
# The wrapper ties every gate's test enable to scan_en, so that the gated
# registers take the shift clock.
foreach inst [get_cells -filter "ref_name =~ ICG*"] {
  set pin [[sta::sta_to_db_inst $inst] findITerm SE]
  if {[$pin getNet] ne $scan_enable} {
    error "clock gate [get_full_name $inst] has its SE off scan_en"
  }
}

# Flop swap
# Each DFFHQNxN becomes SDFHxN of the same flavour. Both drive QN with the
# inverse of the captured data (SDFH inverts the muxed D or SI), so with SE
# low the logic is unchanged. The kit's scan flop has no asynchronous reset
# and no Q output, so any other flop stops the stage. SI stays open until
# the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
        && ![string match ICG* $master]} {
      error "flop [$inst getName] ($master) has no scan twin"
    }
    continue
  }

  set name   [$inst getName]
  set scan   [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] ${name}_scan]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
      [$scan findITerm [[$pin getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan swap: $swapped flops replaced by SDFH"

save_stage 1_scan
