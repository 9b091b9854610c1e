# ============================================================================
# rona_mxq.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/rona_mxq.limits.toml"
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
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
