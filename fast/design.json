{
  "top": "aon_matcher",
  "files": [
    "build/fast/source/rtl/aon_pkg.sv",
    "build/fast/source/rtl/aon_reset_sync.sv",
    "build/fast/source/rtl/aon_clock_gate.sv",
    "build/fast/source/rtl/aon_sram_256x128.sv",
    "build/fast/source/rtl/aon_sram_256x32.sv",
    "build/fast/source/rtl/aon_event_in.sv",
    "build/fast/source/rtl/aon_order_in.sv",
    "build/fast/source/rtl/aon_sequencer.sv",
    "build/fast/source/rtl/aon_depth_slice.sv",
    "build/fast/source/rtl/aon_judge.sv",
    "build/fast/source/rtl/aon_list_mgr.sv",
    "build/fast/source/rtl/aon_leg_out.sv",
    "build/fast/source/rtl/aon_matcher.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "aon_matcher_tb",
    "files": ["tb/aon_matcher_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/fix",
      "+test=rates +cases=tests/cases/fix",
      "+test=r1_append +cases=tests/cases/fix",
      "+test=r2_same_row +cases=tests/cases/fix",
      "+test=r5_unlink +cases=tests/cases/fix",
      "+test=r8_crossing +cases=tests/cases/fix",
      "+test=r9_malformed +cases=tests/cases/fix",
      "+test=store_full +cases=tests/cases/fix",
      "+test=cancel_halt +cases=tests/cases/fix",
      "+test=backpressure +cases=tests/cases/fix",
      "+test=reset +cases=tests/cases/fix",
      "+test=random +seed=1 +cases=tests/cases/fix"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/fast/source/model/aon_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config_fast.mk", "sdc": ["flow/aon_matcher.sdc"]},
  "goal": {"figure": "bench_event_interval", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
