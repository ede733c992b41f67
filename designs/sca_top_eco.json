{
  "top": "sca_top",
  "files": [
    "build/sca_top_eco/src/rtl/sca_pkg.sv",
    "build/sca_top_eco/src/rtl/sca_sync.sv",
    "build/sca_top_eco/src/rtl/sca_reset_sync.sv",
    "build/sca_top_eco/src/rtl/sca_sram_256x64.sv",
    "build/sca_top_eco/src/rtl/sca_sram_256x128.sv",
    "build/sca_top_eco/src/rtl/sca_ahb_regs.sv",
    "build/sca_top_eco/src/rtl/sca_job_ctrl.sv",
    "build/sca_top_eco/src/rtl/sca_act_ingest.sv",
    "build/sca_top_eco/src/rtl/sca_wgt_ingest.sv",
    "build/sca_top_eco/src/rtl/sca_compaction.sv",
    "build/sca_top_eco/src/rtl/sca_dispatch.sv",
    "build/sca_top_eco/src/rtl/sca_weight_loader.sv",
    "build/sca_top_eco/src/rtl/sca_feed.sv",
    "build/sca_top_eco/src/rtl/sca_requant.sv",
    "build/sca_top_eco/src/rtl/sca_drain.sv",
    "build/sca_top_eco/src/rtl/sca_result_buffer.sv",
    "build/sca_top_eco/src/rtl/sca_tile_queue.sv",
    "build/sca_top_eco/src/rtl/sca_tile_pair.sv",
    "build/sca_top_eco/src/rtl/sca_tile_weights.sv",
    "build/sca_top_eco/src/rtl/sca_tile_lane.sv",
    "build/sca_top_eco/src/rtl/sca_tile_arbiter.sv",
    "build/sca_top_eco/src/rtl/sca_tile_crossbar.sv",
    "build/sca_top_eco/src/rtl/sca_tile_bank.sv",
    "build/sca_top_eco/src/rtl/sca_tile.sv",
    "build/sca_top_eco/src/rtl/sca_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sca_top_tb",
    "files": [
      "build/sca_top_eco/src/tb/sca_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=layers +seed=1",
      "+test=layers +seed=2",
      "+test=backpressure",
      "+test=compute_reset +seed=1",
      "+test=compute_reset +seed=2",
      "+test=fabric_reset",
      "+test=fabric_reset +seed=2",
      "+test=registers",
      "+test=restart",
      "+test=pulse_results",
      "+test=pulse_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sca_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "sca_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sca_top/config.mk",
    "sdc": [
      "flow/sca_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_share",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
