# Ornans-RLE partition, tested where it stands in the top's bench
include = "signoff/rle_part.limits.toml"
design = "designs/rle_part.json"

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
