{
  "top": "ustka_rfe",
  "files": [
    "rtl/rfe_pkg.sv",
    "rtl/rfe_alloc_pick.sv",
    "rtl/rfe_clock_gate.sv",
    "rtl/rfe_alloc_fifo.sv",
    "rtl/rfe_alloc_link.sv",
    "rtl/rfe_alloc_record.sv",
    "rtl/rfe_alloc_release.sv",
    "rtl/rfe_context_completion.sv",
    "rtl/rfe_context_tags.sv",
    "rtl/rfe_gather_framer.sv",
    "rtl/rfe_gather_header.sv",
    "rtl/rfe_gather_issuer.sv",
    "rtl/rfe_gather_packer.sv",
    "rtl/rfe_gather_planner.sv",
    "rtl/rfe_gather_verify.sv",
    "rtl/rfe_gather_walker.sv",
    "rtl/rfe_ingress_header.sv",
    "rtl/rfe_ingress_payload.sv",
    "rtl/rfe_ingress.sv",
    "rtl/rfe_regs_core.sv",
    "rtl/rfe_regs_front.sv",
    "rtl/rfe_regs.sv",
    "rtl/rfe_reset_sync.sv",
    "rtl/rfe_sram_2048x39.sv",
    "rtl/rfe_sram_256x128.sv",
    "rtl/rfe_context_update.sv",
    "rtl/rfe_context.sv",
    "rtl/rfe_pagebuf.sv",
    "rtl/rfe_sram_256x32.sv",
    "rtl/rfe_alloc.sv",
    "rtl/rfe_sram_64x256.sv",
    "rtl/rfe_gather_egress_buffer.sv",
    "rtl/rfe_gather.sv",
    "rtl/ustka_rfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.4814,
      "target_ns": 1.4814
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ustka_rfe_tb",
    "files": [
      "tb/ustka_rfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=overlap",
      "+test=drops",
      "+test=exhaust",
      "+test=timeout",
      "+test=backpressure",
      "+test=mtu",
      "+test=registers",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ustka_rfe_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
