# ============================================================================
# hazel_atc_rev2.toml : sign-off of the top level's revision 2
# ============================================================================

include = "signoff/hazel_atc_rev2.limits.toml"
design  = "eco/rev2/design.json"

# The slice's hand-off views, one Liberty file a corner
[vars]
slice_views = "build/flow/atc_slice/results"
# The slice's sign-off run that the levels check reads: make signoff's own
# run by default, or another run of the slice on the same GDS (-D)
slice_report = "build/signoff/atc_slice/report.json"

[files]
synth = "build/rev2/syn/hazel_atc.v"
odb   = "build/flow/hazel_atc_rev2/results/6_final.odb"
gds   = "build/flow/hazel_atc_rev2/results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hazel_atc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hazel_atc.shift.sdc"]

# ----------------------------------------------------------------------------
# Slices and memories
# ----------------------------------------------------------------------------

[[macro]]
name = "atc_slice"
lef  = "$slice_views/atc_slice.lef"
gds  = "$slice_views/6_final.gds"
report = "$slice_report"
lib  = { slow = "$slice_views/atc_slice_ss.lib", typical = "$slice_views/atc_slice_tt.lib", fast = "$slice_views/atc_slice_ff.lib" }

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through a reset synchronizer in both clock domains"

[[crossing]]
scheme = "other"
from   = ["prdata[29]"]
to     = ["scan_out"]
modes  = ["func"]
reason = "scan chain 19 ends on prdata[29], an apb_clk register; scan_out[19] carries it to the tester in scan shift only, and nothing samples the port in the functional mode"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request_toggle", "u_apb_regs.acknowledge_toggle"]
reason = "the APB bridge's request and acknowledge toggles, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.hold_*", "u_apb_regs.response_*"]
reason = "command and response words stay unchanged until the far side has seen the toggle, and are captured only under the synchronized toggle"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["pprot", "pstrb[3]",
          "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]",
          "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]",
          "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]",
          "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the APB protection attribute is accepted and ignored, and no register has a writable field above bit 5"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL leaves scan_in unread and ties scan_out low"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "miss_tracker"
text   = ["default: begin"]
reason = "a tracker entry's state takes five of the eight codes of its three bits; reset and every arm of the case load one of the five, so no input sequence reaches the default arm, which only returns an unused code to IDLE"
