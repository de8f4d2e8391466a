{
  "top": "alcor_smp",
  "files": [
    "rtl/smp_sync.sv",
    "rtl/smp_reset_sync.sv",
    "rtl/smp_clock_gate.sv",
    "rtl/smp_cdc.sv",
    "rtl/smp_apb.sv",
    "rtl/smp_desc.sv",
    "rtl/smp_ingress.sv",
    "rtl/smp_scale_lane.sv",
    "rtl/smp_max.sv",
    "rtl/smp_bin_queue.sv",
    "rtl/smp_egress.sv",
    "rtl/smp_weight.sv",
    "rtl/smp_bank_ram.sv",
    "rtl/smp_cand_ram.sv",
    "rtl/smp_bank.sv",
    "rtl/smp_bin_steer.sv",
    "rtl/smp_scan.sv",
    "rtl/smp_cand.sv",
    "rtl/smp_sampler.sv",
    "rtl/smp_pass_check.sv",
    "rtl/smp_ctrl.sv",
    "rtl/alcor_smp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "alcor_smp_tb",
    "files": ["tb/alcor_smp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=typical",
      "+test=multirow",
      "+test=conflicts",
      "+test=caps",
      "+test=reject",
      "+test=buffer_reuse",
      "+test=backpressure",
      "+test=errors",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/alcor_smp_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/alcor_smp_func.sdc"]},
  "goal": {"figure": "row_cycles_at_16_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
