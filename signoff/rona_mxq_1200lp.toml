# ============================================================================
# rona_mxq_1200lp.toml : top sign-off, 1,200 MHz grade at lower power
# ============================================================================
include = ["signoff/rona_mxq_1200lp.limits.toml", "signoff/rona_mxq.bumps.toml"]
design  = "designs/rona_mxq_1200.json"
patience = 4

[files]
synth = "build/g1200lp/rona_mxq/synth/rona_mxq.v"
def   = "build/g1200lp/rona_mxq/finish/rona_mxq.def"
gds   = "build/g1200lp/rona_mxq/finish/rona_mxq.gds"

# ----------------------------------------------------------------------------
# Outline and pins of the 941 ps grade
# ----------------------------------------------------------------------------
[frozen]
start  = "build/rona_mxq/finish/rona_mxq.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a new layout in the cluster's slot of release 1.0, so the block keeps 1.0's outline and pins, and the chip's and the top's floorplans hold"

# ----------------------------------------------------------------------------
# Hardened slice and its memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/g1200/src/model/fakeregfile_128x64.v"]

[[macro]]
name   = "mxq_slice"
lef    = "build/g1200lp/mxq_slice/views/mxq_slice.lef"
gds    = "build/g1200lp/mxq_slice/finish/mxq_slice.gds"
lib    = { slow = "build/g1200lp/mxq_slice/views/mxq_slice_slow.lib", typical = "build/g1200lp/mxq_slice/views/mxq_slice_typical.lib", fast = "build/g1200lp/mxq_slice/views/mxq_slice_fast.lib" }
report = "build/signoff/mxq_slice_1200lp/report.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rona_mxq_1200.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rona_mxq.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the top adds a register at each end of every chain, so the slices' chain inputs come from those registers and, with scan_en low, are read by no functional path"

# ----------------------------------------------------------------------------
# Planted faults of the project's own checks
# ----------------------------------------------------------------------------
# Each fault is planted in the sources of 1.0, and the grade's copy is made
# again from them through 1.1's, so it reaches the sources that this
# configuration reads.
[[fault]]
patch = "tests/faults/bank_conflict.patch"
build = "make g1200-src"
fails = "bench"

[[fault]]
patch = "tests/faults/credit_bound.patch"
build = "make g1200-src"
fails = "bench"

[[fault]]
patch = "tests/faults/slot_bound.patch"
build = "make g1200-src"
fails = "bench"

[[fault]]
name    = "latency_skew"
patch   = "tests/faults/latency_skew.patch"
command = "make g1200-latency"
says    = "LATENCY FAIL"

[[fault]]
name    = "bank_write_no_beat"
patch   = "tests/faults/bank_write_no_beat.patch"
command = "make check-monitors-g1200"
says    = "in a cycle without a data beat"

[[fault]]
name    = "write_clock_inverted"
patch   = "tests/faults/write_clock_inverted.patch"
command = "make check-monitors-g1200"
says    = "away from a rising edge of clk"

[[fault]]
name    = "model_case"
patch   = "tests/faults/model_case.patch"
command = "make g1200-test-model"
says    = "FAILED build/g1200/src/tests/test_model.py::test_case_file[element_e4m3.txt]"
