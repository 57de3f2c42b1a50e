{
  "top": "elgafar_lpm",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/elgafar_lpm.sv",
    "rtl/lpm_clock_gate.sv",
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
    "rtl/lpm_replica_trie_level.sv",
    "rtl/lpm_reset_sync.sv",
    "rtl/lpm_secded_decoder.sv",
    "rtl/lpm_sram_128x64.sv",
    "rtl/lpm_sram_256x128.sv",
    "rtl/lpm_sram_256x32.sv",
    "rtl/lpm_sram_256x64.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_top_apb.sv",
    "rtl/lpm_top_broadcast.sv",
    "rtl/lpm_top_encoder.sv",
    "rtl/lpm_top_errors.sv",
    "rtl/lpm_top_fifo.sv",
    "rtl/lpm_top_mirror.sv",
    "rtl/lpm_top_sender.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "elgafar_lpm_tb",
    "files": [
      "tb/lpm_tb_code.sv",
      "tb/lpm_tb_table.sv",
      "tb/elgafar_lpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=updates",
      "+test=updates +seed=2",
      "+test=core_reset:reset_phases:reset_bypass",
      "+test=core_reset:reset_phases:reset_bypass +seed=2",
      "+test=apb_reset:apb_access:rearm_reset",
      "+test=apb_reset:apb_access:rearm_reset +seed=2",
      "+test=empty:no_route:core_push +seed=2",
      "+test=routes",
      "+test=ecc",
      "+test=fifo:core_push",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lookup.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "lpm_replica"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/elgafar_lpm/settings.mk",
    "sdc": [
      "flow/sdc/elgafar_lpm_func.sdc"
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
