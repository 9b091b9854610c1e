# rona_mxq_1200lp: the specification's limits for the top level of the 1,200 MHz grade at lower power
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# The cluster's tile buffer and write port keep their timing in ps at this grade.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_input_rate_pct"
min = 93.75

# Block outline of the 941 ps grade, kept by the faster grade (226.6 x 443.9 um)
[[goal]]
figure = "die_area_um2"
max = 100600

# Power of the block at TT with the workload run: eight slices at 40.0 mW and
# the top's own 29.15 mW of the grade with spares
[[goal]]
figure = "power_mw"
max = 349.2
