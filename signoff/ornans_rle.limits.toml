# Ornans-RLE top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# twice the estimate of 13,000 cells, since synthesis settings alone move the count by half
cells = 26000

[limits]
# 3% per rail, shared between the top and the partitions
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# main clock, 115 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

# record side, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "rec_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

# scan shift, 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# north fail stream
[[timing.port]]
name = "fail_*"
modes = ["func"]
input_ns = [0.0, 3.5]

# pass-through bus, west in and east out
[[timing.port]]
name = "exp_in*"
modes = ["func"]
input_ns = [0.0, 4.35]

[[timing.port]]
name = "exp_out*"
modes = ["func"]
output_ns = [0.0, 4.35]

# south link on rec_clk
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_2"
load_ff = 20

# 128 fail bits per cycle, from the workload's FIGURE fail_bits_per_cycle line
[[goal]]
figure = "bench_fail_bits_per_cycle"
min = 128

# outline fixed at RTL freeze: 4,008.00 x 1,867.32 um, from the partitions at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 7484219
