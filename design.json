{
  "top": "okanogan_pgc",
  "files": [
    "rtl/pgc_reset_sync.v",
    "rtl/pgc_mid_gate.v",
    "rtl/pgc_ready_reset.v",
    "rtl/pgc_clock_gate.v",
    "rtl/pgc_acc_ram.v",
    "rtl/pgc_state_ram.v",
    "rtl/pgc_regs.v",
    "rtl/pgc_sample_in.v",
    "rtl/pgc_carrier.v",
    "rtl/pgc_lane.v",
    "rtl/pgc_dump_queue.v",
    "rtl/pgc_backend.v",
    "rtl/pgc_stream_out.v",
    "rtl/pgc_trace_pipe.v",
    "rtl/okanogan_pgc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "cfg_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "okanogan_pgc_tb",
    "files": ["tb/okanogan_pgc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=settings",
      "+test=reconfig",
      "+test=events",
      "+test=shortshot",
      "+test=fade",
      "+test=resets",
      "+test=backpressure",
      "+test=sync",
      "+test=gaps",
      "+test=bus",
      "+test=hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pgc_model.py",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_bins_per_cycle", "claimed": 2.0},
  "lineage": {"kind": "own", "documents": []}
}
