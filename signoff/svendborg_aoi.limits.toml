kind = "block"
kit = "ihp-sg13g2"

# top level's own cells, partition excluded
cells = 42000

[limits]
# 3% per rail in all, 1% of it in aoi_tracker
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"

[decks]
density = true

# clocks

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_prof"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_out"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

# scan shift at 50 MHz from the clk_core pad
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# profile port, against clk_prof at its pin

[[timing.port]]
name = "prof_*"
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

# output port, against clk_out at its pin, into 10 pF

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [-1.0, 7.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "clk_out"
modes = ["func"]
load_ff = 10000

# tracker cycles for a 512-run line

[[goal]]
figure = "bench_line_cycles"
max = 1024

# outline at RTL freeze: the L-shaped core at 52% utilization (side 1,995.8 um)
# with the pad ring, bond pads and seal ring around it, a die of 2,716 um
[[goal]]
figure = "die_area_um2"
max = 7.45e6
