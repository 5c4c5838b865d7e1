// Top level under scan shift

module scan_dut (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [63:0] scan_in,
  output logic [63:0] scan_out
);

  localparam int CHAINS = 56;

  // Run the link clock from the core clock, so that both clocks of a top
  // chain shift together
  /* verilator lint_off PINCONNECTEMPTY */
  razorbill u_top (
    .clk           (clk),
    .rst_n         (1'b1),
    .link_clk      (clk),
    .link_rst_n    (1'b1),
    .ev_valid      (1'b0),
    .ev_ready      (),
    .ev_data       (64'd0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .tck           (1'b0),
    .trst_n        (1'b1),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[CHAINS-1:0]),
    .scan_out      (scan_out[CHAINS-1:0])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign scan_out[63:CHAINS] = '0;

endmodule
