// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 64;
  localparam int PATTERN_BITS = 64;
  localparam int MARKER_BITS = 6;
  localparam logic [MARKER_BITS-1:0] MARKER = 6'b010111;
  localparam int SHOWN_ERRORS = 4;

  logic                  clk = 1'b0;
  logic                  scan_en = 1'b1;
  logic                  test_mode = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  logic [MAX_CHAINS-1:0] scan_out;

  int chains = 0;
  int flops [MAX_CHAINS];
  int latches [MAX_CHAINS];
  bit inverting [MAX_CHAINS];
  int compared [MAX_CHAINS];
  int errors [MAX_CHAINS];
  int cycles = 0;

  always #5 clk = ~clk;

  scan_dut u_dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Marker, then 0011 repeated, with 0 before and after. The marker has
  // three 1s in a row, which the repeat never has, so a chain that is
  // longer or shorter by any number of flip-flops shows a mismatch.
  function automatic logic pattern(input int bit_index);
    if (bit_index < 0 || bit_index >= PATTERN_BITS)
      return 1'b0;
    if (bit_index < MARKER_BITS)
      return MARKER[bit_index];
    return ((bit_index - MARKER_BITS) % 4) >= 2;
  endfunction

  // Read each chain's flip-flops, latches and polarity
  task automatic read_chains();
    string path;
    int file;
    int fields;
    int chain;
    int flop_count;
    int latch_count;
    int inverted;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "shift: no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "shift: cannot open %s", path);
    forever begin
      fields = $fscanf(file, " %d %d %d %d", chain, flop_count, latch_count, inverted);
      if (fields <= 0)
        break;
      if (fields != 4 || chain != chains || chains >= MAX_CHAINS || flop_count < 1)
        $fatal(1, "shift: %s: cannot read the line of chain %0d", path, chains);
      flops[chain] = flop_count;
      latches[chain] = latch_count;
      inverting[chain] = inverted != 0;
      chains++;
    end
    $fclose(file);
    if (chains == 0)
      $fatal(1, "shift: %s holds no chain", path);
  endtask

  // Chain c gets the pattern c cycles late, so that crossed chains differ.
  // Its output is due from the cycle in which the chain is full.
  task automatic check(input int chain, input int cycle);
    logic expected;

    if (cycle < flops[chain])
      return;
    expected = pattern(cycle - chain - flops[chain]) ^ inverting[chain];
    compared[chain]++;
    if (scan_out[chain] !== expected) begin
      if (errors[chain] < SHOWN_ERRORS)
        $display("shift: chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle,
                 scan_out[chain], expected);
      errors[chain]++;
    end
  endtask

  initial begin
    int failed;

    read_chains();
    for (int chain = 0; chain < chains; chain++)
      cycles = (chain + flops[chain] + PATTERN_BITS > cycles) ? chain + flops[chain] + PATTERN_BITS : cycles;
    $display("shift: %0d chains, %0d cycles of 10 ns", chains, cycles);

    // Drive in the low phase, sample just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      for (int chain = 0; chain < chains; chain++)
        scan_in[chain] = pattern(cycle - chain);
      #3;
      for (int chain = 0; chain < chains; chain++)
        check(chain, cycle);
      #6;
      if ((cycle + 1) % 100 == 0)
        $display("shift: cycle %0d of %0d", cycle + 1, cycles);
    end

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      $display("chain %0d: %0d flip-flops, %0d lockup latches, %s, %0d bits compared: %s", chain,
               flops[chain], latches[chain], inverting[chain] ? "inverting" : "not inverting",
               compared[chain], errors[chain] == 0 ? "PASS" : $sformatf("FAIL (%0d errors)", errors[chain]));
      if (errors[chain] != 0)
        failed++;
    end
    $display("shift: %0d passed, %0d failed", chains - failed, failed);
    if (failed != 0)
      $fatal(1, "shift: %0d of %0d chains failed", failed, chains);
    $finish;
  end

endmodule
