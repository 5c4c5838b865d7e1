// Convolution sequencer

module conv_sequencer
  import razorbill_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_hold,

  output logic              core_ready,
  output logic              hold_ingest,
  output logic              conv_busy,
  input  logic              close_request,
  output logic              close_done,
  input  logic [1:0]        passes,
  input  logic [11:0]       frame_dropped,
  input  logic [SITE_W:0]   site_count,

  output logic              clear_start,
  input  logic              hash_clear_busy,
  input  logic              voxel_clear_busy,

  output logic              build_start,
  input  logic              build_busy,
  output logic              read_valid,
  output logic [SITE_W-1:0] read_site,
  input  logic              read_done,
  input  logic [127:0]      read_data,

  output logic              copy_valid,
  output logic [SITE_W-1:0] copy_site,
  input  logic              copy_data_valid,
  output logic [SITE_W-1:0] copy_row_site,

  output logic              pair_valid,
  output logic [SITE_W-1:0] pair_site,
  output logic              pair_bank,
  output logic [3:0]        pair_kpos,
  output logic              pair_first,
  output logic              pair_last,
  output logic [SITE_W-1:0] pair_center,
  output logic              pair_out_bank,
  output logic              pair_zero_upper,
  input  logic              feat_valid,

  input  logic              output_room,
  output logic              reserve_valid,
  output logic [8:0]        reserve_x,
  output logic [7:0]        reserve_y,
  output logic              reserve_last,
  output logic              reserve_empty,
  output logic [11:0]       reserve_dropped,
  output logic              result_valid
);

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_CLEAR_WAIT,
    STATE_IDLE,
    STATE_BUILD,
    STATE_CONV
  } state_t;

  localparam int NEIGHBORS = 8;
  localparam int TIMER_W = $clog2(PAIR_CYCLES);

  state_t               state_q;
  logic                 startup_done_q;
  logic                 core_ready_q;
  logic [SITE_W:0]      site_total_q;
  logic [1:0]           pass_total_q;
  logic [11:0]          dropped_q;
  logic [SITE_W:0]      copy_issue_q;
  logic [SITE_W:0]      copy_return_q;
  logic [1:0]           pass_q;
  logic [SITE_W-1:0]    site_q;
  logic                 issue_done_q;
  logic                 word_ready_q;
  logic                 site_active_q;
  logic [NEIGHBORS-1:0] pending_q;
  logic [TIMER_W-1:0]   timer_q;
  logic [SITE_W:0]      result_count_q;

  logic                 last_pass;
  logic                 frame_empty;
  logic                 start_close;
  logic                 build_finish;
  logic                 clear_finish;
  logic                 conv_enter;
  logic [NEIGHBORS-1:0] neighbor_valid;
  logic [2:0]           step;
  logic                 start_site;
  logic                 next_pair;
  logic                 site_final;
  logic [SITE_W-1:0]    site_next;
  logic                 site_end;
  logic                 pass_end;
  logic                 empty_reserve;

  // Frame and pass status
  assign last_pass = pass_q == pass_total_q;
  assign frame_empty = site_total_q == '0;
  assign site_final = ({1'b0, site_q} + 1'b1) == site_total_q;
  assign site_next = site_final ? '0 : site_q + 1'b1;

  for (genvar j = 0; j < NEIGHBORS; j++) begin : g_neighbor
    assign neighbor_valid[j] = read_data[11*j+10];
  end

  // Lowest pending neighbor
  always_comb begin
    step = '0;
    for (int j = NEIGHBORS - 1; j >= 0; j--) begin
      if (pending_q[j])
        step = 3'(j);
    end
  end

  // Close steps
  assign start_close = (state_q == STATE_IDLE) && close_request && !test_hold;
  assign build_finish = (state_q == STATE_BUILD) && !build_busy && (copy_return_q == site_total_q);
  assign clear_finish = (state_q == STATE_CLEAR_WAIT) && !hash_clear_busy && !voxel_clear_busy;
  assign conv_enter = clear_finish && startup_done_q;

  assign build_start = start_close;
  assign clear_start = state_q == STATE_CLEAR;
  assign close_done = conv_enter;

  // Voxel copy, in site order
  assign copy_valid = (state_q == STATE_BUILD) && (copy_issue_q != site_total_q) && !test_hold;
  assign copy_site = copy_issue_q[SITE_W-1:0];
  assign copy_row_site = copy_return_q[SITE_W-1:0];

  // Pair issue. The center pair opens a site and neighbors follow in
  // kernel order, one pair every PAIR_CYCLES.
  assign start_site = (state_q == STATE_CONV) && !frame_empty && !site_active_q && word_ready_q
                   && !issue_done_q && (timer_q == '0) && !test_hold && (!last_pass || output_room);
  assign next_pair = (state_q == STATE_CONV) && site_active_q && (timer_q == '0) && !test_hold;

  always_comb begin
    pair_valid = start_site || next_pair;
    pair_center = site_q;
    pair_bank = pass_q[0];
    pair_out_bank = !pass_q[0];
    pair_zero_upper = pass_q == 2'd0;
    pair_first = start_site;
    if (start_site) begin
      pair_site = site_q;
      pair_kpos = 4'd4;
      pair_last = neighbor_valid == '0;
    end else begin
      pair_site = read_data[11*step +: SITE_W];
      pair_kpos = (step < 3'd4) ? {1'b0, step} : {1'b0, step} + 4'd1;
      pair_last = (pending_q & ~(NEIGHBORS'(1) << step)) == '0;
    end
  end

  assign site_end = pair_valid && pair_last;

  // Fetch the next rulebook word as the current site ends
  assign read_valid = conv_enter || site_end;
  assign read_site = conv_enter ? '0 : site_next;

  // Passes end once every result is back
  assign pass_end = (state_q == STATE_CONV) && !frame_empty && issue_done_q && (result_count_q == site_total_q);

  // Output entries
  assign empty_reserve = (state_q == STATE_CONV) && frame_empty && output_room && !test_hold;
  assign reserve_valid = (start_site && last_pass) || empty_reserve;
  assign reserve_x = frame_empty ? '0 : read_data[96:88];
  assign reserve_y = frame_empty ? '0 : read_data[104:97];
  assign reserve_last = frame_empty || site_final;
  assign reserve_empty = frame_empty;
  assign reserve_dropped = dropped_q;
  assign result_valid = feat_valid && (state_q == STATE_CONV) && last_pass;

  // Ingest control
  // Register core ready, because it crosses into the link clock through a synchronizer
  always_ff @(posedge clk) begin
    if (!rst_n)
      core_ready_q <= 1'b0;
    else
      core_ready_q <= startup_done_q && !test_hold;
  end

  assign core_ready = core_ready_q;
  assign hold_ingest = test_hold || !(state_q == STATE_IDLE || state_q == STATE_CONV);
  assign conv_busy = state_q != STATE_IDLE;

  // Main state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_CLEAR;
      startup_done_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_CLEAR: begin
          state_q <= STATE_CLEAR_WAIT;
        end
        STATE_CLEAR_WAIT: begin
          if (clear_finish) begin
            state_q <= startup_done_q ? STATE_CONV : STATE_IDLE;
            startup_done_q <= 1'b1;
          end
        end
        STATE_IDLE: begin
          if (start_close)
            state_q <= STATE_BUILD;
        end
        STATE_BUILD: begin
          if (build_finish)
            state_q <= STATE_CLEAR;
        end
        STATE_CONV: begin
          if ((pass_end && last_pass) || empty_reserve)
            state_q <= STATE_IDLE;
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // Frame settings sampled at the close
  always_ff @(posedge clk) begin
    if (start_close) begin
      site_total_q <= site_count;
      pass_total_q <= passes;
      dropped_q <= frame_dropped;
    end
  end

  // Copy counters
  always_ff @(posedge clk) begin
    if (start_close) begin
      copy_issue_q <= '0;
      copy_return_q <= '0;
    end else begin
      if (copy_valid)
        copy_issue_q <= copy_issue_q + 1'b1;
      if (copy_data_valid)
        copy_return_q <= copy_return_q + 1'b1;
    end
  end

  // Site and pass walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_q <= '0;
      site_q <= '0;
      issue_done_q <= 1'b0;
      word_ready_q <= 1'b0;
      site_active_q <= 1'b0;
      pending_q <= '0;
      timer_q <= '0;
      result_count_q <= '0;
    end else if (conv_enter) begin
      pass_q <= '0;
      site_q <= '0;
      issue_done_q <= 1'b0;
      word_ready_q <= 1'b0;
      site_active_q <= 1'b0;
      pending_q <= '0;
      timer_q <= '0;
      result_count_q <= '0;
    end else begin
      if (pair_valid)
        timer_q <= TIMER_W'(PAIR_CYCLES - 1);
      else if (timer_q != '0)
        timer_q <= timer_q - 1'b1;

      if (start_site) begin
        pending_q <= neighbor_valid;
        site_active_q <= neighbor_valid != '0;
      end else if (next_pair) begin
        pending_q[step] <= 1'b0;
        site_active_q <= !pair_last;
      end

      if (read_done)
        word_ready_q <= 1'b1;

      if (site_end) begin
        site_q <= site_next;
        word_ready_q <= 1'b0;
        if (site_final)
          issue_done_q <= 1'b1;
      end

      if (pass_end) begin
        pass_q <= pass_q + 1'b1;
        issue_done_q <= 1'b0;
        result_count_q <= '0;
      end else if (feat_valid && state_q == STATE_CONV) begin
        result_count_q <= result_count_q + 1'b1;
      end
    end
  end

  // Partition results never run ahead of the issue
  always_ff @(posedge clk) begin
    if (rst_n && state_q == STATE_CONV) begin
      assert (!(feat_valid && result_count_q == site_total_q));
    end
  end

endmodule
