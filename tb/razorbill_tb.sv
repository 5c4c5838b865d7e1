// Razorbill-SCE testbench

module razorbill_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import razorbill_pkg::*;
  import razorbill_model_pkg::*;

  localparam realtime LINK_HALF = 1.25;
  localparam realtime TCK_HALF = 10.0;
  localparam realtime RESET_MIN = 20.0;
  localparam realtime TEST_RESET_MIN = 2.0;
  localparam int WINDOW = 32;
  localparam int ERROR_LIMIT = 20;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h15CE0001;

  typedef enum int {RESET_CORE, RESET_LINK, RESET_TEST, RESET_ALL} reset_kind_e;

  // Ports
  logic                   clk;
  logic                   rst_n;
  logic                   link_clk;
  logic                   link_rst_n;
  logic                   ev_valid;
  logic                   ev_ready;
  logic [63:0]            ev_data;
  logic                   m_axis_tvalid;
  logic                   m_axis_tready;
  logic [127:0]           m_axis_tdata;
  logic                   m_axis_tlast;
  logic [31:0]            m_axis_tuser;
  logic                   tck;
  logic                   trst_n;
  logic                   tms;
  logic                   tdi;
  logic                   tdo;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  razorbill dut (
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

  // Run state
  string   test_name = "";
  real     period_ns = 0.741;
  int      seed = 1;
  int      errors = 0;
  bit      checks_on = 1'b0;
  bit      model_live = 1'b0;
  longint  core_cycle = 0;
  realtime last_core_rise = 0.0;
  realtime last_link_rise = 0.0;
  realtime last_tck_fall = 0.0;
  realtime last_trst_edge = 0.0;

  function automatic real read_period();
    real value;
    if ($value$plusargs("period_ns=%f", value))
      return value;
    return 0.741;
  endfunction

  // Report a failed check and stop once too many have failed
  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("%s: stopping after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  // Clocks

  initial begin
    realtime high_ns, low_ns;
    period_ns = read_period();
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    link_clk = 1'b0;
    #0.613;
    forever #(LINK_HALF) link_clk = ~link_clk;
  end

  bit tck_run = 1'b1;

  // Stop tck only while it is low
  initial begin
    tck = 1'b0;
    forever begin
      #(TCK_HALF);
      if (tck_run || tck)
        tck = ~tck;
    end
  end

  always @(posedge clk) begin
    core_cycle++;
    last_core_rise = $realtime;
  end

  always @(posedge link_clk)
    last_link_rise = $realtime;

  always @(negedge tck)
    last_tck_fall = $realtime;

  always @(trst_n)
    last_trst_edge = $realtime;

  // Scoreboard

  // Every model that agrees with all output seen so far. A link reset
  // leaves one for each prefix of the recent beats that the core may have
  // read, and the output then tells them apart.
  razorbill_model cands[$];

  // Replay window, where snap_old is the state before the beats in recent
  razorbill_model snap_old;
  razorbill_model snap_new;
  logic [63:0]    recent[$];
  int             recent_new_start = 0;
  out_beat_t      seen[$];
  int             seen_first = 0;

  int             consumed = 0;
  int             accepted = 0;
  int             out_frames = 0;
  int             out_frame_beats = 0;
  int             link_cuts = 0;
  int             core_cuts = 0;

  // Each candidate's state at an open link reset, and the beats taken since
  razorbill_model cut_origin[$];
  logic [63:0]    since_cut[$];
  bit             cut_open = 1'b0;

  function automatic void restart_history();
    snap_old = cands[0].copy();
    snap_new = snap_old;
    recent.delete();
    recent_new_start = 0;
    seen.delete();
    seen_first = consumed;
  endfunction

  function automatic void model_start();
    razorbill_model model = new();
    cands.delete();
    model.out_index = consumed;
    cands.push_back(model);
    restart_history();
    model_live = 1'b1;
  endfunction

  // Once one candidate is left, restart the history from its state at the
  // link reset
  function automatic void resolve_cut();
    if (!cut_open || cands.size() != 1)
      return;
    snap_old = cut_origin[0];
    snap_new = snap_old;
    recent = since_cut;
    recent_new_start = 0;
    cut_origin.delete();
    since_cut.delete();
    cut_open = 1'b0;
  endfunction

  function automatic void keep_candidates(const ref bit keep[$]);
    razorbill_model kept[$];
    razorbill_model kept_origin[$];
    foreach (cands[i])
      if (keep[i]) begin
        kept.push_back(cands[i]);
        if (cut_open)
          kept_origin.push_back(cut_origin[i]);
      end
    cands = kept;
    cut_origin = kept_origin;
    resolve_cut();
  endfunction

  function automatic void accept_beat(logic [63:0] beat);
    bit keep[$];
    int kept = 0;
    accepted++;
    if (!model_live)
      return;
    recent.push_back(beat);
    if (cut_open)
      since_cut.push_back(beat);
    foreach (cands[i]) begin
      cands[i].accept(beat);
      keep.push_back(cands[i].error == "");
      kept += int'(cands[i].error == "");
    end
    if (kept == 0) begin
      fail($sformatf("model cannot predict after beat %0d (%s): %s", accepted, beat_text(beat),
                     cands[0].error));
      cands[0].error = "";
      return;
    end
    keep_candidates(keep);

    // Move the replay window forward
    if (cands.size() == 1 && recent.size() - recent_new_start >= WINDOW) begin
      recent = recent[recent_new_start:$];
      snap_old = snap_new;
      snap_new = cands[0].copy();
      recent_new_start = recent.size();
      while (seen_first < snap_old.out_index && seen.size() > 0) begin
        void'(seen.pop_front());
        seen_first++;
      end
    end
  endfunction

  function automatic bit same_beat(out_beat_t expected, out_beat_t actual);
    // An empty frame defines only its data, flags and drop count
    if (expected.user[19])
      return expected.data == actual.data && expected.last == actual.last &&
             expected.user[31:19] == actual.user[31:19];
    return expected.data == actual.data && expected.last == actual.last &&
           expected.user == actual.user;
  endfunction

  // Bring a replayed model level with the output already seen
  function automatic bit catch_up(razorbill_model model);
    while (model.out_index < consumed) begin
      if (model.outq.size() == 0 || model.out_index < seen_first)
        return 1'b0;
      if (!same_beat(model.outq[0], seen[model.out_index - seen_first]))
        return 1'b0;
      void'(model.outq.pop_front());
      model.out_index++;
    end
    return 1'b1;
  endfunction

  // After a link reset the core has taken some prefix of the recent beats
  function automatic void link_cut();
    razorbill_model replay;
    razorbill_model found[$];
    link_cuts++;
    if (cands.size() != 1)
      fail($sformatf("link reset %0d came before the beats of the last one were resolved",
                     link_cuts));
    replay = snap_old.copy();
    cut_origin.delete();
    for (int j = 0; j <= recent.size(); j++) begin
      razorbill_model candidate;
      if (j > 0)
        replay.accept(recent[j-1]);
      candidate = replay.copy();
      if (candidate.error == "" && catch_up(candidate)) begin
        found.push_front(candidate);
        cut_origin.push_front(candidate.copy());
      end
    end
    if (found.size() == 0) begin
      fail($sformatf("link reset %0d: no prefix of the last %0d beats explains the output seen",
                     link_cuts, recent.size()));
      cut_origin.delete();
      return;
    end
    cands = found;
    since_cut.delete();
    cut_open = 1'b1;
    resolve_cut();
  endfunction

  // A core reset drops every beat and keeps only the macros
  function automatic void core_cut();
    razorbill_model model;
    core_cuts++;
    model = cands[0];
    foreach (recent[i])
      model.forget_weight(recent[i]);
    model.core_reset();
    model.out_index = consumed;
    cands.delete();
    cands.push_back(model);
    cut_origin.delete();
    since_cut.delete();
    cut_open = 1'b0;
    restart_history();
  endfunction

  function automatic void model_memory_test();
    foreach (cands[i])
      cands[i].memory_test();
    snap_old.memory_test();
    snap_new.memory_test();
  endfunction

  function automatic bit out_drained();
    foreach (cands[i])
      if (cands[i].outq.size() == 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Output checks

  longint  slice0_cycle[$];
  int      measure_frame = -1;
  realtime last_beat_time = 0.0;

  function automatic void consume(out_beat_t beat);
    bit keep[$];
    int kept = 0;
    consumed++;
    seen.push_back(beat);
    foreach (cands[i]) begin
      bit match = cands[i].outq.size() > 0 && same_beat(cands[i].outq[0], beat);
      keep.push_back(match);
      kept += int'(match);
      if (match) begin
        void'(cands[i].outq.pop_front());
        cands[i].out_index++;
      end
    end
    if (kept > 0) begin
      keep_candidates(keep);
    end else begin
      if (cands[0].outq.size() == 0)
        fail($sformatf("output beat %0d of frame %0d was not expected: %s", out_frame_beats,
                       out_frames, out_text(beat)));
      else
        fail($sformatf("output beat %0d of frame %0d\n  expected %s\n  seen     %s",
                       out_frame_beats, out_frames, out_text(cands[0].outq[0]), out_text(beat)));
      foreach (cands[i])
        if (cands[i].outq.size() > 0) begin
          void'(cands[i].outq.pop_front());
          cands[i].out_index++;
        end
    end
    if (out_frames == measure_frame && beat.user[18:17] == 2'd0)
      slice0_cycle.push_back(core_cycle);
    out_frame_beats++;
    if (beat.last) begin
      out_frames++;
      out_frame_beats = 0;
      last_beat_time = $realtime;
    end
  endfunction

  // Link driver

  logic [63:0] send_q[$];
  int          offer_gap_pct = 0;
  bit          count_ingest = 1'b0;
  int          ingest_offered = 0;
  int          ingest_events = 0;
  int          ready_low_offered = 0;
  event        beat_taken;

  initial begin
    ev_valid = 1'b0;
    ev_data = '0;
  end

  always @(posedge link_clk) begin
    bit presenting;
    presenting = ev_valid && !ev_ready;
    if (ev_valid && !ev_ready)
      ready_low_offered++;
    if (count_ingest && ev_valid)
      ingest_offered++;
    if (ev_valid && ev_ready) begin
      if (count_ingest && ev_data[63:62] == 2'd0)
        ingest_events++;
      accept_beat(ev_data);
      void'(send_q.pop_front());
      -> beat_taken;
    end
    if (send_q.size() > 0 && (presenting || $urandom_range(99) >= offer_gap_pct)) begin
      ev_valid <= 1'b1;
      ev_data <= send_q[0];
    end else begin
      ev_valid <= 1'b0;
      ev_data <= {$urandom, $urandom};
    end
  end

  function automatic void send(logic [63:0] beat);
    send_q.push_back(beat);
  endfunction

  // Output driver and protocol checks

  int           ready_pct = 100;
  bit           held_valid = 1'b0;
  logic [160:0] held_beat = '0;
  bit           withdraw_allowed = 1'b0;
  bit           block_new_beats = 1'b0;
  int           core_reset_edges = 0;

  initial m_axis_tready = 1'b0;

  always @(negedge rst_n)
    withdraw_allowed = 1'b1;

  always @(posedge clk) begin
    out_beat_t beat;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (checks_on) begin
      check(!$isunknown(m_axis_tvalid), "m_axis_tvalid is unknown");
      if (m_axis_tvalid === 1'b1)
        check(!$isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}),
              "an output beat has unknown bits");
      check(scan_out === '0, "scan_out is not 0 while test_mode is 0");

      // A presented beat stays until taken
      if (held_valid && !withdraw_allowed)
        check(m_axis_tvalid === 1'b1 && {m_axis_tdata, m_axis_tuser, m_axis_tlast} === held_beat,
              "a presented output beat changed before it was accepted");

      // A core reset lowers m_axis_tvalid by its third clk edge
      if (core_reset_edges >= 4)
        check(m_axis_tvalid === 1'b0, "m_axis_tvalid is high in a core reset");

      if (block_new_beats && m_axis_tvalid === 1'b1 && !held_valid)
        fail("an output beat started during a memory test");
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && model_live) begin
      beat.data = m_axis_tdata;
      beat.user = m_axis_tuser;
      beat.last = m_axis_tlast;
      consume(beat);
    end
    if (rst_n && m_axis_tvalid !== 1'b1)
      withdraw_allowed = 1'b0;
    held_valid = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    held_beat = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
    m_axis_tready <= ($urandom_range(99) < ready_pct);
  end

  // ev_ready falls in reset and changes only at link_clk edges
  int link_reset_edges = 0;
  int core_reset_link_edges = 0;

  always @(posedge link_clk) begin
    link_reset_edges = link_rst_n ? 0 : link_reset_edges + 1;
    core_reset_link_edges = rst_n ? 0 : core_reset_link_edges + 1;
    if (checks_on) begin
      check(!$isunknown(ev_ready), "ev_ready is unknown");
      if (link_reset_edges >= 4)
        check(ev_ready === 1'b0, "ev_ready is high three link cycles into a link reset");
      if (core_reset_link_edges >= 9)
        check(ev_ready === 1'b0, "ev_ready is high eight link cycles into a core reset");
    end
  end

  always @(ev_ready)
    if (checks_on && $realtime != last_link_rise)
      fail($sformatf("ev_ready changed to %b away from a link_clk rising edge", ev_ready));

  always @(m_axis_tvalid)
    if (checks_on && $realtime != last_core_rise)
      fail($sformatf("m_axis_tvalid changed to %b away from a clk rising edge", m_axis_tvalid));

  always @(tdo)
    if (checks_on && trst_n && $realtime != last_tck_fall && $realtime != last_trst_edge)
      fail("tdo changed away from a tck falling edge");

  // Start-up clear timing after each reset release
  realtime core_release = 0.0;
  int      reset_epoch = 0;
  bit      core_clear_pending = 1'b0;

  always @(negedge rst_n or negedge link_rst_n)
    reset_epoch++;

  always @(posedge rst_n) begin
    core_release = $realtime;
    core_clear_pending = 1'b1;
    if (model_live)
      core_cut();
    if (checks_on && link_rst_n)
      fork watch_ready_rise(reset_epoch); join_none
  end

  always @(posedge link_rst_n) begin
    if (model_live && rst_n)
      link_cut();
    if (checks_on && rst_n)
      fork watch_ready_rise(reset_epoch); join_none
  end

  always @(posedge ev_ready) begin
    if (checks_on && core_clear_pending &&
        $realtime - core_release < 256.0 * period_ns)
      fail($sformatf("ev_ready rose %0.1f ns after a core reset, before the 256-cycle clear",
                     $realtime - core_release));
    core_clear_pending = 1'b0;
  end

  task automatic watch_ready_rise(int epoch);
    realtime limit;
    realtime start;
    limit = 270.0 * period_ns + 8.0 * 2.0 * LINK_HALF;
    start = $realtime;
    while (ev_ready !== 1'b1) begin
      @(posedge clk);
      if (epoch != reset_epoch)
        return;
      if ($realtime - start > limit) begin
        fail($sformatf("ev_ready still low %0.1f ns after a reset release", limit));
        return;
      end
    end
  endtask

  // TAP driver

  longint  tap_fall_cycle = 0;
  longint  tap_rise_cycle = 0;
  realtime tap_fall_time = 0.0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tap_fall_cycle = core_cycle;
    tap_fall_time = $realtime;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tap_rise_cycle = core_cycle;
    tdo_value = tdo;
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Load an instruction from Run-Test/Idle and return the captured bits
  task automatic tap_ir(input logic [3:0] opcode, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, opcode[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (checks_on && captured !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b, not %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_load(input logic [3:0] opcode);
    logic [3:0] captured;
    tap_ir(opcode, captured);
  endtask

  // Shift a data register from Run-Test/Idle, noting the core cycles of the
  // Capture-DR and Update-DR edges
  longint  update_cycle = 0;
  longint  capture_cycle = 0;
  realtime update_time = 0.0;
  realtime capture_time = 0.0;

  task automatic tap_dr(input logic [255:0] bits_in, input int count, output logic [255:0] bits_out);
    logic unused;
    bits_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    capture_cycle = tap_rise_cycle;
    capture_time = $realtime;
    for (int i = 0; i < count; i++) begin
      tap_step(i == count - 1, bits_in[i], bits_out[i]);
      check(!$isunknown(bits_out[i]), "tdo is unknown in Shift-DR");
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    update_cycle = tap_fall_cycle;
    update_time = tap_fall_time;
  endtask

  task automatic mbist_write(logic value);
    logic [255:0] unused;
    tap_load(IR_MBIST_CTRL);
    tap_dr({255'd0, value}, 1, unused);
  endtask

  task automatic mbist_status(output logic done, output logic [63:0] fails);
    logic [255:0] bits;
    tap_load(IR_MBIST_STATUS);
    tap_dr('0, 65, bits);
    done = bits[0];
    fails = bits[64:1];
  endtask

  // Start a run: write 0, then 1
  longint  mbist_start_cycle = 0;
  realtime mbist_start_time = 0.0;
  realtime mbist_busy_time = 0.0;

  task automatic mbist_start();
    mbist_write(1'b0);
    mbist_write(1'b1);
    mbist_start_cycle = update_cycle;
    mbist_start_time = update_time;
    model_memory_test();
  endtask

  // Poll done with one-bit status scans and bound the run's length
  task automatic mbist_wait(output longint upper, output longint lower);
    logic [255:0] bits;
    longint last_busy;
    last_busy = mbist_start_cycle;
    mbist_busy_time = mbist_start_time;
    tap_load(IR_MBIST_STATUS);
    forever begin
      tap_dr('0, 1, bits);
      if (bits[0] === 1'b1)
        break;
      last_busy = capture_cycle;
      mbist_busy_time = capture_time;
      if (capture_cycle - mbist_start_cycle > 40000) begin
        fail("memory test not done 40,000 core cycles after its start");
        break;
      end
    end
    upper = capture_cycle - mbist_start_cycle;
    lower = last_busy - mbist_start_cycle;
  endtask

  // Resets

  task automatic pulse_reset(reset_kind_e kind, realtime width);
    case (kind)
      RESET_CORE: rst_n = 1'b0;
      RESET_LINK: link_rst_n = 1'b0;
      RESET_TEST: trst_n = 1'b0;
      default: begin
        rst_n = 1'b0;
        link_rst_n = 1'b0;
        trst_n = 1'b0;
      end
    endcase
    #(width);
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    trst_n = 1'b1;
    if (kind == RESET_CORE || kind == RESET_ALL)
      block_new_beats = 1'b0;
  endtask

  task automatic wait_core(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_link(int count);
    repeat (count) @(posedge link_clk);
  endtask

  task automatic wait_ready(int max_cycles);
    int count = 0;
    while (ev_ready !== 1'b1) begin
      @(posedge clk);
      count++;
      if (count > max_cycles) begin
        fail("ev_ready did not rise");
        return;
      end
    end
  endtask

  // Wait until every queued beat is taken and every expected beat seen
  task automatic wait_idle(int max_cycles, string what);
    int count = 0;
    while (send_q.size() > 0 || ev_valid || !out_drained() || m_axis_tvalid === 1'b1) begin
      @(posedge clk);
      count++;
      if (count > max_cycles) begin
        fail($sformatf("%s: not finished after %0d core cycles (%0d beats to send, %0d beats expected)",
                       what, max_cycles, send_q.size(), cands[0].outq.size()));
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_sent(int max_cycles, string what);
    int count = 0;
    while (send_q.size() > 0 || ev_valid) begin
      @(posedge clk);
      count++;
      if (count > max_cycles) begin
        fail($sformatf("%s: %0d beats not taken after %0d core cycles", what, send_q.size(),
                       max_cycles));
        return;
      end
    end
  endtask

  task automatic power_on_reset();
    // Hold the design's own assertions off until the resets have reached
    // every register: from a random start the reset synchronizers keep
    // their start state for a few edges, and so does the logic behind them
    $assertoff;
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    trst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #(100.0);
    $asserton;
    checks_on = 1'b1;
    model_start();
    trst_n = 1'b1;
    #(3.1);
    link_rst_n = 1'b1;
    #(7.3);
    rst_n = 1'b1;
    wait_ready(400);
    $display("%s: out of reset at core cycle %0d", test_name, core_cycle);
  endtask

  // Stimulus helpers

  int          taken_site[int];
  weight_image weights = new();
  int          timestamp = 0;

  function automatic int position_key(int x, int y);
    return y * 512 + x;
  endfunction

  function automatic void new_frame_sites();
    taken_site.delete();
  endfunction

  // True when no site of this frame touches the block of positions
  function automatic bit area_free(int x, int y, int width);
    for (int dy = -1; dy <= 1; dy++)
      for (int dx = -1; dx <= width; dx++)
        if (taken_site.exists(position_key(x + dx, y + dy)))
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic void pick_single(output int x, output int y);
    do begin
      x = $urandom_range(319);
      y = $urandom_range(239);
    end while (!area_free(x, y, 1));
    taken_site[position_key(x, y)] = 1;
  endfunction

  function automatic void pick_pair(output int x, output int y);
    do begin
      x = $urandom_range(318);
      y = $urandom_range(239);
    end while (!area_free(x, y, 2));
    taken_site[position_key(x, y)] = 1;
    taken_site[position_key(x + 1, y)] = 1;
  endfunction

  function automatic void send_event(int x, int y);
    send(event_beat(x, y, $urandom_range(1), timestamp));
    timestamp += $urandom_range(3);
  endfunction

  function automatic void send_register(logic [7:0] address, logic [31:0] data);
    send(register_beat(address, data));
  endfunction

  function automatic void send_requant(int channel, int scale, int shift);
    send(register_beat(8'(8'h40 + channel), 32'((shift << 8) | scale)));
  endfunction

  function automatic void send_frame_end();
    send(frame_end_beat(timestamp));
  endfunction

  function automatic void random_weights(int low, int high);
    weights.draw(low, high);
  endfunction

  function automatic void send_weights(bit [8:0] positions, bit [3:0] macros);
    weights.beats(positions, macros, send_q);
  endfunction

  function automatic void random_requant(int shift_low, int shift_high);
    for (int o = 0; o < 64; o++)
      send_requant(o, $urandom_range(255, 16), $urandom_range(shift_high, shift_low));
  endfunction

  // Model self-check against worked cases

  function automatic void model_zero_weights(razorbill_model model);
    for (int p = 0; p < 4; p++)
      for (int m = 0; m < 4; m++)
        for (int word = 0; word < 144; word++)
          for (int q = 0; q < 4; q++)
            model.accept(weight_beat(p, m, word, q, 32'd0));
  endfunction

  function automatic void model_word(razorbill_model model, int partition, int macro, int word,
                                     logic [31:0] quarter0);
    model.accept(weight_beat(partition, macro, word, 0, quarter0));
    model.accept(weight_beat(partition, macro, word, 1, 32'd0));
    model.accept(weight_beat(partition, macro, word, 2, 32'd0));
    model.accept(weight_beat(partition, macro, word, 3, 32'd0));
  endfunction

  function automatic void model_expect(razorbill_model model, int index, logic [127:0] data,
                                       int x, int y, int slice, bit last, int drops);
    out_beat_t beat;
    if (model.outq.size() <= index) begin
      fail($sformatf("model self-check: beat %0d missing", index));
      return;
    end
    beat = model.outq[index];
    if (beat.data !== data || beat.user[8:0] != 9'(x) || beat.user[16:9] != 8'(y) ||
        beat.user[18:17] != 2'(slice) || beat.last != last || beat.user[31:20] != 12'(drops))
      fail($sformatf("model self-check: beat %0d is %s", index, out_text(beat)));
  endfunction

  function automatic void model_self_check();
    razorbill_model model = new();
    out_beat_t beat;

    // Binning, clamp, wrap and saturation
    model.accept(register_beat(8'h01, 3));
    model.accept(register_beat(8'h02, 1000));
    model.accept(event_beat(10, 10, 0, 1104));
    check(model.voxel[0] == 128'h050300, "model self-check: bilinear split");
    model.accept(event_beat(10, 10, 1, 1480));
    model.accept(event_beat(10, 10, 0, 999));
    check(model.voxel[0] == 128'h0800_0000_0000_0000_0800_0000_0005_0300,
          "model self-check: bin clamp and wrap");
    repeat (20) model.accept(event_beat(11, 10, 0, 1000));
    check(model.voxel[1] == 128'h7f, "model self-check: channel saturation");
    model.accept(event_beat(320, 5, 0, 1000));
    model.accept(event_beat(5, 240, 0, 1000));
    model.accept(event_beat(319, 239, 0, 1000));
    check(model.drops == 2 && model.sites() == 3, "model self-check: grid drops");

    // Weights, including a quarter 3 that reuses the held quarters
    model_zero_weights(model);
    model_word(model, 0, 0, 65, 32'h0000_6402);
    model_word(model, 0, 0, 66, 32'h0000_64ff);
    model_word(model, 0, 0, 80, 32'h0000_ff00);
    model_word(model, 0, 0, 63, 32'h0000_0003);
    model_word(model, 0, 0, 64, 32'h0005_0000);
    model.accept(weight_beat(0, 0, 78, 3, 32'd0));
    check(model.weight(4, 2, 14) == 5 && model.weight(4, 1, 2) == 100 &&
          model.weight(4, 0, 2) == -1, "model self-check: weight layout");
    model.accept(register_beat(8'h41, 32'h0503));
    model.accept(register_beat(8'h42, 32'h0aff));
    model.accept(frame_end_beat(7));
    check(model.outq.size() == 12 && model.frame_start == 7 && model.sites() == 0,
          "model self-check: frame close");
    model_expect(model, 0, 128'h3f01, 10, 10, 0, 0, 0);
    model_expect(model, 1, 128'h0, 10, 10, 1, 0, 0);
    model_expect(model, 4, 128'h7f0018, 11, 10, 0, 0, 0);
    model_expect(model, 8, 128'h0a0000, 319, 239, 0, 0, 0);
    model_expect(model, 11, 128'h0, 319, 239, 3, 1, 2);
    model.outq.delete();

    // Empty frame and drop saturation
    repeat (3) model.accept(event_beat(400, 5, 0, 0));
    model.accept(frame_end_beat(0));
    beat = model.outq[0];
    check(model.outq.size() == 1 && beat.data == '0 && beat.user == 32'h0038_0000 && beat.last,
          "model self-check: empty frame");
    repeat (5000) model.accept(event_beat(5, 255, 0, 0));
    check(model.drops == 4095, "model self-check: drop count saturation");

    // Site limit
    model = new();
    for (int i = 0; i < 1030; i++)
      model.accept(event_beat(i % 320, i / 320, 0, 0));
    check(model.sites() == 1024 && model.drops == 6, "model self-check: 1,025th site");

    // Two passes
    model = new();
    model_zero_weights(model);
    model_word(model, 0, 0, 64, 32'h0000_0002);
    model_word(model, 1, 0, 64, 32'h0000_0001);
    model.accept(weight_beat(0, 1, 64, 0, 32'd0));
    model.accept(weight_beat(0, 1, 64, 1, 32'h0000_0300));
    model.accept(weight_beat(0, 1, 64, 2, 32'd0));
    model.accept(weight_beat(0, 1, 64, 3, 32'd0));
    model.accept(register_beat(8'h00, 1));
    model.accept(event_beat(50, 50, 0, 0));
    model.accept(frame_end_beat(0));
    model_expect(model, 0, 128'h1800_0000_0020, 50, 50, 0, 0, 0);
    model_expect(model, 1, 128'h10, 50, 50, 1, 0, 0);

    // A weight that was never written is reported
    model = new();
    model.accept(event_beat(1, 1, 0, 0));
    model.accept(frame_end_beat(0));
    check(model.error != "", "model self-check: unwritten weight not reported");

    // Requantize and clamp
    check(requantize(100, 2, 1) == 100 && requantize(255, 1, 1) == 127 &&
          requantize(-3, 1, 1) == 0 && requantize(5, 0, 0) == 0 &&
          requantize(3, 1, 1) == 2 && requantize(8388607, 255, 31) == 1,
          "model self-check: requantize");
    check(clamp_acc(64'sd9000000) == 8388607 && clamp_acc(-64'sd9000000) == -8388608,
          "model self-check: accumulator clamp");
    check(fail_bit(MACRO_HASH, 0, 7) == 7 && fail_bit(MACRO_VOXEL, 0, 0) == 8 &&
          fail_bit(MACRO_RULEBOOK, 0, 3) == 15 && fail_bit(MACRO_WEIGHT, 2, 1) == 41 &&
          fail_bit(MACRO_BANK_A, 3, 3) == 59 && fail_bit(MACRO_BANK_B, 3, 3) == 63,
          "model self-check: fail bit map");
    $display("%s: model self-check done", test_name);
  endfunction

  // Workload: half-load ingest, then a three-pass convolution under
  // full-rate ingest

  task automatic test_workload();
    int x, y;
    int phase_events[$];
    logic [63:0] frame_events[$];
    int pair_total;
    int pairs_of_site[$];
    real ingest_rate;
    real pair_cycles;
    int frame_two[$];
    int stalls;
    int taken_before;
    realtime overlap_start = 0.0;
    realtime overlap_ns;
    int overlap_taken;
    int overlap_stalls;

    // Center and horizontal neighbors, three passes. Pass 3 reads bank A,
    // which pass 2 wrote, for sites 0 to 1,023 in every partition.
    send_register(8'h00, 2);
    send_register(8'h01, 6);
    send_register(8'h02, 0);
    random_weights(-64, 63);
    send_weights(9'b000111000, 4'b1111);
    random_requant(8, 11);
    wait_idle(200000, "workload set-up");
    $display("workload: weights and registers loaded at core cycle %0d", core_cycle);

    // Half load: 128 adjacent pairs and 768 single sites, then 512 repeats
    new_frame_sites();
    timestamp = 0;
    for (int i = 0; i < 128; i++) begin
      pick_pair(x, y);
      phase_events.push_back(position_key(x, y));
      phase_events.push_back(position_key(x + 1, y));
    end
    for (int i = 0; i < 768; i++) begin
      pick_single(x, y);
      phase_events.push_back(position_key(x, y));
    end
    phase_events.shuffle();
    for (int i = 0; i < 512; i++)
      phase_events.insert($urandom_range(phase_events.size() - 1, i / 2 + 1),
                          phase_events[$urandom_range(i / 2)]);
    foreach (phase_events[i]) begin
      frame_events.push_back(event_beat(phase_events[i] % 512, phase_events[i] / 512,
                                        $urandom_range(1), timestamp));
      timestamp += 2;
    end

    offer_gap_pct = 0;
    ingest_offered = 0;
    ingest_events = 0;
    count_ingest = 1'b1;
    foreach (frame_events[i])
      send(frame_events[i]);
    wait_sent(100000, "workload ingest");
    count_ingest = 1'b0;
    ingest_rate = 1000.0 * ingest_events / ingest_offered;
    $display("workload: %0d events in %0d link cycles, %0d distinct sites", ingest_events,
             ingest_offered, cands[0].sites());
    check(cands[0].sites() == 1024, "workload: the frame does not hold 1,024 sites");
    $display("FIGURE ingest_events_per_kcycle %0.1f", ingest_rate);

    // 76 more distinct sites find the table full and are dropped
    stalls = ready_low_offered;
    for (int i = 0; i < 76; i++) begin
      pick_single(x, y);
      repeat (2) send_event(x, y);
    end
    wait_sent(10000, "workload sites beyond 1,024");
    check(cands[0].sites() == 1024 && cands[0].drops == 152,
          $sformatf("workload: model holds %0d sites and %0d drops", cands[0].sites(),
                    cands[0].drops));
    $display("workload: 152 events on 76 sites beyond the table taken with ev_ready low for %0d offered cycles",
             ready_low_offered - stalls);

    // Close, and keep the link busy with the next frame while it runs
    measure_frame = out_frames;
    slice0_cycle.delete();
    send_frame_end();
    wait_sent(100000, "workload frame end");
    pairs_of_site = cands[0].pairs_of_site;
    pair_total = cands[0].pairs_last_frame;
    $display("workload: frame closed with %0d sites and %0d pairs", pairs_of_site.size(),
             pair_total);

    taken_before = accepted;
    new_frame_sites();
    for (int i = 0; i < 40; i++) begin
      pick_single(x, y);
      frame_two.push_back(position_key(x, y));
    end
    for (int i = 0; i < 10; i++) begin
      pick_pair(x, y);
      frame_two.push_back(position_key(x, y));
      frame_two.push_back(position_key(x + 1, y));
    end

    // The close holds ev_ready low. From its rise to the frame's last beat
    // the passes run while the next frame arrives at full rate, and the power
    // check measures that overlap.
    fork
      begin
        wait (ev_ready === 1'b0);
        @(posedge ev_ready);
        overlap_start = $realtime;
        overlap_taken = accepted;
        overlap_stalls = ready_low_offered;
      end
    join_none
    while (out_frames == measure_frame) begin
      while (send_q.size() < 8) begin
        int key = frame_two[$urandom_range(frame_two.size() - 1)];
        send_event(key % 512, key / 512);
      end
      @(posedge link_clk);
    end
    $display("workload: frame output done at core cycle %0d, %0d events of the next frame taken meanwhile",
             core_cycle, accepted - taken_before);

    // Check that every link cycle of the overlap took an event
    overlap_ns = last_beat_time - overlap_start;
    check(overlap_start > 0.0 && overlap_ns > 0.0, "workload: ev_ready did not rise after the close");
    check(ready_low_offered == overlap_stalls,
          $sformatf("workload: ev_ready low for %0d offered link cycles while the passes ran",
                    ready_low_offered - overlap_stalls));
    $display("workload: passes under full-rate ingest for %0.1f ns (%0d core cycles), %0d events taken, %0d pairs in %0d passes",
             overlap_ns, longint'(overlap_ns / period_ns), accepted - overlap_taken,
             pair_total * (int'(cands[0].passes) + 1), int'(cands[0].passes) + 1);
    $display("FIGURE dense_start_ns %0.3f", overlap_start);
    $display("FIGURE dense_end_ns %0.3f", last_beat_time);

    // Pair spacing from the first beat of each site
    if (slice0_cycle.size() != pairs_of_site.size()) begin
      fail($sformatf("workload: %0d sites seen, %0d expected", slice0_cycle.size(),
                     pairs_of_site.size()));
    end else begin
      int pairs_between = 0;
      for (int s = 1; s < pairs_of_site.size(); s++)
        pairs_between += pairs_of_site[s];
      pair_cycles = real'(slice0_cycle[$] - slice0_cycle[0]) / pairs_between;
      $display("workload: %0d core cycles from the first site's result to the last, %0d pairs",
               slice0_cycle[$] - slice0_cycle[0], pairs_between);
      $display("FIGURE pair_cycles %0.3f", pair_cycles);
    end
    $display("FIGURE mac_lanes %0d", MAC_LANES);

    // Second frame, in one pass
    send_register(8'h00, 0);
    send_frame_end();
    wait_idle(200000, "workload second frame");
    $display("workload: second frame checked, %0d frames, %0d beats", out_frames, consumed);
  endtask

  // Memory test

  task automatic tap_check_idcode(string where);
    logic [255:0] bits;
    tap_dr('0, 32, bits);
    check(bits[31:0] == IDCODE_VALUE,
          $sformatf("%s: IDCODE read 0x%08h", where, bits[31:0]));
  endtask

  // Check the run's length and its fail flags
  task automatic finish_mbist(string where, logic [63:0] expected, output longint upper);
    longint lower;
    logic done;
    logic [63:0] fails;
    mbist_wait(upper, lower);
    $display("%s: memory test done between %0d and %0d core cycles after its start", where,
             lower, upper);
    // The status crossing into tck can add up to three tck cycles
    check(lower - longint'(3.0 * 2.0 * TCK_HALF / period_ns) <= longint'(mbist_cycle_bound()),
          $sformatf("%s: memory test took more than %0d core cycles", where,
                    mbist_cycle_bound()));
    mbist_status(done, fails);
    check(done === 1'b1, $sformatf("%s: done reads %b after the run", where, done));
    check(fails === expected, $sformatf("%s: fail flags %016h, expected %016h", where, fails,
                                        expected));
  endtask

  // Center weights, for isolated sites. One pass multiplies only the voxel
  // channels, but the other macros are written too, so that no unknown
  // weight reaches a four-state simulation.
  task automatic center_set_up(int shift_low, int shift_high);
    random_weights(-128, 127);
    send_weights(9'b000010000, 4'b1111);
    random_requant(shift_low, shift_high);
    send_register(8'h01, 4);
  endtask

  // Keep the link busy with events on a fixed set of sites
  bit offer_forever = 1'b0;
  int offer_sites[$];

  task automatic keep_offering();
    while (offer_forever) begin
      if (send_q.size() < 4) begin
        int key = offer_sites[$urandom_range(offer_sites.size() - 1)];
        send_event(key % 512, key / 512);
      end
      @(posedge link_clk);
    end
  endtask

  // Length of every instruction's data register, found by where a marker
  // shifted in after the captured bits comes out
  task automatic check_opcodes();
    localparam logic [5:0] MARKER = 6'b101101;
    logic [255:0] bits_in;
    logic [255:0] bits_out;
    logic [3:0]   captured;
    int           expected;
    int           found;
    for (int op = 0; op < 16; op++) begin
      case (4'(op))
        IR_IDCODE: expected = 32;
        IR_MBIST_STATUS: expected = 65;
        default: expected = 1;
      endcase
      tap_ir(4'(op), captured);
      bits_in = {250'd0, MARKER};
      tap_dr(bits_in, expected + 6, bits_out);
      found = -1;
      for (int i = expected + 5; i >= 0; i--)
        if (bits_out[i+:6] == MARKER)
          found = i;
      check(found == expected,
            $sformatf("opcode %b selects a register of %0d bits, expected %0d", 4'(op), found,
                      expected));
      if (4'(op) == IR_IDCODE)
        check(bits_out[31:0] == IDCODE_VALUE,
              $sformatf("IDCODE captured 0x%08h", bits_out[31:0]));
      else if (4'(op) == IR_MBIST_STATUS)
        check(bits_out[64:0] == '0, "MBIST_STATUS before any run is not 0");
      else
        check(bits_out[0] === 1'b0, $sformatf("opcode %b captures 1", 4'(op)));
    end
  endtask

  task automatic tap_to_pause_dr();
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_to_shift_dr();
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Pulse trst_n at its minimum with tck parked low
  task automatic test_reset_tck_stopped();
    tck_run = 1'b0;
    #(30.0);
    pulse_reset(RESET_TEST, TEST_RESET_MIN);
    #(10.0);
    tck_run = 1'b1;
  endtask

  task automatic test_mbist_fault();
    string       kind;
    int          partition, index;
    macro_kind_e macro_kind;
    logic        done;
    logic [63:0] fails;
    longint      upper;

    if (!$value$plusargs("fault_macro=%s", kind) ||
        !$value$plusargs("fault_partition=%d", partition) ||
        !$value$plusargs("fault_index=%d", index)) begin
      fail("mbist_fault needs +fault_macro, +fault_partition and +fault_index");
      return;
    end
    case (kind)
      "hash": macro_kind = MACRO_HASH;
      "voxel": macro_kind = MACRO_VOXEL;
      "rulebook": macro_kind = MACRO_RULEBOOK;
      "weight": macro_kind = MACRO_WEIGHT;
      "bank_a": macro_kind = MACRO_BANK_A;
      "bank_b": macro_kind = MACRO_BANK_B;
      default: begin
        fail($sformatf("unknown +fault_macro=%s", kind));
        return;
      end
    endcase
    $display("mbist_fault: expecting fail bit %0d alone", fail_bit(macro_kind, partition, index));

    // Fail flags read 0 until done, even with a fault
    tap_reset_by_tms();
    mbist_start();
    wait_core(3000);
    mbist_status(done, fails);
    check(done === 1'b0 && fails === '0,
          $sformatf("mbist_fault: status mid-run reads done %b, fails %016h", done, fails));
    finish_mbist("mbist_fault", fail_map(macro_kind, partition, index), upper);
  endtask

  task automatic test_mbist();
    logic [255:0] bits;
    logic [3:0]   captured;
    logic         done;
    logic [63:0]  fails;
    longint       upper;
    int           x, y;
    int           stalls;
    int           taken_before;

    tap_reset_by_tms();
    tap_check_idcode("mbist: after reset");
    check_opcodes();
    $display("mbist: every opcode's register length checked");

    // Clean run
    mbist_start();
    finish_mbist("mbist", '0, upper);
    $display("FIGURE mbist_cycles %0d", upper);

    // Measure power from the Update-DR that starts the run to the last status
    // capture that reads busy. The done flag reaches the TAP through a
    // synchronizer, so that capture is nearer the end of the run than the one
    // that reads done.
    $display("FIGURE mbist_start_ns %0.3f", mbist_start_time);
    $display("FIGURE mbist_end_ns %0.3f", mbist_busy_time);

    // A core reset with the request left at 1 must not start a run, so
    // ingest keeps full rate and a frame comes out right
    $display("mbist: core reset with the request left at 1");
    #(1.37);
    pulse_reset(RESET_CORE, RESET_MIN);
    wait_ready(1000);
    stalls = ready_low_offered;
    new_frame_sites();
    for (int i = 0; i < 40; i++) begin
      pick_single(x, y);
      offer_sites.push_back(position_key(x, y));
    end
    for (int i = 0; i < 1200; i++)
      send_event(offer_sites[i % 40] % 512, offer_sites[i % 40] / 512);
    center_set_up(6, 9);
    wait_sent(20000, "mbist: events after the core reset");
    check(ready_low_offered - stalls < 200,
          $sformatf("mbist: ev_ready low for %0d offered link cycles after the core reset",
                    ready_low_offered - stalls));
    send_frame_end();
    wait_idle(100000, "mbist: frame after the core reset");
    tap_load(IR_MBIST_CTRL);
    tap_dr({255'd0, 1'b1}, 1, bits);
    check(bits[0] === 1'b1, "mbist: MBIST_CTRL does not read back the request");

    // Run started under back-pressure while the link keeps offering beats
    $display("mbist: memory test started under back-pressure");
    ready_pct = 0;
    small_frame_held(6);
    offer_forever = 1'b1;
    fork keep_offering(); join_none
    wait_link(40);
    mbist_start();
    wait_core(20);
    block_new_beats = 1'b1;
    wait_core(3000);
    check(m_axis_tvalid === 1'b1, "mbist: the presented beat is gone");
    ready_pct = 100;
    wait_core(3000);
    taken_before = accepted;
    wait_core(3000);
    check(accepted == taken_before, $sformatf(
          "mbist: %0d beats taken in 3,000 cycles of a memory test", accepted - taken_before));
    ready_pct = 0;

    // Test reset with tck stopped in Pause-DR aborts the run
    $display("mbist: test reset with tck stopped during the run");
    tap_load(IR_MBIST_STATUS);
    tap_to_pause_dr();
    tck_run = 1'b0;
    #(30.0);
    block_new_beats = 1'b0;
    pulse_reset(RESET_TEST, TEST_RESET_MIN);
    #(10.0);
    tck_run = 1'b1;

    // 0,1,1,0,0 from Test-Logic-Reset reaches Shift-IR
    begin
      logic unused;
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (int i = 0; i < 4; i++)
        tap_step(i == 3, IR_MBIST_CTRL[i], captured[i]);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    end
    check(captured === IR_CAPTURE,
          $sformatf("mbist: Shift-IR after a test reset shifted out %b", captured));
    tap_dr('0, 1, bits);
    check(bits[0] === 1'b0, $sformatf("mbist: request reads %b after a test reset", bits[0]));

    // Test reset in Shift-DR selects IDCODE
    tap_load(IR_MBIST_STATUS);
    tap_to_shift_dr();
    test_reset_tck_stopped();
    begin
      logic unused;
      tap_step(1'b0, 1'b0, unused);
    end
    tap_check_idcode("mbist: after a test reset in Shift-DR");

    // The aborted run never finishes
    while (core_cycle < mbist_start_cycle + longint'(mbist_cycle_bound()) + 1000)
      @(posedge clk);
    mbist_status(done, fails);
    check(done === 1'b0, $sformatf("mbist: done reads %b after an aborted run", done));
    check(fails === '0, $sformatf("mbist: fail flags %016h after an aborted run", fails));

    // Core reset at its minimum while the link offers beats
    $display("mbist: core reset after the run with the link still offering");
    #(0.77);
    pulse_reset(RESET_CORE, RESET_MIN);
    ready_pct = 100;
    wait_ready(1000);
    wait_link(300);
    offer_forever = 1'b0;
    center_set_up(6, 9);
    send_frame_end();
    wait_idle(100000, "mbist: frame after the run");
  endtask

  // A frame whose first output beat is left waiting
  task automatic small_frame_held(int count);
    int x, y;
    new_frame_sites();
    offer_sites.delete();
    for (int i = 0; i < count; i++) begin
      pick_single(x, y);
      send_event(x, y);
    end
    for (int i = 0; i < 30; i++) begin
      pick_single(x, y);
      offer_sites.push_back(position_key(x, y));
    end
    send_frame_end();
    while (m_axis_tvalid !== 1'b1)
      @(posedge clk);
  endtask

  // Repeated memory test without a core reset

  // Data word of a March C- background, as the memory test writes it
  function automatic logic [127:0] march_word(int background, bit inverted);
    logic [127:0] word;
    for (int j = 0; j < 128; j++)
      word[j] = inverted ^ (background > 0 && ((j >> (background - 1)) & 1));
    return word;
  endfunction

  // Give every model the same center words in weight macro 0 of each partition
  function automatic void model_center_words(logic [127:0] word);
    razorbill_model models[$];
    models = cands;
    models.push_back(snap_old);
    models.push_back(snap_new);
    foreach (models[i])
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 16; s++) begin
          models[i].weight_word[models[i].word_index(p, 0, 64 + s)] = word;
          models[i].weight_known[models[i].word_index(p, 0, 64 + s)] = 4'b1111;
        end
  endfunction

  // Wait for done and check that the run took its whole length
  task automatic finish_whole_run(string where);
    longint upper;
    finish_mbist(where, '0, upper);
    check(upper >= longint'(march_operations()),
          $sformatf("%s: done read 1 %0d core cycles after the request, sooner than a whole run of %0d",
                    where, upper, march_operations()));
  endtask

  task automatic test_mbist_repeat();
    // Abort while the center words (64 to 79) hold background 1 inverted.
    // Up r0 w1 has written them by cycle 2,976 of the run, and up r1 w0
    // restores them from cycle 3,458. The abort reaches the controller as
    // late after its Update-DR as the request did, so the span applies to
    // Update-DR times as well.
    localparam longint ABORT_FIRST = 3020;
    localparam longint ABORT_LAST = 3420;
    localparam longint ABORT_LEAD = 440;
    logic        done;
    logic [63:0] fails;
    longint      offset;
    int          x, y;

    tap_reset_by_tms();

    // First run
    $display("mbist_repeat: first run");
    mbist_start();
    finish_whole_run("mbist_repeat: first run");

    // Second run with no core reset
    $display("mbist_repeat: second run with no core reset in between");
    mbist_start();
    while (core_cycle < mbist_start_cycle + 800)
      @(posedge clk);
    mbist_status(done, fails);
    offset = capture_cycle - mbist_start_cycle;
    $display("mbist_repeat: status read %0d core cycles into the second run, done %b", offset, done);
    check(offset >= 1000 && offset <= 1300,
          $sformatf("mbist_repeat: status captured %0d core cycles after the request, not 1,000 to 1,300",
                    offset));
    check(done === 1'b0 && fails === '0,
          $sformatf("mbist_repeat: second run reads done %b, fails %016h %0d core cycles after its request",
                    done, fails, offset));
    finish_whole_run("mbist_repeat: second run");

    // Third run, aborted in background 1
    $display("mbist_repeat: third run aborted in background 1");
    mbist_start();
    while (core_cycle < mbist_start_cycle + (ABORT_FIRST + ABORT_LAST) / 2 - ABORT_LEAD)
      @(posedge clk);
    mbist_write(1'b0);
    offset = update_cycle - mbist_start_cycle;
    $display("mbist_repeat: abort written %0d core cycles after the request", offset);
    check(offset >= ABORT_FIRST && offset <= ABORT_LAST,
          $sformatf("mbist_repeat: abort written %0d core cycles after the request, outside %0d to %0d",
                    offset, ABORT_FIRST, ABORT_LAST));
    mbist_status(done, fails);
    check(done === 1'b0 && fails === '0,
          $sformatf("mbist_repeat: aborted run reads done %b, fails %016h", done, fails));

    // Lone sites read only the center words of weight macro 0, which the
    // aborted run left at the inverted background 1. Every product is then
    // positive, and with the reset scale of 1 every output saturates.
    $display("mbist_repeat: core reset, then lone sites with no weight load");
    pulse_reset(RESET_CORE, RESET_MIN);
    wait_ready(1000);
    model_center_words(march_word(1, 1'b1));
    new_frame_sites();
    for (int i = 0; i < 3; i++) begin
      pick_single(x, y);
      send_event(x, y);
    end
    send_frame_end();
    wait_idle(20000, "mbist_repeat: lone sites after the aborted run");
  endtask

  // Resets in mid-traffic

  task automatic reset_case(reset_kind_e kind, realtime width, realtime offset, bit with_output,
                            string what);
    int x, y;
    int target;
    new_frame_sites();
    ready_pct = 40;

    // A frame whose output is still leaving when the reset comes
    if (with_output) begin
      for (int i = 0; i < 3; i++) begin
        pick_single(x, y);
        send_event(x, y);
      end
      send_frame_end();
      new_frame_sites();
    end
    for (int i = 0; i < 6; i++) begin
      pick_single(x, y);
      send_event(x, y);
    end
    target = accepted + send_q.size();
    for (int i = 0; i < 6; i++) begin
      pick_single(x, y);
      send_event(x, y);
    end
    send_frame_end();

    // Reset the chosen time after a beat is taken
    while (accepted < target)
      @(beat_taken);
    #(offset);
    pulse_reset(kind, width);
    ready_pct = 100;
    wait_idle(60000, what);
    check(out_drained(), $sformatf("%s: output not complete", what));
  endtask

  task automatic test_resets();
    realtime step;
    realtime offset;
    offer_gap_pct = 15;
    center_set_up(5, 8);
    wait_idle(100000, "resets set-up");
    $display("resets: set-up done at core cycle %0d", core_cycle);

    // Each reset alone, then all together, at minimum length
    reset_case(RESET_LINK, RESET_MIN, 0.1 + $urandom_range(2400) / 1000.0, 1'b1,
               "link reset alone");
    $display("resets: link reset alone passed through");
    reset_case(RESET_CORE, RESET_MIN, 0.1 + $urandom_range(2400) / 1000.0, 1'b1,
               "core reset alone");
    $display("resets: core reset alone passed through");
    reset_case(RESET_TEST, TEST_RESET_MIN, 0.1 + $urandom_range(2400) / 1000.0, 1'b1,
               "test reset alone");
    $display("resets: test reset alone passed through");
    reset_case(RESET_ALL, RESET_MIN, 0.1 + $urandom_range(2400) / 1000.0, 1'b1, "all resets");
    $display("resets: all resets together passed through");

    // Longer resets at random phases
    reset_case(RESET_CORE, RESET_MIN + $urandom_range(40000) / 1000.0,
               $urandom_range(5000) / 1000.0, 1'b1, "longer core reset");
    reset_case(RESET_LINK, RESET_MIN + $urandom_range(40000) / 1000.0,
               $urandom_range(5000) / 1000.0, 1'b1, "longer link reset");
    $display("resets: longer resets at random phases passed through");

    // Sweep over a beat's crossing, half a core cycle a step, with the
    // link and core resets taking turns
    offer_gap_pct = 0;
    step = period_ns / 2.0;
    for (int i = 0; i < 22; i++) begin
      offset = 0.01 + i * step;
      reset_case(i % 2 == 0 ? RESET_LINK : RESET_CORE, RESET_MIN, offset, 1'b0,
                 $sformatf("%s reset %0.3f ns after a beat", i % 2 == 0 ? "link" : "core", offset));
    end
    $display("resets: sweep done, %0d link and %0d core resets in all", link_cuts, core_cuts);
  endtask

  // Review cases on ingest: binning, drops and empty frames

  task automatic test_review_ingest();
    int x, y;
    int hot_x, hot_y;
    int keys[$];
    center_set_up(6, 9);
    send_register(8'h01, 2);
    send_register(8'h02, 5000);
    timestamp = 5000;
    wait_idle(100000, "review_ingest set-up");

    // Hot pixel, fractions, FRAME_START and BIN_SHIFT mid-frame, wrap
    $display("review_ingest: hot pixel and binning");
    new_frame_sites();
    taken_site[position_key(0, 0)] = 1;
    taken_site[position_key(319, 239)] = 1;
    pick_single(hot_x, hot_y);
    repeat (40) send(event_beat(hot_x, hot_y, 0, 5000 + 9));
    repeat (20) send(event_beat(hot_x, hot_y, 1, 5000 + 4 * 50));
    for (int i = 0; i < 16; i++) begin
      pick_single(x, y);
      send(event_beat(x, y, i % 2, 5000 + 4 * i + (i % 4)));
      send(event_beat(x, y, 1 - i % 2, 5000 + 4 * 7 * i + 3));
    end
    pick_single(x, y);
    send(event_beat(x, y, 0, 4999));
    send_register(8'h02, 6000);
    send(event_beat(x, y, 1, 6000 + 4 * 21));
    send_register(8'h01, 0);
    send(event_beat(x, y, 1, 6000 + 13));
    send_register(8'h01, 31);
    send(event_beat(x, y, 0, 32'hffffff));
    send_register(8'h01, 2);

    // Edge positions kept, outside positions dropped
    send(event_beat(0, 0, 0, 6010));
    send(event_beat(319, 239, 1, 6020));
    send(event_beat(320, 0, 0, 6010));
    send(event_beat(0, 240, 0, 6010));
    send(event_beat(511, 255, 0, 6010));
    send(event_beat(319, 240, 0, 6010));

    // Writes to other addresses change nothing
    send_register(8'h03, 32'hffff_ffff);
    send_register(8'h3f, 32'hffff_ffff);
    send_register(8'h80, 32'hffff_ffff);
    send_register(8'hc1, 32'h0000_1f00);
    send_register(8'hff, 32'hffff_ffff);
    send_register(8'h81, 32'h0000_001f);
    send_register(8'h82, 32'h0000_0000);
    send(event_beat(hot_x, hot_y, 0, 6000 + 4 * 33));
    timestamp = 7000;
    send_frame_end();
    wait_idle(100000, "review_ingest: hot pixel frame");

    // Back-to-back events on a few sites in turn
    $display("review_ingest: back-to-back events on shared sites");
    new_frame_sites();
    for (int i = 0; i < 6; i++) begin
      pick_single(x, y);
      keys.push_back(position_key(x, y));
    end
    for (int i = 0; i < 300; i++) begin
      int key = keys[i % 6];
      if (i % 7 == 3)
        key = keys[(i / 7) % 6];
      send(event_beat(key % 512, key / 512, int'(i % 3 == 0), timestamp + i * 2));
    end
    timestamp += 700;
    send_frame_end();
    wait_idle(100000, "review_ingest: shared sites");

    // Hold the output back so the result FIFO fills behind a waiting beat
    $display("review_ingest: isolated sites under heavy back-pressure");
    new_frame_sites();
    for (int i = 0; i < 12; i++) begin
      pick_single(x, y);
      send(event_beat(x, y, i % 2, timestamp + 9 * i));
    end
    timestamp += 120;
    ready_pct = 4;
    send_frame_end();
    wait_idle(100000, "review_ingest: heavy back-pressure");
    ready_pct = 100;

    // Empty frames, with no drops and with the count saturated
    $display("review_ingest: empty frames");
    send_frame_end();
    wait_idle(20000, "review_ingest: empty frame");
    for (int i = 0; i < 4100; i++)
      send(event_beat(320 + $urandom_range(191), $urandom_range(255), 0, timestamp));
    send_frame_end();
    wait_idle(100000, "review_ingest: empty frame with 4,100 drops");
    send(event_beat(5, 250, 1, timestamp));
    send_frame_end();
    wait_idle(20000, "review_ingest: empty frame with one drop");
  endtask

  // Review cases on the convolution

  task automatic adjacent_pair_frame(int passes, string what);
    send_register(8'h00, passes);
    new_frame_sites();
    send(event_beat(100, 100, 0, timestamp + 5));
    send(event_beat(101, 100, 1, timestamp + 40));
    send(event_beat(100, 100, 1, timestamp + 90));
    send_frame_end();
    wait_idle(100000, what);
  endtask

  task automatic cluster_frame(int sites, int passes);
    int cx, cy;
    send_register(8'h00, passes);
    cx = 20 + $urandom_range(270);
    cy = 20 + $urandom_range(190);
    for (int i = 0; i < sites; i++) begin
      int x = cx + $urandom_range(9) - 4;
      int y = cy + $urandom_range(7) - 3;
      repeat ($urandom_range(3, 1)) send_event(x, y);
    end
    send_frame_end();
  endtask

  // Saturation order: exact sums near the clamp with 127 and -128 weights.
  // Probe channels take 127 from every other channel in pass 2, and the
  // first four also take eight -128 weights, placed in the last kernel
  // position, the center, the first position and the first channels.

  localparam int PROBES = 5;
  int probe_channel[PROBES] = '{0, 21, 42, 63, 30};

  task automatic saturation_frames();
    int ox;
    int oy;
    bit is_probe[$];
    longint sum;

    for (int c = 0; c < 64; c++)
      is_probe.push_back(1'b0);
    foreach (probe_channel[i])
      is_probe[probe_channel[i]] = 1'b1;

    // Other channels give 127 in pass 1 from positive voxel weights
    for (int o = 0; o < 64; o++)
      send_requant(o, 255, 0);
    for (int i = 0; i < 4; i++)
      send_requant(probe_channel[i], 1, 16);
    send_requant(30, 1, 17);
    send_register(8'h00, 1);
    send_register(8'h01, 4);

    // A 3x3 block, one event on each site
    ox = 150;
    oy = 120;
    for (int dy = -1; dy <= 1; dy++)
      for (int dx = -1; dx <= 1; dx++)
        send(event_beat(ox + dx, oy + dy, 0, timestamp + 8 * (dx + 1) + 24 * (dy + 1)));
    wait_sent(10000, "review_conv: saturation events");

    // See that the case sits on the clamp before checking it
    begin
      razorbill_model probe_model = cands[0].copy();
      int features[$];
      for (int site = 0; site < probe_model.sites(); site++)
        for (int c = 0; c < 64; c++)
          features.push_back(is_probe[c] ? 0 : 127);
      foreach (probe_channel[i]) begin
        longint positive;
        int o = probe_channel[i];
        sum = probe_model.exact_sum(4, o, features);
        positive = weights.positive_sum(o, 127, is_probe);
        $display("review_conv: channel %0d, exact sum %0d, positive products %0d", o, sum,
                 positive);
        if (i < 4)
          check(positive > 64'sd8388607 && sum < 64'sd8388607,
                "review_conv: probe does not pass the clamp on the way to its sum");
        else
          check(sum > 64'sd8388607, "review_conv: clamp probe stays below the clamp");
      end
    end
    send_frame_end();
    wait_idle(100000, "review_conv: saturation frame");
    $display("review_conv: saturation order checked");

    // Hot 3x3 block with every voxel channel at 127
    for (int n = 0; n < 9 * 16 * 16; n++) begin
      int site = n / 256;
      int channel = (n / 16) % 16;
      send(event_beat(ox + site % 3 - 1, oy + site / 3 - 1, channel / 8,
                      timestamp + 16 * 8 * (channel % 8)));
    end
    send_frame_end();
    wait_idle(100000, "review_conv: hot block");
    $display("review_conv: hot block checked");
  endtask

  task automatic test_review_conv();
    int stall_start;
    longint close_cycle;

    // Random weights, positive from the voxel channels, and the probe rows
    random_weights(-48, 47);
    for (int n = 0; n < 9 * 64 * 16; n++)
      weights.set(n / 1024, (n / 16) % 64, n % 16, $urandom_range(47, 1));
    for (int n = 0; n < 9 * 64; n++)
      foreach (probe_channel[i])
        weights.set(n / 64, probe_channel[i], n % 64, 127);
    for (int c = 55; c < 63; c++) begin
      weights.set(8, 0, c, -128);
      weights.set(4, 21, c, -128);
      weights.set(0, 42, c, -128);
      weights.set(8, 63, c - 54, -128);
    end
    send_weights(9'h1ff, 4'b1111);
    wait_idle(300000, "review_conv set-up");
    $display("review_conv: all weights loaded at core cycle %0d", core_cycle);
    saturation_frames();

    // Two adjacent sites at 2 and 4 passes
    send_register(8'h01, 3);
    random_requant(12, 16);
    adjacent_pair_frame(1, "review_conv: adjacent sites, 2 passes");
    adjacent_pair_frame(3, "review_conv: adjacent sites, 4 passes");
    $display("review_conv: adjacent sites at 2 and 4 passes checked");

    // Grid edges must not wrap to the other side
    send_register(8'h00, 0);
    send(event_beat(0, 5, 0, timestamp));
    send(event_beat(319, 4, 1, timestamp + 3));
    send(event_beat(319, 5, 0, timestamp + 9));
    send(event_beat(0, 6, 1, timestamp + 15));
    send(event_beat(7, 0, 0, timestamp + 21));
    send(event_beat(7, 239, 1, timestamp + 27));
    send(event_beat(8, 239, 0, timestamp + 33));
    send(event_beat(200, 0, 0, timestamp + 39));
    send(event_beat(200, 239, 0, timestamp + 45));
    send_frame_end();
    wait_idle(100000, "review_conv: grid edges");
    $display("review_conv: grid edges checked");

    // Send quarters 0 to 2 of every center word of partition 3 with no
    // quarter 3, which must leave the words as they were
    for (int m = 0; m < 4; m++)
      for (int s = 0; s < 16; s++)
        for (int q = 0; q < 3; q++)
          send(weight_beat(3, m, 64 + s, q, $urandom));
    $display("review_conv: partial center words sent to partition 3");

    // Dense clusters at 1, 2 and 3 passes, under back-pressure
    ready_pct = 35;
    for (int passes = 0; passes < 3; passes++) begin
      cluster_frame(20, passes);
      wait_idle(200000, $sformatf("review_conv: cluster at %0d passes", passes + 1));
    end
    ready_pct = 100;
    $display("review_conv: clusters at 1 to 3 passes checked");

    // Weight, scale and pass writes timed into pass 1 of a two-pass frame
    cluster_frame(30, 1);
    wait_sent(100000, "review_conv: frame N");
    close_cycle = core_cycle;
    wait_core(600);
    stall_start = ready_low_offered;
    weights.negate_input(5);
    send_weights(9'b000010000, 4'b0001);
    send_requant(3, 200, 9);
    send_requant(40, 17, 12);
    send_register(8'h00, 0);
    cluster_frame(20, 0);
    wait_sent(200000, "review_conv: writes behind frame N");
    $display("review_conv: writes waited with ev_ready low for %0d link cycles, %0d core cycles after the close",
             ready_low_offered - stall_start, core_cycle - close_cycle);
    $display("FIGURE config_stall_link_cycles %0d", ready_low_offered - stall_start);
    wait_idle(200000, "review_conv: frames N and N+1");
    $display("review_conv: frames before and after the held writes checked");

    // Requantize extremes
    send_requant(0, 0, 0);
    send_requant(1, 255, 0);
    send_requant(2, 255, 31);
    send_requant(3, 1, 1);
    send_requant(17, 128, 20);
    cluster_frame(12, 1);
    wait_idle(200000, "review_conv: requantize extremes");
  endtask

  // Run

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("%s: seed %0d, core clock %0.3f ns", test_name, seed, read_period());
    model_self_check();
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "mbist_repeat": test_mbist_repeat();
      "resets": test_resets();
      "review_ingest": test_review_ingest();
      "review_conv": test_review_conv();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!out_drained())
      fail($sformatf("%0d expected output beats never came", cands[0].outq.size()));
    if (send_q.size() > 0)
      fail($sformatf("%0d beats were never taken", send_q.size()));
    $display("%s: %0d beats taken, %0d output beats in %0d frames checked, %0d errors", test_name,
             accepted, consumed, out_frames, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog on simulated time
  initial begin
    realtime limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 400.0;
    #(limit_us * 1000.0);
    $display("%s: watchdog expired after %0.0f us", test_name, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
