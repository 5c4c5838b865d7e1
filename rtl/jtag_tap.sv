// Test access port

module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_request,
  input  logic        bist_done,
  input  logic [63:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // Instructions
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h15CE0001;

  tap_state_t  state_q;
  tap_state_t  state_next;
  logic [3:0]  ir_q;
  logic [3:0]  ir_shift_q;
  logic [64:0] dr_shift_q;
  logic        request_q;
  logic        done_sync;
  logic        tdo_next;
  logic        tdo_q;

  // State transitions
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // Controller, instruction and request
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
      ir_q <= IR_IDCODE;
      request_q <= 1'b0;
    end else begin
      state_q <= state_next;
      if (state_q == TEST_LOGIC_RESET) begin
        ir_q <= IR_IDCODE;
        request_q <= 1'b0;
      end else if (state_q == UPDATE_IR) begin
        ir_q <= ir_shift_q;
      end else if (state_q == UPDATE_DR && ir_q == IR_MBIST_CTRL) begin
        request_q <= dr_shift_q[0];
      end
    end
  end

  sync_bit u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  // Instruction shift
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR)
      ir_shift_q <= IR_CAPTURE;
    else if (state_q == SHIFT_IR)
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
  end

  // Data shift, with tdi entering at the selected length. The fail flags are
  // static once done is set, so they are sampled here without a synchronizer.
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IR_IDCODE:       dr_shift_q <= {33'd0, IDCODE_VALUE};
        IR_MBIST_CTRL:   dr_shift_q <= {64'd0, request_q};
        IR_MBIST_STATUS: dr_shift_q <= {done_sync ? bist_fail : 64'd0, done_sync};
        default:         dr_shift_q <= 65'd0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (ir_q)
        IR_IDCODE:       dr_shift_q <= {33'd0, tdi, dr_shift_q[31:1]};
        IR_MBIST_STATUS: dr_shift_q <= {tdi, dr_shift_q[64:1]};
        default:         dr_shift_q <= {64'd0, tdi};
      endcase
    end
  end

  // Drive tdo on the falling edge
  always_comb begin
    if (state_q == SHIFT_IR)
      tdo_next = ir_shift_q[0];
    else if (state_q == SHIFT_DR)
      tdo_next = dr_shift_q[0];
    else
      tdo_next = 1'b0;
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo_q <= 1'b0;
    else
      tdo_q <= tdo_next;
  end

  assign tdo = tdo_q;
  assign bist_request = request_q;

endmodule
