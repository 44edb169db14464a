# Ornans-RLE top level
include = "signoff/ornans_rle.limits.toml"
name = "ornans_rle$grade_suffix"
design = "design$grade_suffix.json"

# Speed grade: 125 MHz by default. The 115 MHz grade is signed off on the same
# layouts with -D grade_suffix=_115 -D main_period_ns=8.695.
[vars]
grade_suffix = ""
main_period_ns = "8.000"

# Layout from the flow (make final-ornans_rle): the synthesized netlist it started from, and its
# final DEF and GDS, which holds the partitions' GDS
[files]
synth = "build/flow/ornans_rle/results/ihp-sg13g2/ornans_rle/base/1_2_yosys.v"
def = "build/flow/ornans_rle/results/ihp-sg13g2/ornans_rle/base/6_final.def"
gds = "build/flow/ornans_rle/results/ihp-sg13g2/ornans_rle/base/6_final.gds"

# Power on the bench's workload over the whole run at 8.000 ns, the four partitions included
[[goal]]
figure = "power_mw"
max = 119.5

# Energy per cycle of the main clock, the same at both grades: 110 mW at 8.695 ns with the four
# partitions
[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 956.45

# Scan is stitched by the flow after placement. In functional mode the test pins stay at 0.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, and scan_en and test_mode are 0 in functional mode"

# record FIFO
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# partition banks and run records
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# hardened partition, placed four times
[[macro]]
name = "rle_part"
lef = "build/flow/rle_part/results/ihp-sg13g2/rle_part/base/rle_part.lef"
gds = "build/flow/rle_part/results/ihp-sg13g2/rle_part/base/6_final.gds"
lib = { slow = "build/flow/rle_part/results/ihp-sg13g2/rle_part/base/rle_part_slow_1p08V_125C.lib", typical = "build/flow/rle_part/results/ihp-sg13g2/rle_part/base/rle_part_typ_1p20V_25C.lib", fast = "build/flow/rle_part/results/ihp-sg13g2/rle_part/base/rle_part_fast_1p32V_m40C.lib" }

# Modes
# constraints/ornans_rle.sdc takes the mode from SIGNOFF_MODE: functional first, then scan shift at 25 MHz.
[[mode]]
name = "func"
sdc = ["constraints/ornans_rle.sdc"]
vars = { MAIN_PERIOD_NS = "$main_period_ns" }

[[mode]]
name = "shift"
sdc = ["constraints/ornans_rle.sdc"]
vars = { MAIN_PERIOD_NS = "$main_period_ns" }

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_record_fifo.u_write.write_gray_q", "u_record_fifo.u_read.commit_gray_q"]
reason = "the FIFO's write and committed read pointers cross in Gray code, each into a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_main.stage1_q"]
modes = ["func"]
reason = "rst_n enters the clk domain only through its two-flop reset synchronizer, which takes both edges"

[[crossing]]
scheme = "reset"
from = ["rec_rst_n"]
to = ["u_reset_record.stage1_q"]
modes = ["func"]
reason = "rec_rst_n enters the rec_clk domain only through its two-flop reset synchronizer, which takes both edges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rec_rst_n"]
to = ["u_reset_main_por.stage1_q", "u_reset_main_por.stage2_q", "u_reset_record_por.stage1_q", "u_reset_record_por.stage2_q"]
modes = ["func"]
reason = "por_n = rst_n | rec_rst_n clears each domain's power-on synchronizer at once, and the release passes its two flops"

[[crossing]]
scheme = "other"
from = ["rst_n", "rec_rst_n"]
modes = ["shift"]
reason = "in test mode each reset pin passes its synchronizer and clears its domain directly, so that scan controls the resets, and the tester holds them steady around the clock pulses"

# coverage
[[coverage.exclude]]
module = "fail_ingress"
text = ["end else if (hold_total_q != 16'hFFFF) begin"]
reason = "the count saturates only after 65,535 errors merge into one waiting record, over 65,000 cycles of stalled link, far beyond the bench's time budget"

# Faults of the error mask, each planted in rtl/fail_ingress.sv, that the bench's run review must catch
[[fault]]
name = "count_ignores_mask"
build = "patch -p1 -i tests/cases/faults/count_ignores_mask.patch"
fails = "bench:run/test=review"

[[fault]]
name = "mask_kept_by_reset"
build = "patch -p1 -i tests/cases/faults/mask_kept_by_reset.patch"
fails = "bench:run/test=review"

[[fault]]
name = "mask_one_edge_late"
build = "patch -p1 -i tests/cases/faults/mask_one_edge_late.patch"
fails = "bench:run/test=review"

[[fault]]
name = "masked_early_start_starts_map"
build = "patch -p1 -i tests/cases/faults/masked_early_start_starts_map.patch"
fails = "bench:run/test=review"

[[fault]]
name = "mask_bits_swapped"
build = "patch -p1 -i tests/cases/faults/mask_bits_swapped.patch"
fails = "bench:run/test=review"

[[fault]]
name = "select_4_still_error"
build = "patch -p1 -i tests/cases/faults/select_4_still_error.patch"
fails = "bench:run/test=review"
