# ============================================================================
# rona_mxq_eco1.toml : sign-off of the top with the ECO slice
# ============================================================================
include = ["signoff/rona_mxq.limits.toml", "signoff/rona_mxq.bumps.toml"]
design  = "designs/rona_mxq_eco1.json"
patience = 4

# The top's RTL is that of 1.0, so its synthesis is too.
[files]
synth = "build/rona_mxq/synth/rona_mxq.v"
def   = "build/eco1/rona_mxq/finish/rona_mxq.def"
gds   = "build/eco1/rona_mxq/finish/rona_mxq.gds"

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------
[frozen]
start  = "build/rona_mxq/eco/rona_mxq.def"
keep   = ["netlist", "placement", "clock_tree", "pins", "outline"]
reason = "release 1.1 changes the slice master alone; the top is 1.0's routed database with its fill, timed again with the new slice views. The start is 1.0's last routed database ahead of its fill, because the check stops on a start that equals the final layout byte for byte, as 1.1's top does (the ECO step compares both files and fails on any difference); fillers take no part in the check"

# ----------------------------------------------------------------------------
# Hardened slice and its memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco1/src/model/fakeregfile_128x64.v"]

[[macro]]
name   = "mxq_slice"
lef    = "build/eco1/mxq_slice/views/mxq_slice.lef"
gds    = "build/eco1/mxq_slice/finish/mxq_slice.gds"
lib    = { slow = "build/eco1/mxq_slice/views/mxq_slice_slow.lib", typical = "build/eco1/mxq_slice/views/mxq_slice_typical.lib", fast = "build/eco1/mxq_slice/views/mxq_slice_fast.lib" }
report = "build/signoff/mxq_slice_eco1/report.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rona_mxq.func.sdc"]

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
# Each fault is planted in the sources of 1.0, and the patched copy is made
# again from them, so it reaches the sources that this configuration reads.
[[fault]]
patch = "tests/faults/bank_conflict.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/credit_bound.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/slot_bound.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
name    = "latency_skew"
patch   = "tests/faults/latency_skew.patch"
command = "make eco1-latency"
says    = "LATENCY FAIL"

[[fault]]
name    = "bank_write_no_beat"
patch   = "tests/faults/bank_write_no_beat.patch"
command = "make check-monitors-eco1"
says    = "in a cycle without a data beat"

[[fault]]
name    = "write_clock_inverted"
patch   = "tests/faults/write_clock_inverted.patch"
command = "make check-monitors-eco1"
says    = "away from a rising edge of clk"

[[fault]]
name    = "model_case"
patch   = "tests/faults/model_case.patch"
command = "make eco1-test-model"
says    = "FAILED build/eco1/src/tests/test_model.py::test_case_file[element_e4m3.txt]"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
# The top's RTL and synthesis are those of 1.0, so the patch adds no cell to
# the top, and none of its cells may be added, removed or moved.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0
