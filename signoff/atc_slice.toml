# ============================================================================
# atc_slice.toml : sign-off of the slice partition
# ============================================================================

include = "signoff/atc_slice.limits.toml"
design  = "designs/atc_slice.json"

# The slice's results folder; another may be named with -D results=FOLDER
[vars]
results = "build/flow/atc_slice/results"

[files]
synth = "build/syn/atc_slice/atc_slice.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/atc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/atc_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Spine budgets
# ----------------------------------------------------------------------------
# The spine's share of each one-cycle flight between a spine station and the
# slice, as input and output delay at the slice's ports. Each output's load
# is the top's wire and input pins on it.

# South station
[[timing.port]]
name      = ["lkp_*", "rsp_*", "inval_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [-0.045, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 30

# Configuration and errors, north station
[[timing.port]]
name      = ["cfg_*", "err_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [-0.045, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 25

# Walker arbiter, north station
[[timing.port]]
name      = ["miss_*", "fill_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [-0.045, 0.50]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 25

# Scan, wired to the top's ports
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [-0.045, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [-0.045, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# The top's shift budget of 4.0 ns plus the longest spine route
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [-0.045, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["rsp_status[3]", "rsp_status[4]", "rsp_status[5]"]
reason = "the highest response status code is 6, so the top three bits are always zero"

[[allow]]
what   = "constant_output"
names  = ["miss_entry[3]", "miss_entry[4]"]
reason = "with eight tracker entries the entry number needs only three of its five bits"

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
