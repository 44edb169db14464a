# Ornans-RLE partition, tested where it stands in the top's bench
include = "signoff/rle_part.limits.toml"
design = "designs/rle_part.json"

# Layout from the flow (make final-rle_part): the synthesized netlist it started from, and its
# final DEF and GDS
[files]
synth = "build/flow/rle_part/results/ihp-sg13g2/rle_part/base/1_2_yosys.v"
def = "build/flow/rle_part/results/ihp-sg13g2/rle_part/base/6_final.def"
gds = "build/flow/rle_part/results/ihp-sg13g2/rle_part/base/6_final.gds"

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

# record FIFO of the top, which the bench around the partition needs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes
# constraints/rle_part.sdc takes the mode from SIGNOFF_MODE: functional first, then scan shift at 25 MHz.
[[mode]]
name = "func"
sdc = ["constraints/rle_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rle_part.sdc"]

# Port budgets
# Both sides of every port are registered. Each side starts with 60% of the period outside in
# functional mode, to be tightened from flat timing, and a quarter of the period in shift mode.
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
