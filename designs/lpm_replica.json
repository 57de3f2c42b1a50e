{
  "top": "lpm_replica",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_secded_decoder.sv",
    "rtl/lpm_sram_128x64.sv",
    "rtl/lpm_sram_256x128.sv",
    "rtl/lpm_sram_256x32.sv",
    "rtl/lpm_sram_256x64.sv",
    "rtl/lpm_replica.sv",
    "rtl/lpm_replica_bubble.sv",
    "rtl/lpm_replica_child_address.sv",
    "rtl/lpm_replica_error_report.sv",
    "rtl/lpm_replica_hash.sv",
    "rtl/lpm_replica_init.sv",
    "rtl/lpm_replica_leaf_run.sv",
    "rtl/lpm_replica_next_hop.sv",
    "rtl/lpm_replica_popcount.sv",
    "rtl/lpm_replica_root.sv",
    "rtl/lpm_replica_select.sv",
    "rtl/lpm_replica_trie.sv",
    "rtl/lpm_replica_trie_level.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lpm_replica_tb",
    "files": [
      "tb/lpm_tb_code.sv",
      "tb/lpm_tb_table.sv",
      "tb/lpm_replica_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=walk",
      "+test=walk +seed=2",
      "+test=errors",
      "+test=errors +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lookup.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpm_replica/settings.mk",
    "sdc": [
      "flow/sdc/lpm_replica_func.sdc"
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
