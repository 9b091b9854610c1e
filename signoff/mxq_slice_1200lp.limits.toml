# mxq_slice_1200lp: the specification's limits for the slice partition of the 1,200 MHz grade at lower power
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0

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

# Slice outline of the 941 ps grade, kept by the faster grade (81.2 x 105.8 um)
[[goal]]
figure = "die_area_um2"
max = 8600

# Power at TT with the workload run, 4% below the grade's 41.7 mW with spares
[[goal]]
figure = "power_mw"
max = 40.0
