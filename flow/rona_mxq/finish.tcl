# ============================================================================
# finish.tcl : top fill, GDS, extraction and reports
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
# Database and layout
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written first. The GDS takes the slices' own layout.
flow_write_stage
write_verilog [file rootname $flow_out].v
flow_write_gds $block_gds

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------

flow_extract
flow_report_timing finish

foreach corner {slow typical fast} {
  set ::env(FLOW_CORNERS) $corner
  set ::env(FLOW_IN)      $flow_out
  set ::env(FLOW_OUT)     [file join $report_dir clock_$corner.rpt]
  exec [info nameofexecutable] -no_init -threads 4 -exit \
    [file join $flow_root flow rona_mxq clock_report.tcl] >@ stdout 2>@1
}
