// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_quiet_n,
  output logic rst_n
);

  logic [1:0] sync_q;
  logic [1:0] quiet_q;
  logic       reset_q;

  // Assert at once, release on clk
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      sync_q <= 2'b00;
    else
      sync_q <= {sync_q[0], 1'b1};
  end

  // Move the assertion onto clock edges
  always_ff @(posedge clk) begin
    quiet_q <= {quiet_q[0], sync_q[1]};
    reset_q <= quiet_q[1];
  end

  assign rst_quiet_n = quiet_q[1];
  assign rst_n = reset_q;

endmodule
