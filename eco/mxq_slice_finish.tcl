# ============================================================================
# mxq_slice_finish.tcl : fill, GDS, extraction and views after the ECO
# ============================================================================

# The released finish stage runs on the ECO's database. FLOW_BUILD names the
# release's build folder, so the views and the chain report are its own.
source [file join [file dirname [info script]] .. flow mxq_slice finish.tcl]
