# ============================================================================
# rona_mxq_1200.func.sdc : functional mode constraints of the top,
#                          1,200 MHz grade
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

# ============================================================================
# Mode
# ============================================================================

# Functional mode never shifts, so scan_en is held low. The clock gates take
# scan_en as their test enable, so they are timed on their functional enables.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

# Timing views are written with TIMING_VIEW set to 1, because a view would
# count this driver into every arc of the block.
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# The cluster's tile buffer and write port keep their timing in ps at this
# grade, so the port budgets are those of the 941 ps grade.
#
# Budgets count from the mean clock arrival at the registers.
set outside [at_mean_arrival clk]

# West reset and chain inputs. Each chain input enters a register beside its
# pin, which takes it in either mode.
set west_inputs [get_ports {rst_n scan_in}]
set_input_delay  {*}$outside -max 425 $west_inputs
set_input_delay  {*}$outside -min 0   $west_inputs

# West scan outputs
set_output_delay {*}$outside -max 470 [get_ports scan_out]
set_output_delay {*}$outside -min 0   [get_ports scan_out]

# South input link
set south_inputs [get_ports {in_valid in_type in_data}]
set_input_delay  {*}$outside -max 425 $south_inputs
set_input_delay  {*}$outside -min 0   $south_inputs

set south_outputs [get_ports {in_credit in_link_up}]
set_output_delay {*}$outside -max 470 $south_outputs
set_output_delay {*}$outside -min 0   $south_outputs

# North output links
set north_inputs [get_ports {out_row_credit out_col_credit}]
set_input_delay  {*}$outside -max 425 $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs

set north_outputs [get_ports {out_row_valid out_row_data out_row_scale out_row_mask out_row_link_up
                              out_col_valid out_col_data out_col_scale out_col_mask out_col_link_up}]
set_output_delay {*}$outside -max 470 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs
