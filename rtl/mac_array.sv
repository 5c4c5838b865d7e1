// MAC array

module mac_array
  import razorbill_pkg::*;
#(
  localparam int OUTPUTS = CHANNELS / PARTITIONS,
  localparam int RESULT_W = ACC_W - 1
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic [ROW_W-1:0]                 row,
  input  logic [3:0][SLICE_W-1:0]          weight,
  input  logic                             operand_load,
  input  logic                             operand_shift,
  input  logic                             product_enable,
  input  logic                             product_phase,
  input  logic                             accumulate,
  input  logic                             accumulate_clear,
  input  logic                             result_load,
  output logic [OUTPUTS-1:0][RESULT_W-1:0] result
);

  localparam int GROUPS = MAC_LANES / 16;
  localparam logic [RESULT_W-1:0] RESULT_MAX = {1'b0, {(RESULT_W - 1){1'b1}}};
  localparam logic [RESULT_W-1:0] RESULT_MIN = {1'b1, {(RESULT_W - 1){1'b0}}};

  // Reject unsupported lane counts
  if (MAC_LANES != 32 && MAC_LANES != 64) begin : g_lanes_check
    $error("MAC_LANES must be 32 or 64, not %0d", MAC_LANES);
  end

  logic [3:0][SLICE_W-1:0]              operand;
  logic [GROUPS-1:0][SLICE_W-1:0]       lane_weight;
  logic [GROUPS-1:0][7:0]               lane_operand;
  logic [GROUPS-1:0][OUTPUTS-1:0][15:0] product;
  logic [OUTPUTS-1:0][ACC_W-1:0]        acc_next;
  logic [OUTPUTS-1:0][ACC_W-1:0]        acc_q;
  logic                                 acc_clk;
  logic                                 result_clk;
  logic [OUTPUTS-1:0][RESULT_W-1:0]     result_q;

  // Working operand, one byte per step out of each group
  for (genvar i = 0; i < 4; i++) begin : g_operand
    logic               operand_clk;
    logic [SLICE_W-1:0] operand_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (operand_load | operand_shift),
      .scan_en   (scan_en),
      .gated_clk (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      if (operand_load)
        operand_q <= row[SLICE_W*i +: SLICE_W];
      else
        operand_q <= {8'd0, operand_q[SLICE_W-1:8]};
    end

    assign operand[i] = operand_q;
  end

  // Lane group inputs
  for (genvar g = 0; g < GROUPS; g++) begin : g_select
    if (GROUPS == 4) begin : g_direct
      assign lane_weight[g] = weight[g];
      assign lane_operand[g] = operand[g][7:0];
    end else begin : g_alternate
      // Odd cycles take the upper two macros and channel groups
      assign lane_weight[g] = product_phase ? weight[g + 2] : weight[g];
      assign lane_operand[g] = product_phase ? operand[g + 2][7:0] : operand[g][7:0];
    end
  end

  // Products of each lane group
  for (genvar g = 0; g < GROUPS; g++) begin : g_lanes
    logic                     product_clk;
    logic [OUTPUTS-1:0][15:0] product_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (product_enable),
      .scan_en   (scan_en),
      .gated_clk (product_clk)
    );

    always_ff @(posedge product_clk) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        product_q[o] <= $signed(lane_weight[g][8*o +: 8]) * $signed(lane_operand[g]);
      end
    end

    assign product[g] = product_q;
  end

  // Sum one product of each group into the accumulator
  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      acc_next[o] = accumulate_clear ? '0 : acc_q[o];
      for (int g = 0; g < GROUPS; g++) begin
        acc_next[o] = acc_next[o] + ACC_W'($signed(product[g][o]));
      end
    end
  end

  clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (accumulate),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_q <= acc_next;
  end

  // Clamp the finished sum to 24 bits
  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int o = 0; o < OUTPUTS; o++) begin
      if (acc_q[o][ACC_W-1] == acc_q[o][ACC_W-2])
        result_q[o] <= acc_q[o][RESULT_W-1:0];
      else if (acc_q[o][ACC_W-1])
        result_q[o] <= RESULT_MIN;
      else
        result_q[o] <= RESULT_MAX;
    end
  end

  assign result = result_q;

endmodule
