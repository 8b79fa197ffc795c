{
  "top": "mct",
  "files": [
    "build/wraps/src/rtl/mct_pkg.sv",
    "build/wraps/src/rtl/mct_reset_sync.sv",
    "build/wraps/src/rtl/mct_clock_gate.sv",
    "build/wraps/src/rtl/mct_prefix_adder.sv",
    "build/wraps/src/rtl/mct_skid_buffer.sv",
    "build/wraps/src/rtl/mct_coef_bank.sv",
    "build/wraps/src/rtl/mct_vector_store.sv",
    "build/wraps/src/rtl/mct_ingress.sv",
    "build/wraps/src/rtl/mct_tap_fetch.sv",
    "build/wraps/src/rtl/mct_sequencer.sv",
    "build/wraps/src/rtl/mct_broadcast.sv",
    "build/wraps/src/rtl/mct_multiplier.sv",
    "build/wraps/src/rtl/mct_lane.sv",
    "build/wraps/src/rtl/mct_egress.sv",
    "build/wraps/src/rtl/mct.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "mct_tb",
    "files": ["build/wraps/src/tb/mct_tb.sv"],
    "inc": [],
    "data": ["build/wraps/src/tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/wraps/src/tests/cases",
      "+test=writeback +cases=build/wraps/src/tests/cases",
      "+test=lifting +cases=build/wraps/src/tests/cases",
      "+test=random +seed=1 +cases=build/wraps/src/tests/cases",
      "+test=random +seed=2 +cases=build/wraps/src/tests/cases",
      "+test=wrap +cases=build/wraps/src/tests/cases",
      "+test=turnover +cases=build/wraps/src/tests/cases",
      "+test=malformed +cases=build/wraps/src/tests/cases",
      "+test=status +cases=build/wraps/src/tests/cases",
      "+test=reset +cases=build/wraps/src/tests/cases",
      "+test=selftarget +cases=build/wraps/src/tests/cases",
      "+test=groupwrap +cases=build/wraps/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/wraps/src/model/mct_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_klt_group_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design of Intellectual Property Core for High-Performance Image Lossless Compression, section 2.3"]}
}
