{
  "top": "mrp",
  "files": [
    "rtl/mrp_float_pkg.sv",
    "rtl/mrp_sync.sv",
    "rtl/mrp_reset_sync.sv",
    "rtl/mrp_clock_gate.sv",
    "rtl/mrp_clocks.sv",
    "rtl/mrp_bank.sv",
    "rtl/mrp_queue_ram.sv",
    "rtl/mrp_regs.sv",
    "rtl/mrp_in_link.sv",
    "rtl/mrp_bounds.sv",
    "rtl/mrp_scale.sv",
    "rtl/mrp_quant.sv",
    "rtl/mrp_front.sv",
    "rtl/mrp_hist.sv",
    "rtl/mrp_lane.sv",
    "rtl/mrp_xbar.sv",
    "rtl/mrp_sched.sv",
    "rtl/mrp_engine.sv",
    "rtl/mrp_sorter.sv",
    "rtl/mrp_out_link.sv",
    "rtl/mrp.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_axil_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mrp_tb",
    "files": ["tb/mrp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=small",
      "+test=edge",
      "+test=clustered",
      "+test=degenerate",
      "+test=spill",
      "+test=errors",
      "+test=random +seed=1",
      "+test=axil,status_busy",
      "+test=reset_core",
      "+test=reset_axil,reset_axil_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mrp_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/mrp_func.sdc"]},
  "goal": {"figure": "bench_job_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
