// Partition control

module partition_control
  import razorbill_pkg::*;
#(
  localparam int OUTPUTS = CHANNELS / PARTITIONS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         gather_req_valid,
  input  logic [SITE_W-1:0]            gather_req_site,
  input  logic                         gather_req_bank,
  output logic                         gather_slice_valid,
  output logic [SLICE_W-1:0]           gather_slice_data,

  input  logic                         row_valid,
  input  logic [ROW_W-1:0]             row_data,
  input  logic [3:0]                   row_kpos,
  input  logic                         row_first,
  input  logic                         row_last,
  input  logic [SITE_W-1:0]            row_site,
  input  logic                         row_out_bank,
  input  logic                         row_copy,

  output logic                         feat_valid,

  input  logic                         cfg_valid,
  input  logic                         cfg_weight,
  input  logic [11:0]                  cfg_addr,
  input  logic [31:0]                  cfg_data,

  input  logic                         bist_sel,
  input  logic                         bist_en,
  input  logic                         bist_we,
  input  logic [7:0]                   bist_addr,
  input  logic [3:0]                   bist_pattern,
  input  logic                         bist_cmp,
  input  logic                         bist_clear,
  output logic [PART_MACROS-1:0]       bist_fail,

  output logic                         command_sel,
  output logic                         command_enable,
  output logic                         command_write,
  output logic [7:0]                   command_addr,
  output logic [3:0]                   command_pattern,
  output logic                         command_compare,
  output logic                         command_clear,
  input  logic [PART_MACROS-1:0]       macro_fail,

  output logic                         weight_config_valid,
  output logic [11:0]                  config_addr,
  output logic [31:0]                  config_data,
  output logic [3:0]                   weight_read,
  output logic [7:0]                   weight_read_addr,

  output logic [ROW_W-1:0]             operand_row,
  output logic                         operand_load,
  output logic                         operand_shift,
  output logic                         product_enable,
  output logic                         product_phase,
  output logic                         accumulate,
  output logic                         accumulate_clear,
  output logic                         result_load,

  output logic                         scale_load,
  output logic                         output_load,
  output logic [OUTPUTS-1:0][7:0]      scale,
  output logic [OUTPUTS-1:0][4:0]      shift,

  output logic                         gather_valid,
  output logic                         gather_bank,
  output logic [SITE_W-1:0]            gather_site,
  input  logic [SLICE_W-1:0]           read_data,

  output logic                         result_valid,
  output logic                         result_bank,
  output logic [SITE_W-1:0]            result_site,

  output logic                         copy_valid,
  output logic                         copy_bank,
  output logic [SITE_W-1:0]            copy_site,
  output logic [SLICE_W-1:0]           copy_data
);

  localparam int SLOT_W = $clog2(PAIR_CYCLES);
  localparam logic [SLOT_W-1:0] LAST_SLOT = SLOT_W'(PAIR_CYCLES - 1);

  // Row and copy port registers
  logic                row_valid_q;
  logic                copy_valid_q;
  logic [ROW_W-1:0]    row_data_q;
  logic [SLICE_W-1:0]  copy_data_q;
  logic [3:0]          row_kpos_q;
  logic                row_first_q;
  logic                row_last_q;
  logic [SITE_W-1:0]   row_site_q;
  logic                row_bank_q;
  logic                row_clk;
  logic                copy_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
      copy_valid_q <= 1'b0;
    end else begin
      row_valid_q <= row_valid;
      copy_valid_q <= row_copy & ~row_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_kpos_q <= row_kpos;
    row_first_q <= row_first;
    row_last_q <= row_last;
    row_site_q <= row_site;
    row_bank_q <= row_out_bank;
  end

  // The row and copy registers are gated straight from their valid pins, so
  // those two pins also end at a clock gate enable.
  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_valid),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data_q <= row_data;
  end

  // A copy has its own data register, because the operand still loads from
  // the row register in the cycle after a row is captured.
  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (row_copy),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_data_q <= row_data[SLICE_W-1:0];
  end

  assign operand_row = row_data_q;
  assign copy_valid = copy_valid_q;
  assign copy_bank = row_bank_q;
  assign copy_site = row_site_q;
  assign copy_data = copy_data_q;

  // Pair state
  logic                pair_active_q;
  logic [SLOT_W-1:0]   slot_q;
  logic [3:0]          pair_kpos_q;
  logic                pair_last_q;
  logic [SITE_W-1:0]   pair_site_q;
  logic                pair_bank_q;
  logic                pair_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_active_q <= 1'b0;
      slot_q <= '0;
    end else if (row_valid_q) begin
      pair_active_q <= 1'b1;
      slot_q <= SLOT_W'(1);
    end else if (pair_active_q) begin
      slot_q <= slot_q + SLOT_W'(1);
      if (slot_q == LAST_SLOT)
        pair_active_q <= 1'b0;
    end
  end

  clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (row_valid_q),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_kpos_q <= row_kpos_q;
    pair_last_q <= row_last_q;
    pair_site_q <= row_site_q;
    pair_bank_q <= row_bank_q;
  end

  // Weight read of this cycle
  logic                read_valid;
  logic [SLOT_W-1:0]   read_slot;
  logic [3:0]          read_kpos;
  logic                read_first;
  logic                read_final;
  logic                weight_step;

  always_comb begin
    read_valid = row_valid_q | pair_active_q;
    read_slot = row_valid_q ? '0 : slot_q;
    read_kpos = row_valid_q ? row_kpos_q : pair_kpos_q;
    read_first = row_valid_q & row_first_q;
    read_final = pair_active_q & pair_last_q & slot_q == LAST_SLOT;
  end

  if (MAC_LANES == 64) begin : g_full_read
    assign weight_read = {4{read_valid}};
    assign weight_read_addr = {read_kpos, read_slot};
    assign weight_step = 1'b1;
    assign product_phase = 1'b0;
  end else begin : g_half_read
    logic read_phase;
    logic weight_phase_q;
    logic product_phase_q;

    // Macros 0 and 1 in even slots, 2 and 3 in odd slots
    assign read_phase = read_slot[0];
    assign weight_read = read_valid ? (read_phase ? 4'b1100 : 4'b0011) : 4'b0000;
    assign weight_read_addr = {read_kpos, read_slot[SLOT_W-1:1]};

    always_ff @(posedge clk) begin
      weight_phase_q <= read_phase;
      product_phase_q <= weight_phase_q;
    end

    // The operand steps after odd slots only
    assign weight_step = ~weight_phase_q;
    assign product_phase = product_phase_q;
  end

  // Site of the result, held until the write. The next site's last read
  // comes at least PAIR_CYCLES later.
  logic                result_bank_q;
  logic [SITE_W-1:0]   result_site_q;

  always_ff @(posedge clk) begin
    if (read_final) begin
      result_bank_q <= pair_bank_q;
      result_site_q <= pair_site_q;
    end
  end

  // Slot pipeline: weight register, product, accumulator
  logic                weight_valid_q;
  logic                weight_first_q;
  logic                weight_final_q;
  logic                weight_start_q;
  logic                product_valid_q;
  logic                product_first_q;
  logic                product_final_q;
  logic                sum_valid_q;
  logic                sum_first_q;
  logic                sum_final_q;
  logic                result_load_q;
  logic                scale_load_q;
  logic                output_load_q;
  logic                feat_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
      result_load_q <= 1'b0;
      scale_load_q <= 1'b0;
      output_load_q <= 1'b0;
      feat_valid_q <= 1'b0;
    end else begin
      weight_valid_q <= read_valid;
      product_valid_q <= weight_valid_q;
      sum_valid_q <= product_valid_q;
      result_load_q <= sum_valid_q & sum_final_q;
      scale_load_q <= result_load_q;
      output_load_q <= scale_load_q;
      feat_valid_q <= output_load_q;
    end
  end

  always_ff @(posedge clk) begin
    weight_first_q <= read_first;
    weight_final_q <= read_final;
    weight_start_q <= row_valid_q;
    product_first_q <= weight_first_q;
    product_final_q <= weight_final_q;
    sum_first_q <= product_first_q;
    sum_final_q <= product_final_q;
  end

  // Load the operand, then shift it a byte each step
  assign operand_load = weight_valid_q & weight_start_q;
  assign operand_shift = weight_valid_q & ~weight_start_q & weight_step;
  assign product_enable = product_valid_q;
  assign accumulate = sum_valid_q;
  assign accumulate_clear = sum_first_q;
  assign result_load = result_load_q;
  assign scale_load = scale_load_q;
  assign output_load = output_load_q;

  // Result write and feature output
  assign result_valid = feat_valid_q;
  assign result_bank = result_bank_q;
  assign result_site = result_site_q;
  assign feat_valid = feat_valid_q;

  // Gather port, macro read and slice register
  logic                gather_valid_q;
  logic                gather_bank_q;
  logic [SITE_W-1:0]   gather_site_q;
  logic                gather_read_q;
  logic                slice_valid_q;
  logic [SLICE_W-1:0]  slice_q;
  logic                slice_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid_q <= 1'b0;
      gather_read_q <= 1'b0;
      slice_valid_q <= 1'b0;
    end else begin
      gather_valid_q <= gather_req_valid;
      gather_read_q <= gather_valid_q;
      slice_valid_q <= gather_read_q;
    end
  end

  always_ff @(posedge clk) begin
    gather_bank_q <= gather_req_bank;
    gather_site_q <= gather_req_site;
  end

  clock_gate u_slice_gate (
    .clk       (clk),
    .enable    (gather_read_q),
    .scan_en   (scan_en),
    .gated_clk (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_q <= read_data;
  end

  assign gather_valid = gather_valid_q;
  assign gather_bank = gather_bank_q;
  assign gather_site = gather_site_q;
  assign gather_slice_valid = slice_valid_q;
  assign gather_slice_data = slice_q;

  // Configuration port register
  logic                cfg_valid_q;
  logic                cfg_weight_q;
  logic [11:0]         cfg_addr_q;
  logic [31:0]         cfg_data_q;
  logic                cfg_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_valid_q <= 1'b0;
    else
      cfg_valid_q <= cfg_valid;
  end

  clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (cfg_valid),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_weight_q <= cfg_weight;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  assign weight_config_valid = cfg_valid_q & cfg_weight_q;
  assign config_addr = cfg_addr_q;
  assign config_data = cfg_data_q;

  // REQUANT registers, scale 1 and shift 0 after reset
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_requant
    logic        write;
    logic        requant_clk;
    logic [12:0] requant_q;

    assign write = cfg_valid_q && !cfg_weight_q && cfg_addr_q[3:0] == 4'(o);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (requant_clk)
    );

    always_ff @(posedge requant_clk) begin
      if (!rst_n)
        requant_q <= 13'h0001;
      else
        requant_q <= cfg_data_q[12:0];
    end

    assign scale[o] = requant_q[7:0];
    assign shift[o] = requant_q[12:8];
  end

  // Memory test command and fail flags
  logic                command_sel_q;
  logic                command_enable_q;
  logic                command_write_q;
  logic [7:0]          command_addr_q;
  logic [3:0]          command_pattern_q;
  logic                command_compare_q;
  logic                command_clear_q;
  logic [PART_MACROS-1:0] fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_sel_q <= 1'b0;
      command_enable_q <= 1'b0;
      command_write_q <= 1'b0;
      command_compare_q <= 1'b0;
      command_clear_q <= 1'b0;
    end else begin
      command_sel_q <= bist_sel;
      command_enable_q <= bist_en;
      command_write_q <= bist_we;
      command_compare_q <= bist_cmp;
      command_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    command_addr_q <= bist_addr;
    command_pattern_q <= bist_pattern;
    fail_q <= macro_fail;
  end

  assign command_sel = command_sel_q;
  assign command_enable = command_enable_q;
  assign command_write = command_write_q;
  assign command_addr = command_addr_q;
  assign command_pattern = command_pattern_q;
  assign command_compare = command_compare_q;
  assign command_clear = command_clear_q;
  assign bist_fail = fail_q;

endmodule
