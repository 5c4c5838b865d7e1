// 256x128 macro model

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam int WIDTH = 128;

  logic [WIDTH-1:0] memory [256];
  logic             fault_enable = 1'b0;
  int               fault_bit = 0;
  logic             fault_value = 1'b0;
  string            path;
  string            pattern;
  int               value;

  // Find a stuck data bit for this instance
  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", pattern)) begin
      for (int i = 0; i + pattern.len() <= path.len(); i++) begin
        if (path.substr(i, i + pattern.len() - 1) == pattern)
          fault_enable = 1'b1;
      end
    end
    if (fault_enable) begin
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit) || fault_bit < 0 || fault_bit >= WIDTH)
        $fatal(1, "%s: +sram_fault_bit must give a bit from 0 to %0d", path, WIDTH - 1);
      if (!$value$plusargs("sram_fault_value=%d", value) || value < 0 || value > 1)
        $fatal(1, "%s: +sram_fault_value must be 0 or 1", path);
      fault_value = value[0];
      $display("%s: data bit %0d reads stuck at %0d", path, fault_bit, fault_value);
    end
  end

  // Single port access
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
        if (fault_enable)
          rd_out[fault_bit] <= fault_value;
      end
    end
  end

endmodule
