{
  "top": "palila_lpm",
  "files": [
    "rtl/palila_lpm.v",
    "rtl/lpm_lookup_in.v",
    "rtl/lpm_hash.v",
    "rtl/lpm_arbiter.v",
    "rtl/lpm_merge.v",
    "rtl/lpm_update.v",
    "rtl/lpm_victim.v",
    "rtl/lpm_power_ctrl.v",
    "rtl/lpm_ahb.v",
    "rtl/lpm_clock_gate.v",
    "rtl/lpm_sync.v",
    "rtl/lpm_group_sync.v",
    "rtl/lpm_reset_sync.v",
    "rtl/lpm_iso_clamp.v",
    "rtl/lpm_bank.v",
    "rtl/lpm_subbank.v",
    "rtl/lpm_sram.v",
    "rtl/lpm_secded_decode.v",
    "rtl/lpm_secded_encode.v"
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
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "palila_lpm_tb",
    "files": [
      "tb/lpm_tb_pkg.sv",
      "tb/palila_lpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=banks_off",
      "+test=updates",
      "+test=ecc",
      "+test=resets",
      "+test=power",
      "+test=ahb",
      "+test=buckets",
      "+test=updates +seed=3",
      "+test=resets +seed=4",
      "+test=power +seed=5",
      "+test=banks_off +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram_256x128",
    "lpm_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/palila_lpm_func.sdc"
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
