{
  "top": "razorbill",
  "files": [
    "rtl/razorbill_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/weight_store.sv",
    "rtl/feature_store.sv",
    "rtl/mac_array.sv",
    "rtl/requantize.sv",
    "rtl/partition_control.sv",
    "rtl/conv_partition.sv",
    "rtl/event_ingress.sv",
    "rtl/config_regs.sv",
    "rtl/coordinate_hash.sv",
    "rtl/voxel_accumulator.sv",
    "rtl/rulebook_builder.sv",
    "rtl/feature_gather.sv",
    "rtl/conv_sequencer.sv",
    "rtl/output_stream.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_controller.sv",
    "rtl/razorbill.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "link_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "razorbill_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/razorbill_model_pkg.sv",
      "tb/razorbill_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_partition2.u_weights.g_macro[1] +sram_fault_bit=77 +sram_fault_value=1 +fault_macro=weight +fault_partition=2 +fault_index=1",
      "+test=mbist_repeat",
      "+test=resets +seed=1",
      "+test=review_ingest",
      "+test=review_conv"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/razorbill_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "conv_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/razorbill/func.sdc"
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