# Partition netlist with feat_data[5] cut from its driver and tied to 0
/^module conv_partition\b/,/^endmodule/{
  s/(feat_data\[5\])/(feat_data_5_cut)/g
  /^endmodule/i\
 wire feat_data_5_cut;\
 assign feat_data[5] = 1'b0;
}
