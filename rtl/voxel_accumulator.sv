// Voxel accumulator

module voxel_accumulator
  import razorbill_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               update_valid,
  input  logic [SITE_W-1:0]  update_site,
  input  logic               update_polarity,
  input  logic [2:0]         update_bin,
  input  logic [2:0]         update_fraction,
  output logic               update_busy,

  input  logic               copy_valid,
  input  logic [SITE_W-1:0]  copy_site,
  output logic               copy_data_valid,
  output logic [SLICE_W-1:0] copy_data,

  input  logic               clear_start,
  output logic               clear_busy,

  input  logic               bist_sel,
  input  logic               bist_en,
  input  logic               bist_we,
  input  logic [7:0]         bist_addr,
  input  logic [3:0]         bist_pattern,
  input  logic               bist_cmp,
  input  logic               bist_clear,
  output logic [3:0]         bist_fail
);

  localparam int BANKS = 4;
  localparam int CHANNELS_PER_SITE = 16;

  logic                 write_q;
  logic [7:0]           write_addr_q;
  logic [1:0]           read_bank_q;
  logic [3:0]           gain_q [CHANNELS_PER_SITE];
  logic                 copy_read_q;
  logic                 copy_data_valid_q;
  logic [SLICE_W-1:0]   copy_data_q;
  logic                 copy_clk;
  logic                 clear_q;
  logic [7:0]           clear_row_q;

  logic [SLICE_W-1:0]   bank_word [BANKS];
  logic [SLICE_W-1:0]   read_word;
  logic [SLICE_W-1:0]   sum_word;
  logic [3:0]           gain [CHANNELS_PER_SITE];
  logic [3:0]           first_gain;
  logic [2:0]           next_bin;
  logic [7:0]           channel_sum;

  logic [BANKS-1:0]     macro_ce;
  logic                 macro_we;
  logic [7:0]           macro_addr;
  logic [SLICE_W-1:0]   macro_wdata;

  // Split the event between two bins
  always_comb begin
    next_bin = update_bin + 3'd1;
    first_gain = 4'd8 - {1'b0, update_fraction};
    for (int c = 0; c < CHANNELS_PER_SITE; c++) begin
      gain[c] = '0;
      if (c[3] == update_polarity && c[2:0] == update_bin)
        gain[c] = first_gain;
      else if (c[3] == update_polarity && c[2:0] == next_bin && update_fraction != '0)
        gain[c] = {1'b0, update_fraction};
    end
  end

  // Read the word at E2, two edges after the event's bucket read (E0), and
  // write it back at E3, the next event's bucket read. The next read of
  // the word comes at E5 at the earliest and sees the write without
  // forwarding.
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_q <= 1'b0;
    else
      write_q <= update_valid;
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      write_addr_q <= update_site[7:0];
      gain_q <= gain;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid)
      read_bank_q <= update_site[9:8];
    else if (copy_valid)
      read_bank_q <= copy_site[9:8];
  end

  // Add and saturate at 127. Every stored channel is 127 or less, so bit 7
  // is never read and the carry out of bit 6 marks the overflow.
  always_comb begin
    read_word = bank_word[read_bank_q];
    for (int c = 0; c < CHANNELS_PER_SITE; c++) begin
      channel_sum = {1'b0, read_word[8*c +: 7]} + {4'd0, gain_q[c]};
      sum_word[8*c +: 8] = channel_sum[7] ? 8'd127 : channel_sum;
    end
  end

  // Clear all banks
  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_q <= 1'b0;
    else if (clear_start)
      clear_q <= 1'b1;
    else if (clear_row_q == 8'd255)
      clear_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (clear_start)
      clear_row_q <= '0;
    else if (clear_q)
      clear_row_q <= clear_row_q + 8'd1;
  end

  // Drive the banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      macro_ce[b] = clear_q
                    || (write_q && read_bank_q == 2'(b))
                    || (update_valid && update_site[9:8] == 2'(b))
                    || (copy_valid && copy_site[9:8] == 2'(b));
    end
    macro_we = clear_q || write_q;
    if (clear_q)
      macro_addr = clear_row_q;
    else if (write_q)
      macro_addr = write_addr_q;
    else if (copy_valid)
      macro_addr = copy_site[7:0];
    else
      macro_addr = update_site[7:0];
    macro_wdata = clear_q ? '0 : sum_word;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_256x128 u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .ce           (macro_ce[b]),
      .we           (macro_we),
      .addr         (macro_addr),
      .wdata        (macro_wdata),
      .rdata        (bank_word[b]),
      .bist_sel     (bist_sel),
      .bist_en      (bist_en),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_cmp     (bist_cmp),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[b])
    );
  end

  // Return each copy two cycles after copy_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_read_q <= 1'b0;
      copy_data_valid_q <= 1'b0;
    end else begin
      copy_read_q <= copy_valid;
      copy_data_valid_q <= copy_read_q;
    end
  end

  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_read_q),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_data_q <= read_word;
  end

  assign copy_data_valid = copy_data_valid_q;
  assign copy_data = copy_data_q;
  assign update_busy = write_q;
  assign clear_busy = clear_q;

  // Check one access per cycle
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(write_q && (update_valid || copy_valid)));
  end

endmodule
