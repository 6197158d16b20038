# Wheatear-MBG assembly: the head logic and four beam_quad partitions.
kind = "block"
kit = "ihp-sg13g2"

# Head logic estimate 55,000 cells, corrected from 16,000 after the first synthesis: the packet
# contexts' pair weights, two combining lanes and the receiver's snapshot buffers are storage that
# the function needs. The ceiling is twice the estimate.
cells = 110000

[limits]
# 3% (36 mV) per rail for the assembly, shared equally with the partition.
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.41
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "elem_*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[goal]]
figure = "bench_quad_sample_cycles"
max = 8.0

[[goal]]
figure = "bench_lane_mac_cycles"
max = 1.0

[[goal]]
figure = "bench_bin_read_cycles"
max = 6

[[goal]]
figure = "bench_packets_combined"
min = 30
