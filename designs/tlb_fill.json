{
  "top": "tlb_fill",
  "files": [
    "rtl/tlb_pkg.sv",
    "rtl/tlb_clock_gate.sv",
    "rtl/tlb_ram_256x32.sv",
    "rtl/tlb_fill.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wooler_tlb_tb",
    "files": [
      "rtl/tlb_pkg.sv",
      "rtl/tlb_sync.sv",
      "rtl/tlb_rf_128x64.sv",
      "rtl/tlb_ram_128x64.sv",
      "rtl/tlb_bank.sv",
      "rtl/wooler_tlb.sv",
      "tb/wooler_tlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_fill",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wooler_tlb_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tlb_fill/config.mk",
    "sdc": [
      "constraints/tlb_fill_func.sdc"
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
