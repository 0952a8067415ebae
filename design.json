{
  "top": "grd_engine",
  "files": [
    "rtl/grd_pkg.sv",
    "rtl/grd_sync.sv",
    "rtl/grd_reset_sync.sv",
    "rtl/grd_clock_gate.sv",
    "rtl/grd_sram_slab.sv",
    "rtl/grd_sram_fifo.sv",
    "rtl/grd_sram_ktab.sv",
    "rtl/grd_input_fifo.sv",
    "rtl/grd_kernel_eval.sv",
    "rtl/grd_footprint.sv",
    "rtl/grd_lane.sv",
    "rtl/grd_slab_bank.sv",
    "rtl/grd_slab.sv",
    "rtl/grd_retire.sv",
    "rtl/grd_control.sv",
    "rtl/grd_ring.sv",
    "rtl/grd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "grd_tb",
    "files": [
      "model/grd_model_pkg.sv",
      "tb/grd_stimulus_pkg.sv",
      "tb/grd_tb_if.sv",
      "tb/grd_env_pkg.sv",
      "tb/grd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=radial",
      "+test=hazard",
      "+test=late",
      "+test=edges",
      "+test=backpressure",
      "+test=ring",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset_table"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/grd_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_64x28", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/grd_engine_func.sdc"]},
  "goal": {"figure": "bench_sample_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
