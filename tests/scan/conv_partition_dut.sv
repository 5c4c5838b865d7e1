// Partition under scan shift

module scan_dut (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [63:0] scan_in,
  output logic [63:0] scan_out
);

  localparam int CHAINS = 12;

  /* verilator lint_off PINCONNECTEMPTY */
  conv_partition u_partition (
    .clk                (clk),
    .rst_n              (1'b1),
    .gather_req_valid   (1'b0),
    .gather_req_site    (10'd0),
    .gather_req_bank    (1'b0),
    .gather_slice_valid (),
    .gather_slice_data  (),
    .row_valid          (1'b0),
    .row_data           (512'd0),
    .row_kpos           (4'd0),
    .row_first          (1'b0),
    .row_last           (1'b0),
    .row_site           (10'd0),
    .row_out_bank       (1'b0),
    .row_copy           (1'b0),
    .feat_valid         (),
    .feat_data          (),
    .cfg_valid          (1'b0),
    .cfg_weight         (1'b0),
    .cfg_addr           (12'd0),
    .cfg_data           (32'd0),
    .bist_sel           (1'b0),
    .bist_en            (1'b0),
    .bist_we            (1'b0),
    .bist_addr          (8'd0),
    .bist_pattern       (4'd0),
    .bist_cmp           (1'b0),
    .bist_clear         (1'b0),
    .bist_fail          (),
    .scan_en            (scan_en),
    .scan_in            (scan_in[CHAINS-1:0]),
    .scan_out           (scan_out[CHAINS-1:0])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign scan_out[63:CHAINS] = '0;

endmodule
