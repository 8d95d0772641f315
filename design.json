{
  "top": "fundao_qm",
  "files": [
    "rtl/fqm_pkg.sv",
    "rtl/fqm_asm.sv",
    "rtl/fqm_asm_align.sv",
    "rtl/fqm_clkgate.sv",
    "rtl/fqm_clkrst.sv",
    "rtl/fqm_csr.sv",
    "rtl/fqm_csr_axi.sv",
    "rtl/fqm_desc.sv",
    "rtl/fqm_egress.sv",
    "rtl/fqm_enqueue.sv",
    "rtl/fqm_feedback.sv",
    "rtl/fqm_fifo.sv",
    "rtl/fqm_freelist.sv",
    "rtl/fqm_grant.sv",
    "rtl/fqm_harq.sv",
    "rtl/fqm_ingress.sv",
    "rtl/fqm_linkmgr.sv",
    "rtl/fqm_mbist.sv",
    "rtl/fqm_mem_bank.sv",
    "rtl/fqm_mem_desc.sv",
    "rtl/fqm_mem_harq.sv",
    "rtl/fqm_mem_link.sv",
    "rtl/fqm_rr_arb.sv",
    "rtl/fqm_sum3.sv",
    "rtl/fqm_sync.sv",
    "rtl/fqm_walker.sv",
    "rtl/fqm_xbar.sv",
    "rtl/fundao_qm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.6276,
      "target_ns": 1.6276
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fundao_qm_tb",
    "files": [
      "model/fqm_model.sv",
      "tb/fundao_qm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short40",
      "+test=latency",
      "+test=bist",
      "+test=bist_fault +mem_fault=all",
      "+test=resets",
      "+test=registers",
      "+test=review",
      "+test=feedback_burst",
      "+test=harq",
      "+test=corners",
      "+test=feedback_skid"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fqm_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram7_2048x39",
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
    "figure": "bench_egress_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
