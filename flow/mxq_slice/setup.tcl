# ============================================================================
# setup.tcl : slice settings by stage
# ============================================================================

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join $flow_root flow common stage.tcl]

set design_name mxq_slice
# A speed grade (FLOW_GRADE, such as 1200) has functional constraints of its
# own and a settings file, flow/grade_GRADE.tcl, read after these settings.
set flow_grade  [flow_env FLOW_GRADE ""]
set sdc_name    [expr {$flow_grade eq "" ? "mxq_slice.func.sdc" : "mxq_slice_$flow_grade.func.sdc"}]
set sdc_file    [flow_env FLOW_SDC [file join $flow_root constraints $sdc_name]]
set block_lefs  {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilization counts cells with their scan twins, taps and SRAMs over the core.
set core_utilization 0.56
set core_aspect      1.30
set core_margin      1.08

# Two stacks of two banks on the east side, pin edges facing across a channel.
set sram_channel     20.0
set macro_halo       2.0
set macro_grid_y     2.16

# The SRAM pins are reached by M3 vias. Each stack sits so that the nearest M3
# track lies just outside its pin edge, which keeps those vias clear of the
# supply bars behind the pins.
set pin_track_offset 0.009
set pin_track_pitch  0.036

# M3 and M5 tracks repeat together every 0.144 um. At this phase no M5 track
# ends over the east stack's supply bars, where the router's pin vias shorted
# to them at the phase one M3 track further west.
set stack_track_pitch  0.144
set stack_track_offset 0.046

# ----------------------------------------------------------------------------
# Pins, grid and routing
# ----------------------------------------------------------------------------

set pin_edge          left
set pin_layer         M4
set supply_pin_layer  M6
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer   M4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains      4
set scan_first_chain 0

# The flow times scan_in in functional mode so that the shift paths get hold
# repair. Its delays count from the clock edge, or, with scan_in_at_mean,
# from the mean clock arrival at the registers, as the constraints' budgets
# do (the edge lies a whole tree's insertion before the first scan flops'
# clock, which hold repair then fills with buffers).
set scan_in_at_mean 0

proc flow_scan_in_clock {} {
  global scan_in_at_mean
  if {$scan_in_at_mean} {
    return $::outside
  }
  return [list -clock clk]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density_margin 0.08

# A grade may add spare cells after global placement (flow/spares.tcl).
set spare_cells 0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set hold_margin 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

if {$flow_grade ne ""} {
  source [file join $flow_root flow grade_$flow_grade.tcl]
}
