# ============================================================================
# mxq_slice_1200lp.toml : slice sign-off, 1,200 MHz grade at lower power
# ============================================================================
include = "signoff/mxq_slice_1200lp.limits.toml"
design  = "designs/mxq_slice_1200.json"

[files]
synth = "build/g1200lp/mxq_slice/synth/mxq_slice.v"
def   = "build/g1200lp/mxq_slice/finish/mxq_slice.def"
gds   = "build/g1200lp/mxq_slice/finish/mxq_slice.gds"

# ----------------------------------------------------------------------------
# Outline and pins of the 941 ps grade
# ----------------------------------------------------------------------------
[frozen]
start  = "build/mxq_slice/finish/mxq_slice.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a new layout in the slot of release 1.0: the slice keeps 1.0's outline and pins, so that all eight instances at the top keep their places and the top keeps its floorplan"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/g1200/src/model/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mxq_slice_1200.func.sdc"]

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
# Port budgets at 833 ps, the same for all eight instances (derived in the
# grade's functional constraints)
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
