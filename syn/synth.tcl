# ============================================================================
# synth.tcl : Yosys synthesis of one Hazel-ATC level
# ============================================================================

yosys -import

set design   $::env(SYN_DESIGN)
set out_dir  $::env(SYN_OUT_DIR)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner of each threshold flavour; the first flavour gives flops and ties
set vt_list {}
set cell_libs {}
foreach vt $::env(SYN_VT) {
  lappend vt_list [string map {VT ""} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib]
}
set first_vt   [lindex $vt_list 0]
set flop_lib   [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $::env(SYN_VT) 0]_SS_nldm_2*.lib]
set macro_libs [list $lib_dir/fakeram7_256x34.lib $lib_dir/fakeram_256x64.lib]

set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}

# DFFHQx4 has no scan twin, so flops map to DFFHQN cells, which the flow swaps for SDFH.
# The other names are the platform's own barred cells and the cells that only wrappers place.
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*} {
  lappend dont_use_args -dont_use $pattern
}

read_liberty -lib -overwrite {*}$cell_libs {*}$macro_libs

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set slang_args [list --top $design --ignore-assertions --threads $::env(SYN_THREADS)]
foreach name $::env(SYN_BLACKBOXES) {
  lappend slang_args --blackboxed-module $name
}
foreach {name value} $::env(SYN_PARAMS) {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(SYN_FILES)
setattr -unset init

hierarchy -check -top $design

# A hardened block keeps no parameter on its instances
foreach name $::env(SYN_BLACKBOXES) {
  setparam -unset MISS_ENTRIES t:$name
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# ABC runs once, on the whole mapped logic, and adders stay in plain gates
synth -top $design -flatten -noabc
opt_clean -purge
tee -o $out_dir/check_generic.rpt check

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

clockgate -pos ICGx1_ASAP7_75t_$first_vt ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYN_GATE_MIN)

# Inserted gates get the scan enable, as the wrapped ones do, so that shift reaches their flops
set inserted [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_* w:scan_en %co:+\[SE\] %d]
foreach gate [split [string trim $inserted] "\n"] {
  connect -port [lindex [split $gate /] 1] SE scan_en
}

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# Each flop is named after the register bit that it holds
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_$first_vt"
puts $constr "set_load 3.9"
close $constr

setundef -zero
abc -D $::env(SYN_PERIOD_PS) -constr $constr_file {*}$lib_args {*}$dont_use_args
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_vt H -locell TIELOx1_ASAP7_75t_$first_vt L
insbuf -buf BUFx2_ASAP7_75t_$first_vt A Y
splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v

tee -o $out_dir/stat.rpt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]

# Cell count by threshold flavour, macros and blocks aside
set cells [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_*]] "\n"]]
set summary [open $out_dir/cells.rpt w]
puts $summary [format "%-24s %8d" "$design cells" $cells]
foreach vt $vt_list {
  set count [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_$vt]] "\n"]]
  puts $summary [format "%-24s %8d %6.1f%%" "${vt}VT cells" $count [expr {100.0 * $count / $cells}]]
}
foreach kind {DFF* ICG* BUF* TIE*} {
  set count [llength [split [string trim [tee -q -s result.string select -list t:${kind}_ASAP7_75t_*]] "\n"]]
  puts $summary [format "%-24s %8d" "[string trimright $kind *] cells" $count]
}
close $summary
log [exec cat $out_dir/cells.rpt]

tee -o $out_dir/check.rpt check -mapped -assert
