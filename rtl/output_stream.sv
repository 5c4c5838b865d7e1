// Output stream

module output_stream
  import razorbill_pkg::*;
(
  input  logic               clk,
  input  logic               rst_quiet_n,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               hold,

  output logic               room,
  input  logic               reserve_valid,
  input  logic [8:0]         reserve_x,
  input  logic [7:0]         reserve_y,
  input  logic               reserve_last,
  input  logic               reserve_empty,
  input  logic [11:0]        reserve_dropped,
  input  logic               result_valid,
  input  logic [ROW_W-1:0]   result_data,

  output logic               m_axis_tvalid,
  input  logic               m_axis_tready,
  output logic [SLICE_W-1:0] m_axis_tdata,
  output logic               m_axis_tlast,
  output logic [31:0]        m_axis_tuser
);

  localparam int DEPTH = 4;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int CHANNEL_BITS = 7;
  localparam int STORED_W = ROW_W / 8 * CHANNEL_BITS;

  logic [INDEX_W:0]              reserve_ptr_q;
  logic [INDEX_W:0]              fill_ptr_q;
  logic [INDEX_W:0]              head_ptr_q;
  logic [INDEX_W-1:0]            head;
  logic [1:0]                    slice_q;
  logic [DEPTH-1:0][8:0]         entry_x_q;
  logic [DEPTH-1:0][7:0]         entry_y_q;
  logic [DEPTH-1:0]              entry_last_q;
  logic [DEPTH-1:0]              entry_empty_q;
  logic [DEPTH-1:0][11:0]        entry_dropped_q;
  logic [DEPTH-1:0][ROW_W-1:0]   entry_data;
  logic                          fill;
  logic                          available;
  logic                          beat_load;
  logic                          head_empty;
  logic                          head_done;
  logic                          beat_last;
  logic [SLICE_W-1:0]            beat_data;

  // Entries reserved at issue, filled by results in issue order
  assign room = (reserve_ptr_q - head_ptr_q) != (INDEX_W + 1)'(DEPTH);
  assign fill = result_valid || (reserve_valid && reserve_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_ptr_q <= '0;
      fill_ptr_q <= '0;
    end else begin
      if (reserve_valid)
        reserve_ptr_q <= reserve_ptr_q + 1'b1;
      if (fill)
        fill_ptr_q <= fill_ptr_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_valid) begin
      entry_x_q[reserve_ptr_q[INDEX_W-1:0]] <= reserve_x;
      entry_y_q[reserve_ptr_q[INDEX_W-1:0]] <= reserve_y;
      entry_last_q[reserve_ptr_q[INDEX_W-1:0]] <= reserve_last;
      entry_empty_q[reserve_ptr_q[INDEX_W-1:0]] <= reserve_empty;
      entry_dropped_q[reserve_ptr_q[INDEX_W-1:0]] <= reserve_dropped;
    end
  end

  // Result data, one gated bank per entry
  // Requantized channels lie in 0 to 127, so bit 7 of every byte is 0 and
  // is not stored.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                entry_clk;
    logic [STORED_W-1:0] data_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (result_valid && fill_ptr_q[INDEX_W-1:0] == INDEX_W'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    for (genvar b = 0; b < ROW_W / 8; b++) begin : g_byte
      always_ff @(posedge entry_clk) begin
        data_q[CHANNEL_BITS*b +: CHANNEL_BITS] <= result_data[8*b +: CHANNEL_BITS];
      end

      assign entry_data[i][8*b +: 8] = {1'b0, data_q[CHANNEL_BITS*b +: CHANNEL_BITS]};
    end
  end

  // Next beat from the head entry
  assign head = head_ptr_q[INDEX_W-1:0];
  assign available = fill_ptr_q != head_ptr_q;
  assign beat_load = available && !hold && (!m_axis_tvalid || m_axis_tready);
  assign head_empty = entry_empty_q[head];
  assign head_done = head_empty || (slice_q == 2'd3);
  assign beat_last = entry_last_q[head] && head_done;
  assign beat_data = head_empty ? '0 : entry_data[head][SLICE_W*slice_q +: SLICE_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr_q <= '0;
      slice_q <= '0;
    end else if (beat_load) begin
      if (head_done) begin
        head_ptr_q <= head_ptr_q + 1'b1;
        slice_q <= '0;
      end else begin
        slice_q <= slice_q + 1'b1;
      end
    end
  end

  // Stream port. The quiet reset drops valid one cycle ahead of the rest,
  // so a beat taken at that edge is whole on both sides.
  always_ff @(posedge clk) begin
    if (!rst_quiet_n)
      m_axis_tvalid <= 1'b0;
    else if (beat_load)
      m_axis_tvalid <= 1'b1;
    else if (m_axis_tready)
      m_axis_tvalid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else if (beat_load) begin
      m_axis_tlast <= beat_last;
      m_axis_tuser <= {beat_last ? entry_dropped_q[head] : 12'd0, head_empty, slice_q,
                       entry_y_q[head], entry_x_q[head]};
    end
    if (beat_load)
      m_axis_tdata <= beat_data;
  end

  // Entry order checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(reserve_valid && !room));
      assert (!(result_valid && fill_ptr_q == reserve_ptr_q));
      assert (!(result_valid && reserve_valid && reserve_empty));
    end
  end

endmodule
