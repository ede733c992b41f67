{
  "top": "sca_top",
  "files": [
    "rtl/sca_pkg.sv",
    "rtl/sca_sync.sv",
    "rtl/sca_reset_sync.sv",
    "rtl/sca_sram_256x64.sv",
    "rtl/sca_sram_256x128.sv",
    "rtl/sca_ahb_regs.sv",
    "rtl/sca_job_ctrl.sv",
    "rtl/sca_act_ingest.sv",
    "rtl/sca_wgt_ingest.sv",
    "rtl/sca_compaction.sv",
    "rtl/sca_dispatch.sv",
    "rtl/sca_weight_loader.sv",
    "rtl/sca_feed.sv",
    "rtl/sca_requant.sv",
    "rtl/sca_drain.sv",
    "rtl/sca_result_buffer.sv",
    "rtl/sca_tile_queue.sv",
    "rtl/sca_tile_pair.sv",
    "rtl/sca_tile_weights.sv",
    "rtl/sca_tile_lane.sv",
    "rtl/sca_tile_arbiter.sv",
    "rtl/sca_tile_crossbar.sv",
    "rtl/sca_tile_bank.sv",
    "rtl/sca_tile.sv",
    "rtl/sca_top.sv"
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
      "tb/sca_top_tb.sv"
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
