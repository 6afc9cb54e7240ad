# ============================================================================
# check_tdisp_path.tcl : no path from tdisp inputs to response outputs
# ============================================================================
# A TDISP transition takes effect at the response check from a register, so no
# combinational path may run from a tdisp_ input to a dma*_rsp_ output.
# Usage: sta -exit scripts/check_tdisp_path.tcl, with CHECK_NETLIST set.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${stamp}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

read_verilog $::env(CHECK_NETLIST)
link_design hazel_atc

# Every path, constrained or not, from the TDISP inputs to the response outputs
set inputs  [get_ports tdisp_* -filter "direction == input"]
set outputs [get_ports {dma0_rsp_* dma1_rsp_*} -filter "direction == output"]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  puts "TDISP PATH FAIL: ports not found"
  exit 1
}

set paths [find_timing_paths -from $inputs -to $outputs -unconstrained -group_path_count 10]
if {[llength $paths] > 0} {
  report_checks -from $inputs -to $outputs -unconstrained -format end
  puts "TDISP PATH FAIL: [llength $paths] paths from tdisp_ inputs to response outputs"
  exit 1
}
puts "TDISP PATH PASS: no path from [llength $inputs] tdisp_ inputs to [llength $outputs] response outputs"
