// Coordinate hash

module coordinate_hash
  import razorbill_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               insert_valid,
  output logic               insert_ready,
  input  logic [KEY_W-1:0]   insert_key,
  output logic               insert_done,
  output logic [SITE_W-1:0]  insert_site,
  output logic               insert_dropped,
  output logic               insert_busy,

  input  logic               query_valid,
  output logic               query_ready,
  input  logic               query_op,
  input  logic [KEY_W-1:0]   query_key,
  input  logic [7:0]         query_row,
  output logic               answer_valid,
  output logic               answer_hit,
  output logic [SITE_W-1:0]  answer_site,
  output logic [255:0]       answer_slots,

  input  logic               clear_start,
  output logic               clear_busy,
  output logic [SITE_W:0]    site_count,

  input  logic               bist_sel,
  input  logic               bist_en,
  input  logic               bist_we,
  input  logic [7:0]         bist_addr,
  input  logic [3:0]         bist_pattern,
  input  logic               bist_cmp,
  input  logic               bist_clear,
  output logic [HASH_BANKS-1:0] bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    COMPARE,
    DECIDE,
    CLEAR
  } state_t;

  typedef enum logic [1:0] {
    OP_INSERT,
    OP_LOOKUP,
    OP_ROW
  } op_t;

  state_t                 state_q;
  op_t                    op_q;
  logic [KEY_W-1:0]       key_q;
  logic [7:0]             row_q;
  logic [SITE_W:0]        count_q;

  logic [31:0]            slot_word [HASH_BANKS];
  logic [HASH_BANKS-1:0]  slot_match;
  logic [HASH_BANKS-1:0]  slot_empty;
  logic [HASH_BANKS-1:0]  first_empty;
  logic [SITE_W-1:0]      match_site;

  logic                   hit_q;
  logic [SITE_W-1:0]      hit_site_q;
  logic [HASH_BANKS-1:0]  first_empty_q;
  logic                   any_empty_q;

  logic                   probe;
  logic                   finish;
  logic                   allocate;
  logic                   free;
  logic                   take_query;
  logic                   take_insert;
  logic [KEY_W-1:0]       next_key;
  logic [7:0]             next_row;

  logic [HASH_BANKS-1:0]  macro_ce;
  logic                   macro_we;
  logic [31:0]            macro_wdata;

  // Hash a key to its row, (x + 37 y) mod 256, where x[8] drops out
  function automatic logic [7:0] bucket_row(input logic [7:0] x, input logic [7:0] y);
    return x + {y[2:0], 5'd0} + {y[5:0], 2'd0} + y;
  endfunction

  // Decide the current access
  always_comb begin
    probe = state_q == DECIDE && op_q != OP_ROW && !hit_q && !any_empty_q;
    finish = state_q == DECIDE && !probe;
    allocate = finish && op_q == OP_INSERT && !hit_q && !count_q[SITE_W];
    free = (state_q == IDLE || finish) && !clear_start;
    take_query = free && query_valid;
    take_insert = free && insert_valid && !query_valid;
  end

  // Select the next request
  always_comb begin
    if (query_valid) begin
      next_key = query_key;
      next_row = query_op ? query_row : bucket_row(query_key[7:0], query_key[16:9]);
    end else begin
      next_key = insert_key;
      next_row = bucket_row(insert_key[7:0], insert_key[16:9]);
    end
  end

  // Sequence the accesses. An insert or lookup accepted at edge A reads
  // its row at A+1 (E0), registers the compare at A+2 (E1) and, at A+3
  // (E2), writes a new slot while the next request is accepted. A full row
  // without a hit reads the next row at A+4, three cycles a probe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else if (clear_start) begin
      state_q <= CLEAR;
    end else begin
      case (state_q)
        IDLE,
        DECIDE: begin
          if (probe || take_query || take_insert)
            state_q <= READ;
          else
            state_q <= IDLE;
        end
        READ: begin
          state_q <= COMPARE;
        end
        COMPARE: begin
          state_q <= DECIDE;
        end
        CLEAR: begin
          if (row_q == 8'd255)
            state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Load the request, step the probe and the clear
  always_ff @(posedge clk) begin
    if (clear_start) begin
      row_q <= '0;
    end else if (probe || state_q == CLEAR) begin
      row_q <= row_q + 8'd1;
    end else if (take_query || take_insert) begin
      row_q <= next_row;
      key_q <= next_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      op_q <= OP_INSERT;
    else if (take_query)
      op_q <= query_op ? OP_ROW : OP_LOOKUP;
    else if (take_insert)
      op_q <= OP_INSERT;
  end

  // Count allocated sites
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start)
      count_q <= '0;
    else if (allocate)
      count_q <= count_q + 1'b1;
  end

  // Compare all slots of the row. The macro data settles about 240 ps
  // after the clock, so the compares and selects stay flat and their
  // registers load every cycle without an enable. A key sits in one slot
  // at most, which lets the matching sites be ORed.
  always_comb begin
    match_site = '0;
    for (int b = 0; b < HASH_BANKS; b++) begin
      slot_match[b] = slot_word[b][27] && slot_word[b][26:10] == key_q;
      slot_empty[b] = !slot_word[b][27];
      match_site = match_site | (slot_word[b][9:0] & {SITE_W{slot_match[b]}});
    end
    for (int b = 0; b < HASH_BANKS; b++) begin
      first_empty[b] = slot_empty[b];
      for (int a = 0; a < b; a++) begin
        first_empty[b] = first_empty[b] & !slot_empty[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    hit_q <= |slot_match;
    hit_site_q <= match_site;
    first_empty_q <= first_empty;
    any_empty_q <= |slot_empty;
  end

  // Drive the banks
  always_comb begin
    for (int b = 0; b < HASH_BANKS; b++) begin
      macro_ce[b] = state_q == READ || state_q == CLEAR || (allocate && first_empty_q[b]);
    end
    macro_we = state_q == CLEAR || allocate;
    macro_wdata = '0;
    if (state_q != CLEAR)
      macro_wdata = {4'd0, 1'b1, key_q, count_q[SITE_W-1:0]};
  end

  for (genvar b = 0; b < HASH_BANKS; b++) begin : g_bank
    sram_256x32 u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .ce           (macro_ce[b]),
      .we           (macro_we),
      .addr         (row_q),
      .wdata        (macro_wdata),
      .rdata        (slot_word[b]),
      .bist_sel     (bist_sel),
      .bist_en      (bist_en),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_cmp     (bist_cmp),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[b])
    );

    assign answer_slots[32*b +: 32] = slot_word[b];
  end

  // Report the insert
  always_comb begin
    insert_ready = free && !query_valid;
    insert_done = finish && op_q == OP_INSERT;
    insert_site = hit_q ? hit_site_q : count_q[SITE_W-1:0];
    insert_dropped = !hit_q && count_q[SITE_W];
    insert_busy = state_q != IDLE && state_q != CLEAR && op_q == OP_INSERT;
  end

  // Report the query at the third edge after the one that accepts it, and
  // three edges later for each further row probed. The slots of a row read
  // stay on answer_slots until the next read.
  always_comb begin
    query_ready = free;
    answer_valid = finish && op_q != OP_INSERT;
    answer_hit = hit_q && op_q == OP_LOOKUP;
    answer_site = hit_site_q;
  end

  assign clear_busy = state_q == CLEAR;
  assign site_count = count_q;

  // Check one slot per key
  always_ff @(posedge clk) begin
    if (rst_n && !bist_sel && state_q == COMPARE)
      assert ($onehot0(slot_match));
  end

endmodule
