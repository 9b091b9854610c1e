# ============================================================================
# mxq_slice_1200.func.sdc : functional mode constraints of the slice,
#                           1,200 MHz grade
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 833 [get_ports clk]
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

# Functional mode never shifts, so scan_en is held low. The clock gates take
# scan_en as their test enable, so they are timed on their functional enables.
set_case_analysis 0 [get_ports scan_en]

# With scan_en low every scan flop captures its functional input, so nothing
# that enters on the chain inputs is captured in this mode.
set_case_analysis 0 [get_ports scan_in]

# ============================================================================
# Drivers and loads
# ============================================================================

# Timing views are written with TIMING_VIEW set to 1, because a view would
# count this driver into every arc of the block.
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# An output drives about 60 um of wire (10.4 fF) and one register pin.
set_load 11 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Every slice port meets a station register in the spine. The hop is at most
# about 60 um of wire, and the station clock may differ from the slice clock
# by up to 30 ps either way. All eight instances take the same budgets. The
# station's side of a hop is the same in ps at both grades, so the budgets
# of the 941 ps grade stand: the station side needs about 170 ps in and
# 82 ps out, and the budgets give it more than twice that. At 833 ps the
# slice side keeps 833 - 28 - 400 = 405 ps for an input and
# 833 - 28 - 350 = 455 ps for an output, against the under 150 ps that the
# registers at its pins need.
#
#   input delay, max    station clock to output, slow, derated    128 ps
#                       60 um of wire, slow, derated               12 ps
#                       station clock late                         30 ps
#                       need 170 ps, budget                       400 ps
#
#   input delay, min    station clock to output, fast, derated     56 ps
#                       station clock early                       -30 ps
#                       need 26 ps, budget                          0 ps
#
# The minimum input delay is 0 rather than 20 ps because shift mode times
# the same inputs from 0, and the flow repairs hold in functional mode.
#
#   output delay, max   60 um of wire, slow, derated               12 ps
#                       station setup, slow, derated               40 ps
#                       station clock early                        30 ps
#                       need 82 ps, budget                        350 ps
#
#   output delay, min   station hold, slow                         -7 ps
#                       station clock late                        -30 ps
#                       need -37 ps, budget                       -40 ps

# Budgets count from the mean clock arrival at the registers.
set outside [at_mean_arrival clk]

# Down station
set down_inputs [get_ports {rst_n in_valid in_type in_data rd_adv}]
set_input_delay  {*}$outside -max 400 $down_inputs
set_input_delay  {*}$outside -min 0   $down_inputs

# Up station
set up_outputs [get_ports {rd_free row_valid row_field row_scale col_valid col_field col_scale}]
set_output_delay {*}$outside -max 350 $up_outputs
set_output_delay {*}$outside -min -40 $up_outputs

# Scan outputs
set_output_delay {*}$outside -max 350 [get_ports scan_out]
set_output_delay {*}$outside -min -40 [get_ports scan_out]
