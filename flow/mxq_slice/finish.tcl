# ============================================================================
# finish.tcl : slice fill, GDS, extraction, reports and block views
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
# written first.
flow_write_stage
write_verilog [file rootname $flow_out].v
flow_write_gds {}

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------

flow_extract
flow_report_timing finish

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# Each corner's timing view is written in a fresh session, because a session
# with several corners gives every view the slow clock-to-output.
set view_dir [file join $flow_build $design_name views]
file mkdir $view_dir
file copy -force [file join $flow_build $design_name place scan_chains.rpt] \
  [file join $view_dir ${design_name}_scan_chains.rpt]
foreach corner {slow typical fast} {
  set ::env(FLOW_CORNERS) $corner
  set ::env(FLOW_IN)      $flow_out
  set ::env(FLOW_OUT)     $view_dir
  set ::env(FLOW_LEVEL)   $design_name
  exec [info nameofexecutable] -no_init -threads 4 -exit \
    [file join $flow_root flow common block_views.tcl] \
    > [file join $report_dir views_$corner.log] 2>@1
}
