// Rulebook builder

module rulebook_builder
  import razorbill_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         build_start,
  output logic         build_busy,

  output logic         query_valid,
  input  logic         query_ready,
  output logic         query_op,
  output logic [16:0]  query_key,
  output logic [7:0]   query_row,
  input  logic         answer_valid,
  input  logic         answer_hit,
  input  logic [9:0]   answer_site,
  input  logic [255:0] answer_slots,

  input  logic         read_valid,
  input  logic [9:0]   read_site,
  output logic         read_done,
  output logic [127:0] read_data,

  input  logic         bist_sel,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [3:0]   bist_pattern,
  input  logic         bist_cmp,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail
);

  localparam int NEIGHBORS = 8;
  localparam int ENTRY_W = 11;

  logic                           building_q;
  logic [8:0]                     row_next_q;
  logic                           row_wait_q;
  logic [HASH_BANKS-1:0]          issue_mask_q;
  logic [HASH_BANKS-1:0]          answer_mask_q;
  logic [2:0]                     issue_step_q;
  logic [2:0]                     answer_step_q;
  logic [2:0]                     issue_slot;
  logic [2:0]                     answer_slot;
  logic                           have_lookup;
  logic                           have_row;
  logic                           advance;
  logic                           row_answer;
  logic                           row_empty;
  logic                           lookup_answer;
  logic [16:0]                    neighbor_key;
  logic [HASH_BANKS-1:0][27:0]    slot_q;
  logic                           slot_clk;
  logic [NEIGHBORS*ENTRY_W-1:0]   neighbors_q;
  logic                           neighbor_clk;
  logic                           write_q;
  logic [16:0]                    write_key_q;
  logic [9:0]                     write_site_q;
  logic                           ram_ce;
  logic [1:0]                     ram_bank;
  logic [7:0]                     ram_addr;
  logic [127:0]                   ram_wdata;
  logic [3:0][127:0]              ram_rdata;
  logic [1:0]                     read_bank_q;
  logic                           read_pending_q;
  logic                           read_clk;

  // Lowest pending slot of each walk
  function automatic logic [2:0] lowest_slot(input logic [HASH_BANKS-1:0] mask);
    logic [2:0] index;
    index = '0;
    for (int i = HASH_BANKS - 1; i >= 0; i--) begin
      if (mask[i])
        index = 3'(i);
    end
    return index;
  endfunction

  assign issue_slot = lowest_slot(issue_mask_q);
  assign answer_slot = lowest_slot(answer_mask_q);

  // Form the neighbor key. A wrapped coordinate (x 511, y 255) or one past
  // the far edge lies outside the grid, where no site is ever allocated, so
  // the lookup misses without a separate bounds check.
  always_comb begin
    logic [8:0] x;
    logic [7:0] y;
    logic [3:0] kpos;
    x = slot_q[issue_slot][18:10];
    y = slot_q[issue_slot][26:19];
    kpos = (issue_step_q < 3'd4) ? {1'b0, issue_step_q} : {1'b0, issue_step_q} + 4'd1;
    case (kpos)
      4'd0, 4'd3, 4'd6: x = x - 9'd1;
      4'd2, 4'd5, 4'd8: x = x + 9'd1;
      default: ;
    endcase
    case (kpos)
      4'd0, 4'd1, 4'd2: y = y - 8'd1;
      4'd6, 4'd7, 4'd8: y = y + 8'd1;
      default: ;
    endcase
    neighbor_key = {y, x};
  end

  // Pick the next query
  assign have_lookup = building_q && (issue_mask_q != '0);
  assign have_row = building_q && !have_lookup && (!row_wait_q || row_empty) && !row_next_q[8];
  assign advance = !query_valid || query_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_valid <= 1'b0;
    end else if (advance) begin
      query_valid <= have_lookup || have_row;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      query_op <= !have_lookup;
      query_key <= neighbor_key;
      query_row <= row_next_q[7:0];
    end
  end

  // Sort the answers. Answers return in query order, and a row query is
  // only sent once every lookup of the row before has been sent.
  assign lookup_answer = answer_valid && (answer_mask_q != '0);
  assign row_answer = answer_valid && (answer_mask_q == '0);

  // Send the next row query in the cycle of an empty row's answer
  always_comb begin
    row_empty = row_answer;
    for (int b = 0; b < HASH_BANKS; b++) begin
      if (answer_slots[32*b+27])
        row_empty = 1'b0;
    end
  end

  // Walk rows and neighbors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      building_q <= 1'b0;
      row_next_q <= '0;
      row_wait_q <= 1'b0;
      issue_mask_q <= '0;
      answer_mask_q <= '0;
      issue_step_q <= '0;
      answer_step_q <= '0;
    end else begin
      if (build_start) begin
        building_q <= 1'b1;
        row_next_q <= '0;
      end else if (building_q && row_next_q[8] && !row_wait_q && answer_mask_q == '0 && !write_q) begin
        building_q <= 1'b0;
      end

      if (row_answer) begin
        row_wait_q <= 1'b0;
        for (int b = 0; b < HASH_BANKS; b++) begin
          issue_mask_q[b] <= answer_slots[32*b+27];
          answer_mask_q[b] <= answer_slots[32*b+27];
        end
      end

      if (advance && have_row) begin
        row_next_q <= row_next_q + 9'd1;
        row_wait_q <= 1'b1;
      end

      if (advance && have_lookup) begin
        issue_step_q <= issue_step_q + 3'd1;
        if (issue_step_q == 3'd7)
          issue_mask_q[issue_slot] <= 1'b0;
      end

      if (lookup_answer) begin
        answer_step_q <= answer_step_q + 3'd1;
        if (answer_step_q == 3'd7)
          answer_mask_q[answer_slot] <= 1'b0;
      end
    end
  end

  assign build_busy = building_q;

  // Hold the bucket row
  clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (row_answer),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int b = 0; b < HASH_BANKS; b++)
      slot_q[b] <= answer_slots[32*b +: 28];
  end

  // Collect neighbor entries
  clock_gate u_neighbor_gate (
    .clk       (clk),
    .enable    (lookup_answer),
    .scan_en   (scan_en),
    .gated_clk (neighbor_clk)
  );

  // Select the field by a fixed position, because the flattened form of a
  // variable part-select here is misread by the simulator
  always_ff @(posedge neighbor_clk) begin
    for (int j = 0; j < NEIGHBORS; j++) begin
      if (answer_step_q == 3'(j))
        neighbors_q[ENTRY_W*j +: ENTRY_W] <= {answer_hit, answer_site};
    end
  end

  // Queue the word write
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_q <= 1'b0;
    else
      write_q <= lookup_answer && (answer_step_q == 3'd7);
  end

  always_ff @(posedge clk) begin
    if (lookup_answer && answer_step_q == 3'd7) begin
      write_key_q <= slot_q[answer_slot][26:10];
      write_site_q <= slot_q[answer_slot][9:0];
    end
  end

  // Share the port between build writes and sequencer reads
  assign ram_ce = write_q || read_valid;
  assign ram_bank = write_q ? write_site_q[9:8] : read_site[9:8];
  assign ram_addr = write_q ? write_site_q[7:0] : read_site[7:0];
  assign ram_wdata = {23'd0, write_key_q, neighbors_q};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x128 u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .ce           (ram_ce && ram_bank == 2'(b)),
      .we           (write_q),
      .addr         (ram_addr),
      .wdata        (ram_wdata),
      .rdata        (ram_rdata[b]),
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

  // Register the word read. The sequencer decides its next read from this
  // word, and a register keeps that decision off the macro output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_pending_q <= read_valid;
      read_done <= read_pending_q;
    end
    if (read_valid)
      read_bank_q <= read_site[9:8];
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= ram_rdata[read_bank_q];
  end

  // Port checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_q && read_valid));
      assert (!(answer_valid && answer_mask_q == '0 && !row_wait_q));
    end
  end

endmodule
