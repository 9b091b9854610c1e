# ============================================================================
# finish.tcl : top fill, extraction and reports
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
flow_read_design

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_masters
check_placement -verbose

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------

flow_extract
flow_report_timing finish

flow_write_stage
write_verilog [file rootname $flow_out].v
