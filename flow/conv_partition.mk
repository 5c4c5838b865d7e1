# Convolution partition

LEVELS += conv_partition

conv_partition_RTL := \
  rtl/razorbill_pkg.sv \
  rtl/clock_gate.sv \
  rtl/sram_256x128.sv \
  rtl/weight_store.sv \
  rtl/mac_array.sv \
  rtl/requantize.sv \
  rtl/feature_store.sv \
  rtl/partition_control.sv \
  rtl/conv_partition.sv
conv_partition_DEFINES :=
conv_partition_MACROS := fakeram_256x128
conv_partition_MODES := func shift capture mbist
conv_partition_FLOW_MODE := func
conv_partition_REPAIR_MODES := func shift
conv_partition_CHAINS := 12
conv_partition_SCAN_SKIP :=
# Test inputs, held at 0 where a check needs function alone
conv_partition_TEST_PORTS := scan_en
conv_partition_ROUTING := M2-M6
