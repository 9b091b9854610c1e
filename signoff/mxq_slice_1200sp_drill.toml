# ============================================================================
# mxq_slice_1200sp_drill.toml : slice sign-off, metal-only clone of 2.1
# ============================================================================
include = "signoff/mxq_slice_1200.limits.toml"
design  = "designs/mxq_slice_1200.json"

[files]
synth = "build/g1200sp/mxq_slice/synth/mxq_slice.v"
def   = "build/g1200sp/drill/finish/mxq_slice.def"
gds   = "build/g1200sp/drill/finish/mxq_slice.gds"

# ----------------------------------------------------------------------------
# Base layers of release 2.1
# ----------------------------------------------------------------------------
[frozen]
start  = "build/g1200sp/mxq_slice/finish/mxq_slice.def"
keep   = ["base_layers", "pins", "outline"]
reason = "the drill clones a configuration register into a spare flop by wiring alone: every cell, filler and pin of release 2.1's routed slice stays where it was, so that only metal and via masks would change"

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the clone joins its chain in the drill"

# ----------------------------------------------------------------------------
# Port budgets at 833 ps, as for release 2.1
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
