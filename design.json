{
  "top": "dpd",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_pass_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/stream_sink.sv",
    "rtl/band_split.sv",
    "rtl/halfband_decim.sv",
    "rtl/capture_ctrl.sv",
    "rtl/basis_gen.sv",
    "rtl/gram_lane.sv",
    "rtl/gram_ctrl.sv",
    "rtl/acc_to_fp32.sv",
    "rtl/fp32_fma.sv",
    "rtl/rsqrt_seed.sv",
    "rtl/solver_ctrl.sv",
    "rtl/coef_out.sv",
    "rtl/sequencer.sv",
    "rtl/dpd_regs.sv",
    "rtl/axil_slave.sv",
    "rtl/dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dropout +seed=1",
      "+test=skew +seed=7",
      "+test=readback +seed=2",
      "+test=resets +seed=3",
      "+test=axi +seed=4",
      "+test=pivot",
      "+test=delays",
      "+test=config +seed=6",
      "+test=arm +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": [
    "model/analysis.c",
    "model/cases.c",
    "model/fp32.c",
    "model/front_end.c",
    "model/gram.c",
    "model/main.c",
    "model/passes.c",
    "model/solver.c",
    "model/stimulus.c",
    "model/tests.c",
    "model/dpd_model.h",
    "model/Makefile"
  ],
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "gram_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
