{
  "top": "aon_matcher",
  "files": [
    "rtl/aon_pkg.sv",
    "rtl/aon_reset_sync.sv",
    "rtl/aon_clock_gate.sv",
    "rtl/aon_sram_256x128.sv",
    "rtl/aon_sram_256x32.sv",
    "rtl/aon_event_in.sv",
    "rtl/aon_order_in.sv",
    "rtl/aon_sequencer.sv",
    "rtl/aon_depth_slice.sv",
    "rtl/aon_judge.sv",
    "rtl/aon_list_mgr.sv",
    "rtl/aon_leg_out.sv",
    "rtl/aon_matcher.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "aon_matcher_tb",
    "files": ["tb/aon_matcher_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=r1_append",
      "+test=r2_same_row",
      "+test=r5_unlink",
      "+test=r8_crossing",
      "+test=r9_malformed",
      "+test=store_full",
      "+test=cancel_halt",
      "+test=backpressure",
      "+test=reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aon_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/aon_matcher.sdc"]},
  "goal": {"figure": "bench_event_interval", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
