{
  "top": "wooler_tlb",
  "files": [
    "rtl/tlb_pkg.sv",
    "rtl/tlb_ahb_regs.sv",
    "rtl/tlb_bank.sv",
    "rtl/tlb_bank_large_pages.sv",
    "rtl/tlb_bank_sets.sv",
    "rtl/tlb_clock_gate.sv",
    "rtl/tlb_cmd_core.sv",
    "rtl/tlb_cmd_fabric.sv",
    "rtl/tlb_credit.sv",
    "rtl/tlb_fill.sv",
    "rtl/tlb_fill_alloc.sv",
    "rtl/tlb_fill_miss.sv",
    "rtl/tlb_fill_pte.sv",
    "rtl/tlb_fill_queue.sv",
    "rtl/tlb_fill_walks.sv",
    "rtl/tlb_inval_seq.sv",
    "rtl/tlb_issue.sv",
    "rtl/tlb_port_queue.sv",
    "rtl/tlb_port_register.sv",
    "rtl/tlb_ram_128x64.sv",
    "rtl/tlb_ram_256x32.sv",
    "rtl/tlb_reply_slot.sv",
    "rtl/tlb_reset_sync.sv",
    "rtl/tlb_response.sv",
    "rtl/tlb_rf_128x64.sv",
    "rtl/tlb_skid_buffer.sv",
    "rtl/tlb_sync.sv",
    "rtl/tlb_walker_link.sv",
    "rtl/wooler_tlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wooler_tlb_tb",
    "files": [
      "tb/tlb_tb_pkg.sv",
      "tb/wooler_tlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1 +pool=compact",
      "+test=random +seed=2 +pool=wide",
      "+test=inval +seed=3",
      "+test=refill +seed=4",
      "+test=core_reset +seed=5",
      "+test=fabric_reset +seed=6",
      "+test=stream +seed=7",
      "+test=regs +seed=8",
      "+test=core_reset +seed=9",
      "+test=fabric_reset +seed=10",
      "+test=inval +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wooler_tlb_model.py",
  "macros": [
    "tlb_bank",
    "tlb_fill",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wooler_tlb/config.mk",
    "sdc": [
      "constraints/wooler_tlb_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
