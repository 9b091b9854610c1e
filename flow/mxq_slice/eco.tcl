# ============================================================================
# eco.tcl : slice timing ECO on the finished database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
flow_read_design

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

remove_fillers
flow_extract
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc [file join $report_dir eco_drc.rpt] -verbose 0
filler_placement $fill_masters

flow_extract
flow_report_timing eco

flow_write_stage
