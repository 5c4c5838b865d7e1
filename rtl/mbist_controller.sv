// Memory test controller

module mbist_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_request,
  output logic       bist_sel,
  output logic       bist_en,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic [3:0] bist_pattern,
  output logic       bist_cmp,
  output logic       bist_clear,
  output logic       bist_busy,
  output logic       bist_done
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CLEAR,
    PHASE_RUN,
    PHASE_DRAIN,
    PHASE_DONE
  } phase_t;

  // March C- elements
  localparam logic [2:0] ELEMENT_W0 = 3'd0;
  localparam logic [2:0] ELEMENT_R0_W1_UP = 3'd1;
  localparam logic [2:0] ELEMENT_R1_W0_UP = 3'd2;
  localparam logic [2:0] ELEMENT_R0_W1_DOWN = 3'd3;
  localparam logic [2:0] ELEMENT_R1_W0_DOWN = 3'd4;
  localparam logic [2:0] ELEMENT_R0 = 3'd5;

  logic       request;
  logic       armed_q;
  logic       start;
  logic       abort;
  phase_t     phase_q;
  phase_t     phase_next;
  logic [2:0] background_q;
  logic [2:0] background_next;
  logic [2:0] element_q;
  logic [2:0] element_next;
  logic       step_q;
  logic       step_next;
  logic [7:0] address_q;
  logic [7:0] address_next;
  logic       down;
  logic       two_steps;
  logic       last_address;
  logic       write_next;
  logic       invert_next;
  logic       sel_q;
  logic       en_q;
  logic       we_q;
  logic [3:0] pattern_q;
  logic       cmp_q;
  logic       clear_q;
  logic       busy_q;
  logic       done_q;

  sync_bit u_request_sync (
    .clk (clk),
    .d   (bist_request),
    .q   (request)
  );

  // The request must be seen low after reset before a rising edge starts a
  // run, from idle or after a finished run.
  always_ff @(posedge clk) begin
    if (!rst_n)
      armed_q <= 1'b0;
    else
      armed_q <= ~request;
  end

  assign start = armed_q & request & ((phase_q == PHASE_IDLE) || (phase_q == PHASE_DONE));
  assign abort = ~request & busy_q;

  // Current element
  always_comb begin
    down = (element_q == ELEMENT_R0_W1_DOWN) || (element_q == ELEMENT_R1_W0_DOWN);
    two_steps = (element_q != ELEMENT_W0) && (element_q != ELEMENT_R0);
    last_address = down ? (address_q == 8'd0) : (address_q == 8'd255);
  end

  // Step through the march
  always_comb begin
    phase_next = phase_q;
    background_next = background_q;
    element_next = element_q;
    step_next = step_q;
    address_next = address_q;

    case (phase_q)
      PHASE_IDLE, PHASE_DONE: begin
        if (start)
          phase_next = PHASE_CLEAR;
      end

      PHASE_CLEAR: begin
        phase_next = PHASE_RUN;
        background_next = 3'd0;
        element_next = ELEMENT_W0;
        step_next = 1'b0;
        address_next = 8'd0;
      end

      PHASE_RUN: begin
        if (two_steps && !step_q) begin
          step_next = 1'b1;
        end else begin
          step_next = 1'b0;
          if (!last_address) begin
            address_next = down ? address_q - 8'd1 : address_q + 8'd1;
          end else if (element_q != ELEMENT_R0) begin
            element_next = element_q + 3'd1;
            if (element_next == ELEMENT_R0_W1_DOWN || element_next == ELEMENT_R1_W0_DOWN)
              address_next = 8'd255;
            else
              address_next = 8'd0;
          end else if (background_q != 3'd7) begin
            background_next = background_q + 3'd1;
            element_next = ELEMENT_W0;
            address_next = 8'd0;
          end else begin
            phase_next = PHASE_DRAIN;
            address_next = 8'd0;
          end
        end
      end

      // Wait for the last compares to reach every fail flag before done.
      PHASE_DRAIN: begin
        address_next = address_q + 8'd1;
        if (address_q == 8'd7)
          phase_next = PHASE_DONE;
      end

      default: begin
      end
    endcase

    if (abort)
      phase_next = PHASE_IDLE;
  end

  // Operation of the next cycle
  always_comb begin
    write_next = (element_next == ELEMENT_W0) || step_next;
    if (write_next)
      invert_next = (element_next == ELEMENT_R0_W1_UP) || (element_next == ELEMENT_R0_W1_DOWN);
    else
      invert_next = (element_next == ELEMENT_R1_W0_UP) || (element_next == ELEMENT_R1_W0_DOWN);
  end

  // Sequencer state
  always_ff @(posedge clk) begin
    if (!rst_n)
      phase_q <= PHASE_IDLE;
    else
      phase_q <= phase_next;
    background_q <= background_next;
    element_q <= element_next;
    step_q <= step_next;
    address_q <= address_next;
  end

  // Command and status outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_q <= 1'b0;
      en_q <= 1'b0;
      cmp_q <= 1'b0;
      clear_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      sel_q <= sel_q | start;
      en_q <= (phase_next == PHASE_RUN);
      cmp_q <= (phase_next == PHASE_RUN) & ~write_next;
      clear_q <= (phase_next == PHASE_CLEAR);
      busy_q <= (phase_next == PHASE_CLEAR) || (phase_next == PHASE_RUN) || (phase_next == PHASE_DRAIN);
      done_q <= (phase_next == PHASE_DONE);
    end
    we_q <= write_next;
    pattern_q <= {invert_next, background_next};
  end

  assign bist_sel = sel_q;
  assign bist_en = en_q;
  assign bist_we = we_q;
  assign bist_addr = address_q;
  assign bist_pattern = pattern_q;
  assign bist_cmp = cmp_q;
  assign bist_clear = clear_q;
  assign bist_busy = busy_q;
  assign bist_done = done_q;

endmodule
