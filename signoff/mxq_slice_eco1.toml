# ============================================================================
# mxq_slice_eco1.toml : sign-off of the slice after the round-up ECO
# ============================================================================
include = "signoff/mxq_slice.limits.toml"
design  = "designs/mxq_slice_eco1.json"

[files]
synth = "build/eco1/mxq_slice/synth/mxq_slice.v"
def   = "build/eco1/mxq_slice/finish/mxq_slice.def"
gds   = "build/eco1/mxq_slice/finish/mxq_slice.gds"

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------
[frozen]
start  = "build/mxq_slice/finish/mxq_slice.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 is a functional ECO on the routed slice of release 1.0, and all eight instances at the top keep their abstract"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco1/src/model/fakeregfile_128x64.v"]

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

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
# The patch's size is the cell count of the patched synthesis (synth_cells
# of files.synth) less the 20,670 cells of 1.0's synthesis (run r11). The
# ECO may remove at most that many start cells, and add at most twice as
# many: besides the patch's own logic it adds inverters where the new logic
# reads a released flop's inverted output, buffers on the released nets that
# gain loads (repair may not size the released cells), and buffers on long
# scan wires.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "eco_added_per_patch_cell"
value  = "cells_added / (synth_cells - 20670)"
max    = 2.0

[[goal]]
figure = "eco_removed_per_patch_cell"
value  = "cells_removed / (synth_cells - 20670)"
max    = 1.0
