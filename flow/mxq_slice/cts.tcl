# ============================================================================
# cts.tcl : slice clock tree and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
flow_read_design

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

if {$spare_cells} {
  source [file join $flow_root flow spares.tcl]
  if {!$spare_tree_sinks} {
    spare_release_flops
  }
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable
set ::clock_tree_built 1
flow_read_constraints

if {$spare_cells} {
  spare_hang_flops
}

# Scan ports are timed as in placement, so that hold repair covers the
# shift paths from scan_in.
unset_case_analysis [get_ports {scan_en scan_in}]
set_input_delay {*}[flow_scan_in_clock] -max 400 [get_ports scan_in]
set_input_delay {*}[flow_scan_in_clock] -min 0   [get_ports scan_in]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup
flow_repair_hold_buffers $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
flow_report_timing cts
report_clock_skew >> [file join $report_dir cts_timing.rpt]

flow_write_stage
