// Beat dispatch and registers

module config_regs
  import razorbill_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              head_valid,
  input  logic [63:0]       head_data,
  output logic              head_pop,

  input  logic              hold_ingest,
  input  logic              conv_busy,
  output logic              close_request,
  input  logic              close_done,
  output logic [1:0]        passes,
  output logic [11:0]       frame_dropped,

  output logic [3:0]        cfg_valid,
  output logic              cfg_weight,
  output logic [11:0]       cfg_addr,
  output logic [31:0]       cfg_data,

  output logic              insert_valid,
  input  logic              insert_ready,
  output logic [KEY_W-1:0]  insert_key,
  input  logic              insert_done,
  input  logic [SITE_W-1:0] insert_site,
  input  logic              insert_dropped,
  input  logic              insert_busy,

  output logic              update_valid,
  output logic [SITE_W-1:0] update_site,
  output logic              update_polarity,
  output logic [2:0]        update_bin,
  output logic [2:0]        update_fraction,
  input  logic              update_busy
);

  logic [1:0]        passes_q;
  logic [4:0]        bin_shift_q;
  logic [23:0]       frame_start_q;
  logic [23:0]       close_start_q;
  logic              close_beat_q;
  logic [11:0]       dropped_q;

  logic              event_q;
  logic [KEY_W-1:0]  event_key_q;
  logic              event_polarity_q;
  logic [23:0]       time_q;

  logic              bin_ready_q;
  logic [KEY_W-1:0]  bin_key_q;
  logic              bin_polarity_q;
  logic [5:0]        bin_position_q;

  logic              flight_polarity_q;
  logic [5:0]        flight_position_q;

  logic [3:0]        cfg_valid_q;
  logic              cfg_weight_q;
  logic [11:0]       cfg_addr_q;
  logic [31:0]       cfg_data_q;

  logic [1:0]        kind;
  logic [7:0]        address;
  logic              is_event;
  logic              is_weight;
  logic              is_frame_end;
  logic              is_passes;
  logic              is_bin_shift;
  logic              is_frame_start;
  logic              is_requant;
  logic              is_unused;
  logic              available;
  logic              pop_event;
  logic              pop_bin_shift;
  logic              pop_frame_start;
  logic              pop_held;
  logic              pop_unused;
  logic              pop_close;

  logic              insert_take;
  logic              bin_free;
  logic              out_of_range;
  logic              event_leave;
  logic              event_free;
  logic [23:0]       elapsed;
  logic [23:0]       shifted;
  logic [5:0]        position;
  logic              drop_range;
  logic              drop_table;
  logic [12:0]       dropped_sum;
  logic              pipeline_empty;

  // Decode the head beat
  always_comb begin
    kind = head_data[63:62];
    address = head_data[55:48];
    is_event = kind == BEAT_EVENT;
    is_weight = kind == BEAT_WEIGHT;
    is_frame_end = kind == BEAT_FRAME_END;
    is_passes = kind == BEAT_REGISTER && address == REG_PASSES;
    is_bin_shift = kind == BEAT_REGISTER && address == REG_BIN_SHIFT;
    is_frame_start = kind == BEAT_REGISTER && address == REG_FRAME_START;
    is_requant = kind == BEAT_REGISTER && address[7:6] == REG_REQUANT_BASE[7:6];
    is_unused = kind == BEAT_REGISTER && !is_passes && !is_bin_shift && !is_frame_start && !is_requant;
  end

  // Move events through the stages
  always_comb begin
    insert_take = insert_valid && insert_ready;
    bin_free = !bin_ready_q || insert_take;
    out_of_range = event_key_q[8:0] >= 9'(GRID_X) || event_key_q[16:9] >= 8'(GRID_Y);
    event_leave = event_q && (out_of_range || bin_free);
    event_free = !event_q || event_leave;
  end

  // Choose the beat to pop. BIN_SHIFT and FRAME_START writes wait until the
  // event ahead of them has been binned, and the beats that the convolution
  // reads wait while it runs.
  always_comb begin
    available = head_valid && !hold_ingest;
    pop_event = available && is_event && event_free;
    pop_bin_shift = available && is_bin_shift && event_free;
    pop_frame_start = available && is_frame_start && event_free;
    pop_held = available && (is_weight || is_passes || is_requant) && !conv_busy;
    pop_unused = available && is_unused;
    pop_close = close_done && close_beat_q;
    head_pop = pop_event || pop_bin_shift || pop_frame_start || pop_held || pop_unused || pop_close;
  end

  // Write the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passes_q <= '0;
      bin_shift_q <= '0;
      frame_start_q <= '0;
    end else begin
      if (pop_held && is_passes)
        passes_q <= head_data[1:0];
      if (pop_bin_shift)
        bin_shift_q <= head_data[4:0];
      if (close_done)
        frame_start_q <= close_start_q;
      else if (pop_frame_start)
        frame_start_q <= head_data[23:0];
    end
  end

  // Take an event
  always_ff @(posedge clk) begin
    if (!rst_n)
      event_q <= 1'b0;
    else if (pop_event)
      event_q <= 1'b1;
    else if (event_leave)
      event_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pop_event) begin
      event_key_q <= head_data[16:0];
      event_polarity_q <= head_data[17];
      time_q <= head_data[41:18];
    end
  end

  // Find the bin position in eighths of a bin
  always_comb begin
    elapsed = time_q - frame_start_q;
    shifted = elapsed >> bin_shift_q;
    position = shifted > 24'd56 ? 6'd56 : shifted[5:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bin_ready_q <= 1'b0;
    else if (event_leave && !out_of_range)
      bin_ready_q <= 1'b1;
    else if (insert_take)
      bin_ready_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (event_leave && !out_of_range) begin
      bin_key_q <= event_key_q;
      bin_polarity_q <= event_polarity_q;
      bin_position_q <= position;
    end
  end

  // Hold the bin of the event in the hash
  always_ff @(posedge clk) begin
    if (insert_take) begin
      flight_polarity_q <= bin_polarity_q;
      flight_position_q <= bin_position_q;
    end
  end

  assign insert_valid = bin_ready_q;
  assign insert_key = bin_key_q;

  always_comb begin
    update_valid = insert_done && !insert_dropped;
    update_site = insert_site;
    update_polarity = flight_polarity_q;
    update_bin = flight_position_q[5:3];
    update_fraction = flight_position_q[2:0];
  end

  // Count dropped events
  always_comb begin
    drop_range = event_leave && out_of_range;
    drop_table = insert_done && insert_dropped;
    dropped_sum = {1'b0, dropped_q} + {12'd0, drop_range} + {12'd0, drop_table};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || close_done)
      dropped_q <= '0;
    else if (dropped_sum[12])
      dropped_q <= '1;
    else
      dropped_q <= dropped_sum[11:0];
  end

  // Request a close
  always_comb begin
    pipeline_empty = !event_q && !bin_ready_q && !insert_busy && !update_busy;
    close_request = head_valid && is_frame_end && pipeline_empty && !conv_busy && !hold_ingest;
  end

  // Keep the frame end through its close. A link reset in a close empties
  // the FIFO under the beat, so its timestamp is kept here and close_done
  // pops the head only while the beat has stayed in view.
  always_ff @(posedge clk) begin
    if (close_request)
      close_start_q <= head_data[41:18];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      close_beat_q <= 1'b0;
    else if (close_request)
      close_beat_q <= 1'b1;
    else if (!head_valid || close_done)
      close_beat_q <= 1'b0;
  end

  // Forward weights and scales
  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_valid_q <= '0;
    else if (pop_held && is_weight)
      cfg_valid_q <= 4'b0001 << head_data[47:46];
    else if (pop_held && is_requant)
      cfg_valid_q <= 4'b0001 << address[5:4];
    else
      cfg_valid_q <= '0;
  end

  always_ff @(posedge clk) begin
    if (pop_held && is_weight) begin
      cfg_weight_q <= 1'b1;
      cfg_addr_q <= {head_data[45:44], head_data[43:36], head_data[35:34]};
      cfg_data_q <= head_data[31:0];
    end else if (pop_held && is_requant) begin
      cfg_weight_q <= 1'b0;
      cfg_addr_q <= {8'd0, address[3:0]};
      cfg_data_q <= head_data[31:0];
    end
  end

  assign passes = passes_q;
  assign frame_dropped = dropped_q;
  assign cfg_valid = cfg_valid_q;
  assign cfg_weight = cfg_weight_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_data = cfg_data_q;

endmodule
