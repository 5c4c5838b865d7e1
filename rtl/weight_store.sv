// Weight store

module weight_store
  import razorbill_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    config_valid,
  input  logic [11:0]             config_addr,
  input  logic [31:0]             config_data,

  input  logic [3:0]              read_enable,
  input  logic [7:0]              read_addr,
  output logic [3:0][SLICE_W-1:0] weight,

  input  logic                    bist_sel,
  input  logic                    bist_en,
  input  logic                    bist_we,
  input  logic [7:0]              bist_addr,
  input  logic [3:0]              bist_pattern,
  input  logic                    bist_cmp,
  input  logic                    bist_clear,
  output logic [3:0]              bist_fail
);

  logic [2:0][31:0]         quarter;
  logic [SLICE_W-1:0]       write_data;
  logic [3:0]               write_enable;
  logic [3:0][SLICE_W-1:0]  read_data;

  // Keep the last quarters 0 to 2
  for (genvar q = 0; q < 3; q++) begin : g_quarter
    logic        quarter_clk;
    logic [31:0] quarter_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (config_valid && config_addr[1:0] == 2'(q)),
      .scan_en   (scan_en),
      .gated_clk (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      quarter_q <= config_data;
    end

    assign quarter[q] = quarter_q;
  end

  // Write the word with quarter 3
  assign write_data = {config_data, quarter[2], quarter[1], quarter[0]};

  for (genvar i = 0; i < 4; i++) begin : g_macro
    logic               weight_load_q;
    logic               weight_clk;
    logic [SLICE_W-1:0] weight_q;

    assign write_enable[i] = config_valid && config_addr[1:0] == 2'd3 && config_addr[11:10] == 2'(i);

    sram_256x128 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .ce           (read_enable[i] | write_enable[i]),
      .we           (write_enable[i]),
      .addr         (write_enable[i] ? config_addr[9:2] : read_addr),
      .wdata        (write_data),
      .rdata        (read_data[i]),
      .bist_sel     (bist_sel),
      .bist_en      (bist_en),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_cmp     (bist_cmp),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[i])
    );

    // Register the word at the macro
    always_ff @(posedge clk) begin
      if (!rst_n)
        weight_load_q <= 1'b0;
      else
        weight_load_q <= read_enable[i];
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (weight_load_q),
      .scan_en   (scan_en),
      .gated_clk (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight_q <= read_data[i];
    end

    assign weight[i] = weight_q;

    // Check that no weight write meets a read. A simulator that starts its
    // registers at random may see a clock edge at time 0, before reset has
    // acted, so the check starts after it.
    always_ff @(posedge clk) begin
      if (rst_n && !bist_sel)
        assert ($time == 0 || !(read_enable[i] && write_enable[i]));
    end
  end

endmodule
