// Four-state reset bench

`timescale 1ps/1ps

module fourstate_tb;

  localparam int CORE_TIMEOUT = 200000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         link_clk = 1'b0;
  logic         link_rst_n = 1'b1;
  logic         ev_valid = 1'b0;
  logic         ev_ready;
  logic [63:0]  ev_data = '0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic [31:0]  m_axis_tuser;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [55:0]  scan_in = '0;
  logic [55:0]  scan_out;

  bit checking = 0;
  int unknowns = 0;
  int failures = 0;

  always begin
    #370 clk = 1'b1;
    #371 clk = 1'b0;
  end

  always #1250 link_clk = ~link_clk;

  razorbill u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_data       (ev_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Watch the control outputs
  task automatic unknown(input string name);
    if (unknowns < 10)
      $display("%0t ps: %s is unknown", $time, name);
    unknowns++;
  endtask

  always @(posedge clk) begin
    if (checking && $isunknown(m_axis_tvalid))
      unknown("m_axis_tvalid");
    if (checking && $isunknown(m_axis_tlast))
      unknown("m_axis_tlast");
  end

  always @(posedge link_clk) begin
    if (checking && $isunknown(ev_ready))
      unknown("ev_ready");
  end

  always @(negedge tck) begin
    #1000;
    if (checking && $isunknown(tdo))
      unknown("tdo");
  end

  // One tck cycle, tdo sampled before the rising edge
  task automatic tap_tick(input logic mode, input logic data, output logic sample);
    tms = mode;
    tdi = data;
    #10000;
    sample = tdo;
    tck = 1'b1;
    #10000;
    tck = 1'b0;
  endtask

  // Go through Test-Logic-Reset to Shift-DR and shift out 32 bits
  task automatic read_idcode(output logic [31:0] code);
    logic [8:0] path;
    logic       sample;
    path = 9'b001011111;
    for (int i = 0; i < 9; i++)
      tap_tick(path[i], 1'b0, sample);
    for (int i = 0; i < 32; i++)
      tap_tick(i == 31, 1'b0, code[i]);
    tap_tick(1'b1, 1'b0, sample);
    tap_tick(1'b0, 1'b0, sample);
  endtask

  // Present one beat and wait until it moves
  task automatic send_beat(input logic [63:0] beat);
    int waited;
    @(negedge link_clk);
    ev_valid = 1'b1;
    ev_data = beat;
    waited = 0;
    do begin
      @(posedge link_clk);
      waited++;
    end while (ev_ready !== 1'b1 && waited < CORE_TIMEOUT);
    if (ev_ready !== 1'b1) begin
      $display("FAIL: beat %h not taken", beat);
      failures++;
    end
    #100;
    ev_valid = 1'b0;
    ev_data = '0;
  endtask

  initial begin
    logic [31:0] idcode;
    int          waited;
    int          beats;

    // Assert the resets after time 0, because an asynchronous clear only acts
    // on a falling edge in simulation.
    #1000;
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    trst_n = 1'b0;
    $display("resets asserted");
    repeat (8) @(posedge link_clk);
    checking = 1;
    repeat (24) @(posedge link_clk);

    $display("resets released at %0t ps", $time);
    trst_n = 1'b1;
    #3000;
    link_rst_n = 1'b1;
    #1700;
    rst_n = 1'b1;

    waited = 0;
    while (ev_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (ev_ready === 1'b1) begin
      $display("ev_ready high %0d core cycles after the core reset release", waited);
    end else begin
      $display("FAIL: ev_ready not high 2,000 core cycles after release");
      failures++;
    end

    $display("reading IDCODE");
    read_idcode(idcode);
    $display("IDCODE %h", idcode);
    if (idcode !== 32'h15CE0001) begin
      $display("FAIL: IDCODE %h, expected 15ce0001", idcode);
      failures++;
    end

    $display("one event, then a frame end");
    send_beat({2'd0, 20'd0, 24'd100, 1'b0, 8'd7, 9'd5});
    send_beat({2'd3, 20'd0, 24'd4096, 18'd0});

    beats = 0;
    waited = 0;
    while (beats < 4 && waited < CORE_TIMEOUT) begin
      @(posedge clk);
      waited++;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        beats++;
        $display("beat %0d: tlast %b tuser %h", beats, m_axis_tlast, m_axis_tuser);
        if (m_axis_tlast !== (beats == 4)) begin
          $display("FAIL: tlast %b on beat %0d", m_axis_tlast, beats);
          failures++;
        end
      end
    end
    if (beats < 4) begin
      $display("FAIL: %0d of 4 output beats within %0d core cycles", beats, CORE_TIMEOUT);
      failures++;
    end

    repeat (200) @(posedge clk);

    $display("%0d unknown samples", unknowns);
    if (unknowns == 0 && failures == 0) begin
      $display("PASS fourstate_tb");
    end else begin
      $error("FAIL fourstate_tb: %0d unknown samples, %0d other failures", unknowns, failures);
    end
    $finish;
  end

endmodule
