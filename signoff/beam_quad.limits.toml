# Beam-quad detector partition, placed four times in wheatear_mbg.
kind = "block"
kit = "ihp-sg13g2"

# Estimate 17,000 cells; the ceiling is twice that.
cells = 34000

[limits]
# 3% (36 mV) per rail for the assembly, shared equally with the top level.
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.41
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline at RTL freeze: cells and SRAMs at the starting utilization of 52%.
[[goal]]
figure = "die_area_um2"
max = 1530000
