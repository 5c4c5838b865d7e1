// Requantize

module requantize
  import razorbill_pkg::*;
#(
  localparam int OUTPUTS = CHANNELS / PARTITIONS,
  localparam int RESULT_W = ACC_W - 1
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic [OUTPUTS-1:0][RESULT_W-1:0] acc,
  input  logic [OUTPUTS-1:0][7:0]          scale,
  input  logic [OUTPUTS-1:0][4:0]          shift,
  input  logic                             scale_load,
  input  logic                             output_load,
  output logic [SLICE_W-1:0]               feature
);

  // A 24-bit sum times an unsigned byte fits 32 bits signed
  localparam int SCALED_W = 32;

  logic [OUTPUTS-1:0][SCALED_W-1:0] scaled_q;
  logic [OUTPUTS-1:0][SCALED_W:0]   halves;
  logic [OUTPUTS-1:0][7:0]          rounded;
  logic [OUTPUTS-1:0][6:0]          clipped;
  logic [OUTPUTS-1:0][6:0]          feature_q;
  logic                             scale_clk;
  logic                             output_clk;

  // Scale
  clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (scale_load),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    for (int o = 0; o < OUTPUTS; o++) begin
      scaled_q[o] <= SCALED_W'($signed(acc[o]) * $signed({1'b0, scale[o]}));
    end
  end

  // The scaled sum is shifted one place less than asked and then rounded
  // with its last bit, which equals adding 2^(shift-1) before the shift and
  // leaves the value unchanged for a shift of 0. This keeps the wide adder
  // out of both stages.
  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      halves[o] = (SCALED_W + 1)'($signed({scaled_q[o], 1'b0}) >>> shift[o]);
      rounded[o] = halves[o][7:0] + 8'd1;
      if (halves[o][SCALED_W])
        clipped[o] = '0;
      else if (|halves[o][SCALED_W-1:8] || &halves[o][7:0])
        clipped[o] = '1;
      else
        clipped[o] = rounded[o][7:1];
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    feature_q <= clipped;
  end

  // Bit 7 of every channel is always 0
  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      feature[8*o +: 8] = {1'b0, feature_q[o]};
    end
  end

endmodule
