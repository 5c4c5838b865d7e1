// Feature store

module feature_store
  import razorbill_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               gather_valid,
  input  logic               gather_bank,
  input  logic [SITE_W-1:0]  gather_site,
  output logic [SLICE_W-1:0] read_data,

  input  logic               result_valid,
  input  logic               result_bank,
  input  logic [SITE_W-1:0]  result_site,
  input  logic [SLICE_W-1:0] result_data,

  input  logic               copy_valid,
  input  logic               copy_bank,
  input  logic [SITE_W-1:0]  copy_site,
  input  logic [SLICE_W-1:0] copy_data,

  input  logic               bist_sel,
  input  logic               bist_en,
  input  logic               bist_we,
  input  logic [7:0]         bist_addr,
  input  logic [3:0]         bist_pattern,
  input  logic               bist_cmp,
  input  logic               bist_clear,
  output logic [7:0]         bist_fail
);

  logic [7:0]              gather_hit;
  logic [7:0]              result_hit;
  logic [7:0]              copy_hit;
  logic [7:0][7:0]         macro_addr;
  logic [7:0][SLICE_W-1:0] macro_wdata;
  logic [7:0][SLICE_W-1:0] macro_rdata;
  logic [2:0]              select_q;

  // Macro m holds bank m[2], sites with s[9:8] equal to m[1:0]
  for (genvar m = 0; m < 8; m++) begin : g_macro
    localparam logic [2:0] MACRO = 3'(m);

    assign gather_hit[m] = gather_valid && {gather_bank, gather_site[9:8]} == MACRO;
    assign result_hit[m] = result_valid && {result_bank, result_site[9:8]} == MACRO;
    assign copy_hit[m] = copy_valid && {copy_bank, copy_site[9:8]} == MACRO;

    always_comb begin
      if (gather_hit[m])
        macro_addr[m] = gather_site[7:0];
      else if (result_hit[m])
        macro_addr[m] = result_site[7:0];
      else
        macro_addr[m] = copy_site[7:0];
    end

    assign macro_wdata[m] = copy_hit[m] ? copy_data : result_data;

    sram_256x128 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .ce           (gather_hit[m] | result_hit[m] | copy_hit[m]),
      .we           (result_hit[m] | copy_hit[m]),
      .addr         (macro_addr[m]),
      .wdata        (macro_wdata[m]),
      .rdata        (macro_rdata[m]),
      .bist_sel     (bist_sel),
      .bist_en      (bist_en),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_cmp     (bist_cmp),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[m])
    );

    // Check for one functional access per macro. A simulator that starts its
    // registers at random may see a clock edge at time 0, before reset has
    // acted, so the check starts after it.
    always_ff @(posedge clk) begin
      if (rst_n && !bist_sel)
        assert ($time == 0 || $onehot0({gather_hit[m], result_hit[m], copy_hit[m]}));
    end
  end

  // Select the macro of the last gather read
  always_ff @(posedge clk) begin
    select_q <= {gather_bank, gather_site[9:8]};
  end

  assign read_data = macro_rdata[select_q];

endmodule
