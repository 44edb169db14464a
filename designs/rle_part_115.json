{
  "top": "rle_part",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/band_store.sv",
    "rtl/feed_in.sv",
    "rtl/record_queue.sv",
    "rtl/first_set_bits.sv",
    "rtl/run_finder.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/run_engine.sv",
    "rtl/transposer.sv",
    "rtl/rle_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rle_part_tb",
    "files": [
      "tb/rle_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=part_workload",
      "+test=part_random +seed=1",
      "+test=part_random +seed=2",
      "+test=part_random +seed=3",
      "+test=part_gaps",
      "+test=part_overflow",
      "+test=part_stop",
      "+test=part_reset",
      "+test=part_patterns",
      "+test=part_map_edges",
      "+test=part_band_edges",
      "+test=part_stop_records"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rle_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rle_part/config.mk",
    "sdc": [
      "constraints/rle_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fail_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
