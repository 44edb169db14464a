{
  "top": "ornans_rle",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/band_store.sv",
    "rtl/exp_station.sv",
    "rtl/fail_ingress.sv",
    "rtl/feed_in.sv",
    "rtl/feed_station.sv",
    "rtl/first_set_bits.sv",
    "rtl/record_arbiter.sv",
    "rtl/record_fifo_read.sv",
    "rtl/record_fifo_write.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_bit.sv",
    "rtl/record_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/record_queue.sv",
    "rtl/run_finder.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/run_engine.sv",
    "rtl/transposer.sv",
    "rtl/rle_part.sv",
    "rtl/ornans_rle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "rec_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rec_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ornans_rle_tb",
    "files": [
      "tb/ornans_rle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 34,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=dr1",
      "+test=dr2",
      "+test=dr3",
      "+test=dr4",
      "+test=dr5",
      "+test=dr6",
      "+test=dr11",
      "+test=review"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rle_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "rle_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ornans_rle/config.mk",
    "sdc": [
      "constraints/ornans_rle.sdc"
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
