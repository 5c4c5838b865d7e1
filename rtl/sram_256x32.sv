// 256x32 memory wrapper

module sram_256x32 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata,
  input  logic         bist_sel,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [3:0]   bist_pattern,
  input  logic         bist_cmp,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam int WIDTH = 32;

  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic [WIDTH-1:0] test_word;
  logic [WIDTH-1:0] expected_word;
  logic             compare_q;
  logic [3:0]       pattern_q;
  logic             fail_q;

  // Expand a background code into a data word. Bit g of the doubled bit
  // index is index bit g-1, and its bit 0 gives the all-zero background.
  function automatic logic [WIDTH-1:0] expand_pattern(input logic [3:0] pattern);
    logic [WIDTH-1:0] word;
    logic [7:0]       lane;
    for (int j = 0; j < WIDTH; j++) begin
      lane = 8'(j << 1);
      word[j] = pattern[3] ^ lane[pattern[2:0]];
    end
    return word;
  endfunction

  // Test path select
  // The test word has its own assignment, so that simulation expands the
  // pattern only when the pattern changes.
  assign test_word = expand_pattern(bist_pattern);
  assign macro_ce = bist_sel ? bist_en : ce;
  assign macro_we = bist_sel ? bist_we : we;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? test_word : wdata;

  // Hold the macro disabled during scan shift
  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce & ~scan_en),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Delay the compare to the read data
  always_ff @(posedge clk) begin
    compare_q <= bist_cmp & bist_en & ~bist_we;
    pattern_q <= bist_pattern;
  end

  assign expected_word = expand_pattern(pattern_q);

  // Sticky fail flag
  always_ff @(posedge clk) begin
    if (bist_clear)
      fail_q <= 1'b0;
    else if (compare_q && rdata != expected_word)
      fail_q <= 1'b1;
  end

  assign bist_fail = fail_q;

endmodule
