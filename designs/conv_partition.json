{
  "top": "conv_partition",
  "files": [
    "rtl/razorbill_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/weight_store.sv",
    "rtl/feature_store.sv",
    "rtl/mac_array.sv",
    "rtl/requantize.sv",
    "rtl/partition_control.sv",
    "rtl/conv_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "conv_partition_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/conv_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=conv +seed=1",
      "+test=conv +seed=2",
      "+test=saturate",
      "+test=back_to_back +seed=3",
      "+test=copy_gather +seed=4",
      "+test=bist +seed=5",
      "+test=bist_fault +sram_fault=u_weights.g_macro[2]. +sram_fault_bit=77 +sram_fault_value=1 +fault_flag=2",
      "+test=bist_fault +sram_fault=u_features.g_macro[6]. +sram_fault_bit=5 +sram_fault_value=0 +fault_flag=10",
      "+test=bist_fault +sram_fault=u_sram. +sram_fault_bit=100 +sram_fault_value=1 +fault_flags=fff",
      "+test=reset +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/conv_partition/func.sdc"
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