{
  "top": "guahayona_ce",
  "files": [
    "rtl/guahayona_pkg.sv",
    "rtl/ce_clock_gate.sv",
    "rtl/ce_sram.sv",
    "rtl/ce_reset_pipe.sv",
    "rtl/ce_skid.sv",
    "rtl/ce_sample_in.sv",
    "rtl/ce_training.sv",
    "rtl/ce_feed.sv",
    "rtl/ce_sequencer.sv",
    "rtl/ce_cmd_dist.sv",
    "rtl/ce_lane.sv",
    "rtl/ce_lane_group.sv",
    "rtl/ce_lane_array.sv",
    "rtl/ce_scaler.sv",
    "rtl/ce_tap_store.sv",
    "rtl/ce_drain.sv",
    "rtl/ce_core.sv",
    "rtl/ce_reply.sv",
    "rtl/ce_cfg_chain.sv",
    "rtl/ce_regs.sv",
    "rtl/ce_res_chain.sv",
    "rtl/guahayona_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "guahayona_ce_tb",
    "files": [
      "tb/guahayona_ce_tb_pkg.sv",
      "tb/guahayona_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=shadow",
      "+test=queue",
      "+test=wrr",
      "+test=cut",
      "+test=interface",
      "+test=meet",
      "+test=strap15",
      "+test=reset +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/guahayona_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_channel_cycles",
    "claimed": 26880
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
