{
  "top": "nbu",
  "files": [
    "rtl/nbu.sv",
    "rtl/nbu_clock_gate.sv",
    "rtl/nbu_ctl_regs.sv",
    "rtl/nbu_dw_out.sv",
    "rtl/nbu_dx_out.sv",
    "rtl/nbu_fp32_add.sv",
    "rtl/nbu_fp32_mul.sv",
    "rtl/nbu_fp8_widen.sv",
    "rtl/nbu_fp_lzc.sv",
    "rtl/nbu_fp_quantize.sv",
    "rtl/nbu_gamma_buf.sv",
    "rtl/nbu_grad_acc.sv",
    "rtl/nbu_lane.sv",
    "rtl/nbu_quant.sv",
    "rtl/nbu_row_buf.sv",
    "rtl/nbu_row_in.sv",
    "rtl/nbu_row_reduce.sv",
    "rtl/nbu_scale.sv",
    "rtl/nbu_seq.sv",
    "rtl/nbu_sram_256x128.sv",
    "rtl/nbu_sram_256x32.sv",
    "rtl/nbu_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ctl",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nbu_tb",
    "files": [
      "tb/nbu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=formats",
      "+test=scale",
      "+test=history",
      "+test=gamma_reload",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=registers",
      "+test=gamma_reload +stalls +seed=3",
      "+test=nonfinite"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nbu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
