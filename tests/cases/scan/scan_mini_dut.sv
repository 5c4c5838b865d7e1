// Two-chain netlist under scan shift

module scan_dut (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [63:0] scan_in,
  output logic [63:0] scan_out
);

  scan_mini u_mini (
    .clk       (clk),
    .link_clk  (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  assign scan_out[63:2] = '0;

endmodule
