// Feature gather

module feature_gather
  import razorbill_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  pair_valid,
  input  logic [SITE_W-1:0]     pair_site,
  input  logic                  pair_bank,
  input  logic [3:0]            pair_kpos,
  input  logic                  pair_first,
  input  logic                  pair_last,
  input  logic [SITE_W-1:0]     pair_center,
  input  logic                  pair_out_bank,
  input  logic                  pair_zero_upper,

  input  logic                  copy_valid,
  input  logic [SITE_W-1:0]     copy_site,
  input  logic [SLICE_W-1:0]    copy_data,

  output logic                  gather_req_valid,
  output logic [SITE_W-1:0]     gather_req_site,
  output logic                  gather_req_bank,
  input  logic [PARTITIONS-1:0] gather_slice_valid,
  input  logic [ROW_W-1:0]      gather_slice_data,

  output logic                  row_valid,
  output logic [ROW_W-1:0]      row_data,
  output logic [3:0]            row_kpos,
  output logic                  row_first,
  output logic                  row_last,
  output logic [SITE_W-1:0]     row_site,
  output logic                  row_out_bank,
  output logic                  row_copy
);

  logic [2:0]               stage_q;
  logic                     arrive;
  logic [3:0]               kpos_q;
  logic                     first_q;
  logic                     last_q;
  logic [SITE_W-1:0]        center_q;
  logic                     out_bank_q;
  logic                     zero_upper_q;
  logic                     lower_clk;
  logic                     upper_clk;
  logic [SLICE_W-1:0]       lower_q;
  logic [ROW_W-1:SLICE_W]   upper_q;

  // Send the request
  always_ff @(posedge clk) begin
    if (!rst_n)
      gather_req_valid <= 1'b0;
    else
      gather_req_valid <= pair_valid;
    if (pair_valid) begin
      gather_req_site <= pair_site;
      gather_req_bank <= pair_bank;
      kpos_q <= pair_kpos;
      first_q <= pair_first;
      last_q <= pair_last;
      center_q <= pair_center;
      out_bank_q <= pair_out_bank;
      zero_upper_q <= pair_zero_upper;
    end
  end

  // Count the gather latency
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_q <= '0;
    else
      stage_q <= {stage_q[1:0], gather_req_valid};
  end

  assign arrive = stage_q[2];

  // Join the row. Slice 0 is shared with the voxel copy, which never
  // overlaps a pass.
  clock_gate u_lower_gate (
    .clk       (clk),
    .enable    (arrive || copy_valid),
    .scan_en   (scan_en),
    .gated_clk (lower_clk)
  );

  clock_gate u_upper_gate (
    .clk       (clk),
    .enable    (arrive),
    .scan_en   (scan_en),
    .gated_clk (upper_clk)
  );

  always_ff @(posedge lower_clk) begin
    lower_q <= copy_valid ? copy_data : gather_slice_data[SLICE_W-1:0];
  end

  always_ff @(posedge upper_clk) begin
    upper_q <= zero_upper_q ? '0 : gather_slice_data[ROW_W-1:SLICE_W];
  end

  assign row_data = {upper_q, lower_q};

  // Pair and copy controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_copy <= 1'b0;
    end else begin
      row_valid <= arrive;
      row_copy <= copy_valid;
    end
    if (arrive) begin
      row_kpos <= kpos_q;
      row_first <= first_q;
      row_last <= last_q;
      row_site <= center_q;
      row_out_bank <= out_bank_q;
    end else if (copy_valid) begin
      row_site <= copy_site;
      row_out_bank <= 1'b0;
    end
  end

  // Slice timing and lockstep
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (gather_slice_valid == {PARTITIONS{arrive}});
      assert (!(arrive && copy_valid));
      assert (!(pair_valid && (gather_req_valid || stage_q != '0)));
    end
  end

endmodule
