# Ornans-RLE partition, tested at its own ports by its own bench
include = "signoff/rle_part.limits.toml"
name = "rle_part$grade_suffix"
design = "designs/rle_part$grade_suffix.json"

# Speed grade: 125 MHz by default. The 115 MHz grade is signed off on the same
# layouts with -D grade_suffix=_115 -D main_period_ns=8.695.
[vars]
grade_suffix = ""
main_period_ns = "8.000"

# Layout from the flow (make final-rle_part): the synthesized netlist it started from, and its
# final DEF and GDS
[files]
synth = "build/flow/rle_part/results/ihp-sg13g2/rle_part/base/1_2_yosys.v"
def = "build/flow/rle_part/results/ihp-sg13g2/rle_part/base/6_final.def"
gds = "build/flow/rle_part/results/ihp-sg13g2/rle_part/base/6_final.gds"

# Power on the bench's workload over the whole run, at 8.000 ns
[[goal]]
figure = "power_mw"
max = 23.9

# Energy per cycle of the main clock, the same at both grades: 22.0 mW at 8.695 ns
[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 191.29

# Scan is stitched by the flow after placement. In functional mode scan_en stays at 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, and scan_en is 0 in functional mode"

# banks
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# run records
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Modes
# constraints/rle_part.sdc takes the mode from SIGNOFF_MODE: functional first, then scan shift at 25 MHz.
[[mode]]
name = "func"
sdc = ["constraints/rle_part.sdc"]
vars = { MAIN_PERIOD_NS = "$main_period_ns" }

[[mode]]
name = "shift"
sdc = ["constraints/rle_part.sdc"]
vars = { MAIN_PERIOD_NS = "$main_period_ns" }

# Port budgets
# Each interface has its own budget from flat timing, as the specification's port budget table gives
# it. Sign-off binds the first entry that matches a port, so these stand before '*', which keeps
# the first budget (60% of the period outside in functional mode, a quarter in shift mode) as the
# loosest any port may have.

# north feed and configuration: the feed station stands just north of the pins, and the partition
# registers them at once
[[timing.port]]
name = ["feed_*", "cfg_*"]
modes = ["func"]
input_pct = [0, 75]

[[timing.port]]
name = ["feed_*", "cfg_*"]
modes = ["shift"]
input_pct = [0, 25]

# reset: the wire from the top's reset synchronizer at the north strip's centre takes most of it
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_pct = [0, 25]

# south records and levels: the partition's output registers and the top's landing registers
# stand on either side of the pins
[[timing.port]]
name = ["record_valid", "record_data*", "record_level*", "record_overflow"]
modes = ["func"]
output_pct = [0, 70]

[[timing.port]]
name = ["record_valid", "record_data*", "record_level*", "record_overflow"]
modes = ["shift"]
output_pct = [0, 25]

# grants and stop: driven from the arbiter at the south strip's centre
[[timing.port]]
name = ["record_grant", "record_grant_overflow", "stop"]
modes = ["func"]
input_pct = [0, 75]

[[timing.port]]
name = ["record_grant", "record_grant_overflow", "stop"]
modes = ["shift"]
input_pct = [0, 25]

# scan: the top's own scan ports already take their budget outside the die, so the partition's scan
# pins give the top more, in shift mode too. The top's scan data may change 0.05 ns before the
# partition's mean clock arrival.
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_pct = [-0.575, 70]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_pct = [-0.125, 40]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 70]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 40]

# every other port: the first budget
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_2"
load_ff = 20
