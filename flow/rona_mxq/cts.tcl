# ============================================================================
# cts.tcl : top clock trunk, tree and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
flow_read_design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The trunk runs from the clock pin on the west edge along the middle channel
# to the spine's centre, where the tree starts. The layout is symmetric about
# the spine, so its centre is the die's.
set pin_box [[$block findBTerm clk] getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set trunk_x [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]

set root [insert_buffer -buffer_cell $trunk_buffer -net clk -buffer_name clock_trunk_root \
            -net_name clock_trunk -location [list $trunk_pin_offset $trunk_y]]
set trunk_net [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]
set centre [insert_buffer -buffer_cell $trunk_buffer -net $trunk_net -buffer_name clock_trunk_centre \
              -net_name clock_trunk -location [list $trunk_x $trunk_y]]
set spine_net [get_nets -of_objects [get_pins -of_objects $centre -filter "direction == output"]]
set_dont_touch [list $root $centre]
puts [format "clock trunk from %.2f %.2f to %.2f %.2f" $trunk_pin_offset $trunk_y $trunk_x $trunk_y]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The slices' clock pins are sinks with the insertion delay of their timing
# views, balanced against the stations and port registers in the spine.
if {$spare_cells} {
  source [file join $flow_root flow spares.tcl]
  if {!$spare_tree_sinks} {
    spare_release_flops
  }
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -clk_nets [get_full_name $spine_net] -max_skew $clock_max_skew
set ::clock_tree_built 1
flow_read_constraints

if {$spare_cells} {
  spare_hang_flops
}

# A grade may move clocks of the tree once it is built (flow_after_tree).
if {[llength [info procs flow_after_tree]]} {
  flow_after_tree
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# The repeaters that setup repair puts on the long spine buses are spaced
# for the estimate, which the extracted slews exceeded by up to 8 %.
flow_with_free_ports {repair_design -slew_margin $slew_margin {*}$repair_design_options}

# Every input port misses hold by the tree's early and late spread, about
# 50 ps at the fast corner.
flow_repair_hold $hold_margin
join_fences
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
flow_report_timing cts
report_clock_skew >> [file join $report_dir cts_timing.rpt]

flow_write_stage

# Latency by level at each corner, each in a session of its own
foreach corner {slow typical fast} {
  set ::env(FLOW_CORNERS) $corner
  set ::env(FLOW_IN)      $flow_out
  set ::env(FLOW_OUT)     [file join $report_dir clock_$corner.rpt]
  exec [info nameofexecutable] -no_init -threads 4 -exit \
    [file join $flow_root flow rona_mxq clock_report.tcl] >@ stdout 2>@1
}
