# ============================================================================
# route.tcl : top global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
flow_read_design

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

# The router writes the congestion report only when there is congestion.
file delete [file join $report_dir congestion.rpt]
global_route -congestion_report_file [file join $report_dir congestion.rpt]
estimate_parasitics -global_routing
repair_timing -setup
flow_repair_hold $route_hold_margin
join_fences
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
flow_report_timing global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Detailed routing starts only from a global route without overflow. From a
# congested one it ran for over twenty minutes and still left violations.
set overflow 0
if {[file exists [file join $report_dir congestion.rpt]]} {
  set stream [open [file join $report_dir congestion.rpt]]
  set overflow [regexp -all {violation type: \w+ congestion} [read $stream]]
  close $stream
}
if {$overflow > 0} {
  write_db [file rootname $flow_out]_global.odb
  error "global route leaves $overflow gcell edges over capacity (congestion.rpt)"
}

# Release 2.1 keeps the globally routed database for the stations' table by
# stage.
if {[info exists spare_cells] && $spare_cells} {
  write_db [file rootname $flow_out]_global.odb
}

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc [file join $report_dir route_drc.rpt] -verbose 0

flow_write_stage
