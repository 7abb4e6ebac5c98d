{
  "top": "nukus_dpc",
  "files": [
    "rtl/dpc_sync.sv",
    "rtl/dpc_reset_sync.sv",
    "rtl/dpc_clock_gate.sv",
    "rtl/dpc_sram_256x128.sv",
    "rtl/dpc_sram_256x64.sv",
    "rtl/dpc_sram_64x256.sv",
    "rtl/dpc_lane.sv",
    "rtl/dpc_filter.sv",
    "rtl/dpc_capture.sv",
    "rtl/dpc_align.sv",
    "rtl/dpc_lms.sv",
    "rtl/dpc_coef.sv",
    "rtl/dpc_seq.sv",
    "rtl/dpc_ring.sv",
    "rtl/nukus_dpc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "nukus_dpc_tb",
    "files": ["tb/dpc_model_pkg.sv", "tb/nukus_dpc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=min_interval +period_ns=0.909",
      "+test=set_change +period_ns=0.909",
      "+test=set_change_adapt +period_ns=0.909",
      "+test=voids +period_ns=0.909",
      "+test=core_reset +period_ns=0.909",
      "+test=ring_reset +period_ns=0.909",
      "+test=both_resets +period_ns=0.909",
      "+test=config +period_ns=0.909",
      "+test=random +seed=2 +period_ns=0.909",
      "+test=random +seed=3 +period_ns=0.909",
      "+test=saturation +period_ns=0.909"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dpc_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": 8.0},
  "lineage": {"kind": "own", "documents": []}
}
