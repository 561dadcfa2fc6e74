{
  "top": "kura_bank",
  "files": [
    "rtl/kura_pkg.sv",
    "rtl/kura_ram_256x128.sv",
    "rtl/kura_secded_encode.sv",
    "rtl/kura_bank_slot.sv",
    "rtl/kura_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kura_bank_tb",
    "files": [
      "tb/kura_upset_pkg.sv",
      "tb/kura_bank_ref_pkg.sv",
      "tb/kura_bank_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=random",
      "+test=upsets",
      "+test=window",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/kura_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kura_bank/settings.tcl",
    "sdc": [
      "constraints/kura_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
