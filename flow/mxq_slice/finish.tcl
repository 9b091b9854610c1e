# ============================================================================
# finish.tcl : slice fill, extraction, reports and block views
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

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# Each corner's timing view is written in a fresh session of the same tool,
# because a session with several corners gives every view the slow
# clock-to-output.
foreach corner {slow fast} {
  set ::env(FLOW_CORNERS) $corner
  set ::env(FLOW_IN)      $flow_out
  set ::env(FLOW_OUT)     [file dirname $flow_out]
  set ::env(FLOW_LEVEL)   $design_name
  exec [info nameofexecutable] -no_init -threads 4 -exit \
    [file join $flow_root flow common block_views.tcl] \
    > [file join $report_dir views_$corner.log] 2>@1
}
