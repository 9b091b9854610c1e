# ============================================================================
# rona_mxq.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/rona_mxq.limits.toml", "signoff/rona_mxq.bumps.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/rona_mxq/synth/rona_mxq.v"
def   = "build/rona_mxq/finish/rona_mxq.def"
gds   = "build/rona_mxq/finish/rona_mxq.gds"

# ----------------------------------------------------------------------------
# Hardened slice and its memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[[macro]]
name = "mxq_slice"
lef  = "build/mxq_slice/views/mxq_slice.lef"
gds  = "build/mxq_slice/finish/mxq_slice.gds"
lib  = { slow = "build/mxq_slice/views/mxq_slice_slow.lib", typical = "build/mxq_slice/views/mxq_slice_typical.lib", fast = "build/mxq_slice/views/mxq_slice_fast.lib" }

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
[[fault]]
patch = "tests/faults/bank_conflict.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/credit_bound.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slot_bound.patch"
fails = "bench"

[[fault]]
name    = "latency_skew"
patch   = "tests/faults/latency_skew.patch"
command = "bash tests/latency/run.sh"
says    = "LATENCY FAIL"

[[fault]]
name    = "bank_write_no_beat"
patch   = "tests/faults/bank_write_no_beat.patch"
command = "make check-monitors"
says    = "in a cycle without a data beat"

[[fault]]
name    = "write_clock_inverted"
patch   = "tests/faults/write_clock_inverted.patch"
command = "make check-monitors"
says    = "away from a rising edge of clk"

[[fault]]
name    = "model_case"
patch   = "tests/faults/model_case.patch"
command = "make test-model"
says    = "FAILED tests/test_model.py::test_case_file[element_e4m3.txt]"
