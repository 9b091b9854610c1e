# ============================================================================
# setup.tcl : top settings by stage
# ============================================================================

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join $flow_root flow common stage.tcl]
source [file join [file dirname [info script]] fences.tcl]

set design_name rona_mxq
# A speed grade (FLOW_GRADE, such as 1200) has functional constraints of its
# own and a settings file, flow/grade_GRADE.tcl, read after these settings.
set flow_grade  [flow_env FLOW_GRADE ""]
set sdc_name    [expr {$flow_grade eq "" ? "rona_mxq.func.sdc" : "rona_mxq_$flow_grade.func.sdc"}]
set sdc_file    [flow_env FLOW_SDC [file join $flow_root constraints $sdc_name]]

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

set block_master     mxq_slice
set block_view_dir   [flow_env FLOW_BLOCK_VIEWS [file join $flow_build mxq_slice views]]
set block_lefs       [list [file join $block_view_dir $block_master.lef]]
set block_gds        [list [file join $flow_build mxq_slice finish $block_master.gds]]
foreach corner {slow typical fast} {
  set block_libs($corner) [list [file join $block_view_dir ${block_master}_$corner.lib]]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Two columns of four slices, the west column mirrored, with the spine between
set block_columns  2
set block_rows     4
set spine_width    56.0
set channel_width  4.0
set core_margin    1.08
set block_halo_x   1.08
set block_halo_y   0.54

# Slice pins sit on M4 and M6 tracks only if every slice starts on this grid.
set block_grid_y   0.192

# Fences of the stations, input register and output registers. Repair
# buffers join no fence, so the strips between fences are left free.
set input_units    {u_in_port}
set output_units   {u_out_row u_out_col}
set station_units  {u_dn_station u_up_station}
set end_share      0.25
set station_share  0.30

# The station fences keep clear of the slices' pin edges, where the wires to
# the pins turn from the spine's vertical tracks.
set station_inset  3.0

# ----------------------------------------------------------------------------
# Pins, grid and routing
# ----------------------------------------------------------------------------

# No horizontal signal layer crosses a slice, so the south and north pins stay
# within the spine, on three layers, and the west pins sit in the channels.
set edge_pin_layers    {M3 M5 M7}
set side_pin_layers    {M4 M6}
set clock_pin_layer    M4
set supply_pin_layer   M9
set min_routing_layer  M2
set max_routing_layer  M7
set min_clock_layer    M4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 31 run through the slices; the top's own flops form 32 to 35.
set scan_chains        4
set scan_first_chain   32
set block_chains       4
set scan_port_register DFFHQNx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density_margin 0.10

# Extracted slews on the longest nets came out up to 16 % over the estimates.
set slew_margin 20

# Further options of the design repair, such as -max_wire_length
set repair_design_options {}

# Ports held at 0 by case analysis in functional mode whose nets the design
# repair and the ECO stage's limit checks see as free, since a net that the
# timer takes as constant carries no slew and its limits go unseen.
set limit_free_ports {}

proc flow_with_free_ports {script} {
  global limit_free_ports
  if {[llength $limit_free_ports]} {
    unset_case_analysis [get_ports $limit_free_ports]
  }
  set status [catch {uplevel 1 $script} result options]
  if {[llength $limit_free_ports]} {
    set_case_analysis 0 [get_ports $limit_free_ports]
  }
  return -options $options $result
}

# The ECO stage on the routed top takes every pin within this share of its
# slew or load limit as over it.
set eco_limit_margin 0.10

# With FLOW_BUDGET_REPAIR = 1 the ECO stage also grows the top's cells behind
# each slice output whose part outside the slice comes within
# budget_repair_margin (ps) of the slice's output budget.
set budget_repair        [flow_env FLOW_BUDGET_REPAIR 0]
set budget_output_max    350.0
set budget_repair_margin 10.0

# A grade may add spare cells after global placement (flow/spares.tcl).
set spare_cells 0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The tree's repair keeps a margin for the wires to come. After global
# routing the margin is just under zero, because any margin there has the
# router's repair pad some 1,700 ends that meet hold narrowly, for coupling
# that the extracted sign-off timing covers.
set hold_margin       15
set route_hold_margin -1

# The trunk's buffers, the first beside the clock pin
set trunk_buffer     BUFx12_ASAP7_75t_R
set trunk_pin_offset 1.5
set clock_max_skew   10

# Small leaf clusters keep each station's registers within a few ps, which
# brought stations and their slices' registers within 16 ps at every corner,
# against 31 with the builder's own clusters.
set clock_cluster_size     10
set clock_cluster_diameter 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The spine's vertical buses run on M5 and M7, which carry few cell pins, so
# they keep more of their tracks than the lower layers.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.10 M6 0.25 M7 0.10}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

if {$flow_grade ne ""} {
  source [file join $flow_root flow grade_$flow_grade.tcl]
}
