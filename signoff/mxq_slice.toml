# ============================================================================
# mxq_slice.toml : sign-off configuration of the slice partition
# ============================================================================
include = "signoff/mxq_slice.limits.toml"
design  = "designs/mxq_slice.json"

[files]
synth = "build/mxq_slice/synth/mxq_slice.v"
def   = "build/mxq_slice/finish/mxq_slice.def"
gds   = "build/mxq_slice/finish/mxq_slice.gds"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mxq_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mxq_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Port budgets, the same for all eight instances
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [-0.040, 0.350]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 11

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [-0.040, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 11
