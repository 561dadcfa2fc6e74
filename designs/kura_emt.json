{
  "top": "kura_emt",
  "files": [
    "rtl/kura_pkg.sv",
    "rtl/kura_hash_pkg.sv",
    "rtl/kura_aging.sv",
    "rtl/kura_bank.sv",
    "rtl/kura_bank_slot.sv",
    "rtl/kura_east.sv",
    "rtl/kura_emt.sv",
    "rtl/kura_engine.sv",
    "rtl/kura_error_log.sv",
    "rtl/kura_front.sv",
    "rtl/kura_hash.sv",
    "rtl/kura_maintenance.sv",
    "rtl/kura_ram_256x128.sv",
    "rtl/kura_regfile_128x64.sv",
    "rtl/kura_regfile_64x64.sv",
    "rtl/kura_register_port.sv",
    "rtl/kura_registers.sv",
    "rtl/kura_scrubber.sv",
    "rtl/kura_secded_encode.sv",
    "rtl/kura_south.sv",
    "rtl/kura_stash.sv",
    "rtl/kura_sweep.sv",
    "rtl/kura_sync.sv",
    "rtl/kura_update_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kura_emt_tb",
    "files": [
      "tb/kura_upset_pkg.sv",
      "tb/kura_ref_pkg.sv",
      "tb/kura_tb_if.sv",
      "tb/kura_tb_pkg.sv",
      "tb/kura_emt_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=table",
      "+test=chain",
      "+test=full",
      "+test=scrub",
      "+test=log",
      "+test=aging",
      "+test=upset",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=registers",
      "+test=restore"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/kura_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "kura_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kura_emt/settings.tcl",
    "sdc": [
      "constraints/kura_emt.func.sdc"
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
