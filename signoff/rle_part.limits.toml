# Ornans-RLE column-run partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# twice the estimate of 15,000 cells, since synthesis settings alone move the count by half
cells = 30000

[limits]
# 3% per rail, shared between the top and the partitions
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# main clock, 115 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline fixed at RTL freeze: 969.60 x 1,406.16 um, at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1363413
