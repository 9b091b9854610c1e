# ============================================================================
# mxq_slice.shift.sdc : scan shift mode constraints of the slice
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so its delays get twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds scan_en high, so every scan flop takes its chain input and
# every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

# Timing views are written with TIMING_VIEW set to 1, because a view would
# count this driver into every arc of the block.
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 11 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Budgets count from the mean clock arrival at the registers. The outputs'
# minimum is the functional one, because hold does not follow the period and
# the station on the far side is the same register in either mode.
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay  {*}$outside -max 4000 [get_ports scan_in]
set_input_delay  {*}$outside -min 0    [get_ports scan_in]
set_output_delay {*}$outside -max 4000 [get_ports scan_out]
set_output_delay {*}$outside -min -40  [get_ports scan_out]

# Down station
set down_inputs [get_ports {rst_n in_valid in_type in_data rd_adv}]
set_input_delay  {*}$outside -max 4000 $down_inputs
set_input_delay  {*}$outside -min 0    $down_inputs

# Up station
set up_outputs [get_ports {rd_free row_valid row_field row_scale col_valid col_field col_scale}]
set_output_delay {*}$outside -max 4000 $up_outputs
set_output_delay {*}$outside -min -40  $up_outputs
