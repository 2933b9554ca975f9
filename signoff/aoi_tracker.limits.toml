kind = "block"
kit = "ihp-sg13g2"

# partition's own cells: twice its corrected size in the plan
# (19,852 at synthesis with the read-ahead)
cells = 40000

[limits]
# 3% per rail in all, 2% of it in the chip top
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"

# clocks

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# scan shift at 50 MHz from the clk_core pad
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]
