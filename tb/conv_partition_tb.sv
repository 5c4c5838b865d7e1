// Convolution partition testbench

module conv_partition_tb;
  import razorbill_pkg::*;

  localparam longint WATCHDOG_CYCLES = 400000;
  localparam longint GATHER_LATENCY = 3;
  localparam longint FEAT_TIMEOUT = 500;
  localparam longint PAIR_SPACING = longint'(PAIR_CYCLES);
  localparam int MAX_ERRORS = 20;
  localparam int KERNEL = 9;
  localparam int OUTPUTS = 16;
  localparam longint ACC_MAX = 64'sd8388607;
  localparam longint ACC_MIN = -64'sd8388608;

  typedef struct {
    int               site;
    bit               bank;
    int               pairs;
    int               kpos [KERNEL];
    logic [ROW_W-1:0] rows [KERNEL];
  } site_t;

  typedef struct {
    longint             due;
    logic [SLICE_W-1:0] data;
    bit                 check;
    bit                 record;
    int                 site;
    bit                 bank;
  } gather_check_t;

  typedef struct {
    longint             sent;
    logic [SLICE_W-1:0] data;
    int                 site;
    bit                 bank;
  } feat_check_t;

  // Clock
  logic   clk = 1'b0;
  longint cycle = 0;
  real    period_ns = 0.741;
  int     high_ps;
  int     low_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.01 || period_ns > 1000.0) begin
      $display("ERROR: +period_ns=%f is out of range", period_ns);
      $display("BENCH FAIL");
      $finish;
    end
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Fail when the time precision cannot hold the period
  initial begin
    realtime first_edge;
    realtime measured;

    @(posedge clk);
    first_edge = $realtime;
    @(posedge clk);
    measured = $realtime - first_edge;
    if (measured < 0.99 * period_ns * 1ns || measured > 1.01 * period_ns * 1ns) begin
      $display("ERROR: clock period is %f time units, expected %f ns", measured, period_ns);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Partition ports
  logic                   rst_n;
  logic                   gather_req_valid;
  logic [SITE_W-1:0]      gather_req_site;
  logic                   gather_req_bank;
  logic                   gather_slice_valid;
  logic [SLICE_W-1:0]     gather_slice_data;
  logic                   row_valid;
  logic [ROW_W-1:0]       row_data;
  logic [3:0]             row_kpos;
  logic                   row_first;
  logic                   row_last;
  logic [SITE_W-1:0]      row_site;
  logic                   row_out_bank;
  logic                   row_copy;
  logic                   feat_valid;
  logic [SLICE_W-1:0]     feat_data;
  logic                   cfg_valid;
  logic                   cfg_weight;
  logic [11:0]            cfg_addr;
  logic [31:0]            cfg_data;
  logic                   bist_sel;
  logic                   bist_en;
  logic                   bist_we;
  logic [7:0]             bist_addr;
  logic [3:0]             bist_pattern;
  logic                   bist_cmp;
  logic                   bist_clear;
  logic [PART_MACROS-1:0] bist_fail;
  logic                   scan_en;
  logic [PART_CHAINS-1:0] scan_in;
  logic [PART_CHAINS-1:0] scan_out;

  conv_partition dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .gather_req_valid   (gather_req_valid),
    .gather_req_site    (gather_req_site),
    .gather_req_bank    (gather_req_bank),
    .gather_slice_valid (gather_slice_valid),
    .gather_slice_data  (gather_slice_data),
    .row_valid          (row_valid),
    .row_data           (row_data),
    .row_kpos           (row_kpos),
    .row_first          (row_first),
    .row_last           (row_last),
    .row_site           (row_site),
    .row_out_bank       (row_out_bank),
    .row_copy           (row_copy),
    .feat_valid         (feat_valid),
    .feat_data          (feat_data),
    .cfg_valid          (cfg_valid),
    .cfg_weight         (cfg_weight),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .bist_sel           (bist_sel),
    .bist_en            (bist_en),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_cmp           (bist_cmp),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Hold loop bounds in variables. The simulator unrolls loops with constant bounds
  // into every inlined copy of a task, and the bench then takes too long to compile.
  int kernel_size = KERNEL;
  int channel_count = CHANNELS;
  int output_count = OUTPUTS;
  int site_count = SITES;
  int row_words = ROW_W / 32;
  int slice_words = SLICE_W / 32;
  int macro_words = 256;
  int weight_macros = 4;
  int bank_count = 2;
  int quarters = 4;
  int backgrounds = 8;
  int attempts = 8;
  int phase_sites = 48;
  int reloaded_words = 32;
  int staged_words = 8;
  int mixed_sites = 40;
  int sustained_sites = 64;
  int dense_sites = 64;
  int mixed_requests = 2000;
  int sanity_copies = 64;
  int sanity_sites = 6;
  int kept_sites = 32;
  int aborted_pairs = 4;
  int final_sites = 4;

  // Reference state
  byte                weight [KERNEL][OUTPUTS][CHANNELS];
  int                 scale [OUTPUTS];
  int                 shift [OUTPUTS];
  logic [SLICE_W-1:0] bank_data [2][SITES];
  bit                 bank_known [2][SITES];
  logic [SLICE_W-1:0] observed [2][SITES];

  // Scoreboard
  gather_check_t gather_queue [$];
  feat_check_t   feat_queue [$];
  longint        feat_cycles [$];
  bit            monitor_on = 1'b0;
  bit            traffic_on = 1'b0;
  longint        last_row_cycle = -100;
  int            feat_latency = -1;
  int            errors = 0;
  int            sites_checked = 0;
  int            gathers_checked = 0;
  int            outputs_between = 0;
  int            outputs_total = 0;
  int            sums_clamped = 0;
  string         test_name;
  int            seed = 1;

  // Power windows
  realtime       dense_start_ns = 0.0;
  realtime       march_start_ns = 0.0;

  function automatic void finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS)
      finish_bench();
  endfunction

  // Watchdog
  always @(posedge clk)
    if (cycle == WATCHDOG_CYCLES) begin
      $display("ERROR: watchdog expired at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end

  // Check the outputs at every falling edge
  initial begin
    gather_check_t expected_slice;
    feat_check_t   expected_feat;
    int            latency;

    forever begin
      @(negedge clk);
      if (!monitor_on)
        continue;

      if (gather_slice_valid !== 1'b0 && gather_slice_valid !== 1'b1)
        fail("gather_slice_valid is unknown");
      if (feat_valid !== 1'b0 && feat_valid !== 1'b1)
        fail("feat_valid is unknown");

      // Compare slices with their requests
      if (gather_queue.size() > 0 && gather_queue[0].due == cycle) begin
        expected_slice = gather_queue.pop_front();
        if (gather_slice_valid !== 1'b1)
          fail($sformatf("no slice %0d cycles after the gather of bank %0d site %0d",
                         GATHER_LATENCY, expected_slice.bank, expected_slice.site));
        else begin
          if (expected_slice.record) begin
            observed[expected_slice.bank][expected_slice.site] = gather_slice_data;
            gathers_checked++;
          end
          if (expected_slice.check) begin
            gathers_checked++;
            if (gather_slice_data !== expected_slice.data)
              fail($sformatf("gather of bank %0d site %0d: expected %h, seen %h",
                             expected_slice.bank, expected_slice.site,
                             expected_slice.data, gather_slice_data));
          end
        end
      end else if (gather_slice_valid === 1'b1) begin
        fail("gather_slice_valid without a request three cycles before");
      end

      // Compare site results in order
      if (feat_valid === 1'b1) begin
        feat_cycles.push_back(cycle);
        if (feat_queue.size() == 0) begin
          fail($sformatf("feat_valid with no site outstanding, data %h", feat_data));
        end else begin
          expected_feat = feat_queue.pop_front();
          latency = int'(cycle - expected_feat.sent);
          sites_checked++;
          if (feat_data !== expected_feat.data)
            fail($sformatf("site %0d to bank %0d (last row at cycle %0d): expected %h, seen %h",
                           expected_feat.site, expected_feat.bank, expected_feat.sent,
                           expected_feat.data, feat_data));
          if (feat_latency < 0) begin
            feat_latency = latency;
            $display("%s: feat_valid comes %0d cycles after the last row", test_name, latency);
          end else if (latency != feat_latency) begin
            fail($sformatf("site %0d: feat_valid %0d cycles after the last row, earlier sites %0d",
                           expected_feat.site, latency, feat_latency));
          end
        end
      end
      if (feat_queue.size() > 0 && cycle - feat_queue[0].sent > FEAT_TIMEOUT) begin
        expected_feat = feat_queue.pop_front();
        fail($sformatf("no feat_valid for site %0d within %0d cycles of its last row at cycle %0d",
                       expected_feat.site, FEAT_TIMEOUT, expected_feat.sent));
      end
    end
  end

  // Random data
  function automatic logic [ROW_W-1:0] random_row();
    logic [ROW_W-1:0] row;
    for (int w = 0; w < row_words; w++)
      row[32*w +: 32] = $urandom;
    return row;
  endfunction

  function automatic logic [SLICE_W-1:0] random_slice();
    logic [SLICE_W-1:0] slice;
    for (int w = 0; w < slice_words; w++)
      slice[32*w +: 32] = $urandom;
    return slice;
  endfunction

  function automatic logic [ROW_W-1:0] constant_row(int value);
    logic [ROW_W-1:0] row;
    for (int c = 0; c < channel_count; c++)
      row[8*c +: 8] = 8'(value);
    return row;
  endfunction

  // Reference computation
  function automatic logic [7:0] requantize_value(longint sum, int channel);
    longint acc;
    longint value;

    acc = sum;
    if (acc > ACC_MAX)
      acc = ACC_MAX;
    if (acc < ACC_MIN)
      acc = ACC_MIN;
    value = acc * longint'(scale[channel]);
    if (shift[channel] > 0)
      value += longint'(1) << (shift[channel] - 1);
    value = value >>> shift[channel];
    if (value < 0)
      value = 0;
    if (value > 127)
      value = 127;
    return 8'(value);
  endfunction

  function automatic logic [SLICE_W-1:0] site_result(site_t site);
    logic [SLICE_W-1:0] result;
    logic signed [7:0]  feature;
    longint             sum;

    for (int o = 0; o < output_count; o++) begin
      sum = 0;
      for (int p = 0; p < site.pairs; p++)
        for (int c = 0; c < channel_count; c++) begin
          feature = site.rows[p][8*c +: 8];
          sum += longint'(feature) * longint'(weight[site.kpos[p]][o][c]);
        end
      result[8*o +: 8] = requantize_value(sum, o);
      outputs_total++;
      if (result[8*o +: 8] > 0 && result[8*o +: 8] < 127)
        outputs_between++;
      if (sum > ACC_MAX || sum < ACC_MIN)
        sums_clamped++;
    end
    return result;
  endfunction

  function automatic logic [SLICE_W-1:0] weight_word(int macro, int word);
    logic [SLICE_W-1:0] data;
    int                 kpos;
    int                 channel;

    kpos = word / 16;
    channel = 16 * macro + word % 16;
    for (int o = 0; o < output_count; o++)
      data[8*o +: 8] = weight[kpos][o][channel];
    return data;
  endfunction

  // Drive idle inputs with noise for the next rising edge
  task automatic next_cycle();
    @(negedge clk);
    gather_req_valid = 1'b0;
    gather_req_site = SITE_W'($urandom);
    gather_req_bank = 1'($urandom);
    row_valid = 1'b0;
    row_copy = 1'b0;
    row_data = random_row();
    row_kpos = 4'($urandom);
    row_first = 1'($urandom);
    row_last = 1'($urandom);
    row_site = SITE_W'($urandom);
    row_out_bank = 1'($urandom);
    cfg_valid = 1'b0;
    cfg_weight = 1'($urandom);
    cfg_addr = 12'($urandom);
    cfg_data = $urandom;
    bist_en = 1'b0;
    bist_we = 1'b0;
    bist_cmp = 1'b0;
    bist_clear = 1'b0;
    bist_addr = 8'($urandom);
    bist_pattern = 4'($urandom);
    if (traffic_on) begin
      row_copy = $urandom_range(0, 3) == 0;
      gather_req_valid = $urandom_range(0, 3) == 0;
      cfg_valid = $urandom_range(0, 7) == 0;
      if (cycle - last_row_cycle >= PAIR_SPACING && $urandom_range(0, 1) == 0) begin
        row_valid = 1'b1;
        row_copy = 1'b0;
        last_row_cycle = cycle;
      end
    end
  endtask

  task automatic idle(int count);
    repeat (count)
      next_cycle();
  endtask

  // Hold synchronous reset, which also restores the REQUANT reset value
  task automatic apply_reset(int length);
    if (gather_queue.size() > 0 || feat_queue.size() > 0)
      fail("bench: checks outstanding at reset");
    next_cycle();
    rst_n = 1'b0;
    idle(length - 1);
    for (int o = 0; o < output_count; o++) begin
      scale[o] = 1;
      shift[o] = 0;
    end
    next_cycle();
    rst_n = 1'b1;
  endtask

  // Requests within the current cycle
  task automatic request_gather(int site, bit bank, bit record);
    gather_check_t item;

    gather_req_valid = 1'b1;
    gather_req_site = SITE_W'(site);
    gather_req_bank = bank;
    item.due = cycle + GATHER_LATENCY;
    item.data = bank_data[bank][site];
    item.check = bank_known[bank][site] && !record;
    item.record = record;
    item.site = site;
    item.bank = bank;
    gather_queue.push_back(item);
  endtask

  task automatic request_copy(int site, bit bank, logic [SLICE_W-1:0] data);
    row_copy = 1'b1;
    row_valid = 1'b0;
    row_site = SITE_W'(site);
    row_out_bank = bank;
    row_data[SLICE_W-1:0] = data;
    bank_data[bank][site] = data;
    bank_known[bank][site] = 1'b1;
  endtask

  task automatic gather_known(bit bank);
    int site;

    for (int attempt = 0; attempt < attempts; attempt++) begin
      site = $urandom_range(0, SITES - 1);
      if (bank_known[bank][site]) begin
        request_gather(site, bank, 1'b0);
        return;
      end
    end
  endtask

  // Configuration beats
  task automatic cfg_beat(bit is_weight, logic [11:0] address, logic [31:0] data, int gap_max);
    next_cycle();
    cfg_valid = 1'b1;
    cfg_weight = is_weight;
    cfg_addr = address;
    cfg_data = data;
    idle($urandom_range(0, gap_max));
  endtask

  task automatic write_requant(int channel, int scale_value, int shift_value);
    logic [11:0] address;
    logic [31:0] data;

    address = {8'($urandom), 4'(channel)};
    data = {19'($urandom), 5'(shift_value), 8'(scale_value)};
    cfg_beat(1'b0, address, data, 1);
    scale[channel] = scale_value;
    shift[channel] = shift_value;
  endtask

  // Send a word in quarters, with stale quarters and REQUANT writes between them when noisy
  task automatic write_weight_word(int macro, int word, logic [SLICE_W-1:0] data, bit noisy);
    for (int q = 0; q < quarters; q++) begin
      if (noisy && q < 3 && $urandom_range(0, 3) == 0)
        cfg_beat(1'b1, {2'(macro), 8'(word), 2'(q)}, $urandom, 0);
      if (noisy && $urandom_range(0, 7) == 0)
        write_requant($urandom_range(0, OUTPUTS - 1), $urandom_range(0, 255), $urandom_range(0, 31));
      cfg_beat(1'b1, {2'(macro), 8'(word), 2'(q)}, data[32*q +: 32], noisy ? 2 : 0);
    end
  endtask

  task automatic load_weights(bit noisy);
    for (int macro = 0; macro < weight_macros; macro++)
      for (int word = 0; word < macro_words; word++) begin
        if (word < 16 * KERNEL)
          write_weight_word(macro, word, weight_word(macro, word), noisy);
        else
          write_weight_word(macro, word, random_slice(), noisy);
      end
  endtask

  task automatic random_weights(int low, int high);
    for (int k = 0; k < kernel_size; k++)
      for (int o = 0; o < output_count; o++)
        for (int c = 0; c < channel_count; c++)
          weight[k][o][c] = byte'($urandom_range(0, high - low) + low);
  endtask

  task automatic random_requant(int shift_low, int shift_high);
    for (int o = 0; o < output_count; o++)
      write_requant(o, $urandom_range(1, 255), $urandom_range(shift_low, shift_high));
  endtask

  // Scale random sums of about 2^17 into the output range
  task automatic conv_requant();
    int scale_value;

    for (int o = 0; o < output_count; o++) begin
      scale_value = $urandom_range(1, 255);
      write_requant(o, scale_value, $clog2(scale_value + 1) + $urandom_range(8, 11));
    end
  endtask

  // Sites of MAC pairs
  function automatic site_t random_site(int pairs, int site_index, bit bank);
    site_t site;
    int    order [KERNEL];
    int    pick;
    int    swap;

    for (int k = 0; k < kernel_size; k++)
      order[k] = k;
    for (int k = kernel_size - 1; k > 0; k--) begin
      pick = $urandom_range(0, k);
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
    end
    site.site = site_index;
    site.bank = bank;
    site.pairs = pairs;
    for (int p = 0; p < kernel_size; p++) begin
      site.kpos[p] = order[p];
      site.rows[p] = random_row();
    end
    return site;
  endfunction

  // Issue each row and wait out its pair, gathering from the other bank meanwhile
  task automatic send_site(site_t site, int extra_gap_max, int gather_percent, bit gather_bank,
                           bit gather_with_row = 1'b0);
    feat_check_t item;
    int          gap;

    for (int p = 0; p < site.pairs; p++) begin
      next_cycle();
      row_valid = 1'b1;
      row_data = site.rows[p];
      row_kpos = 4'(site.kpos[p]);
      row_first = p == 0;
      row_last = p == site.pairs - 1;
      row_site = SITE_W'(site.site);
      row_out_bank = site.bank;
      if (cycle - last_row_cycle < PAIR_SPACING)
        fail("bench: rows closer than a pair");
      last_row_cycle = cycle;
      if (p == site.pairs - 1) begin
        item.sent = cycle;
        item.data = site_result(site);
        item.site = site.site;
        item.bank = site.bank;
        feat_queue.push_back(item);
        bank_data[site.bank][site.site] = item.data;
        bank_known[site.bank][site.site] = 1'b1;
      end
      if (gather_with_row || $urandom_range(0, 99) < gather_percent)
        gather_known(gather_bank);

      gap = PAIR_CYCLES - 1;
      if (extra_gap_max > 0 && $urandom_range(0, 3) == 0)
        gap += $urandom_range(0, extra_gap_max);
      repeat (gap) begin
        next_cycle();
        if ($urandom_range(0, 99) < gather_percent)
          gather_known(gather_bank);
      end
    end
  endtask

  task automatic wait_checks();
    for (longint count = 0; count < FEAT_TIMEOUT + 20; count++) begin
      if (gather_queue.size() == 0 && feat_queue.size() == 0)
        break;
      next_cycle();
    end
  endtask

  // Read back every known site of both banks, then look for stray pulses
  task automatic check_banks(string label);
    int count;

    count = 0;
    for (int bank = 0; bank < bank_count; bank++)
      for (int site = 0; site < site_count; site++)
        if (bank_known[bank][site]) begin
          next_cycle();
          request_gather(site, 1'(bank), 1'b0);
          count++;
          if ($urandom_range(0, 7) == 0)
            idle($urandom_range(1, 3));
        end
    wait_checks();
    idle(20);
    $display("%s: read back %0d sites", label, count);
  endtask

  task automatic clear_model();
    for (int bank = 0; bank < bank_count; bank++)
      for (int site = 0; site < site_count; site++)
        bank_known[bank][site] = 1'b0;
  endtask

  // Random sites against the formula, gathering the other bank meanwhile
  task automatic run_conv();
    site_t site;

    apply_reset(10);
    monitor_on = 1'b1;
    $display("conv: loading weights and REQUANT");
    random_weights(-128, 127);
    load_weights(1'b1);
    conv_requant();
    write_requant(3, 0, 9);
    write_requant(9, 200, 0);

    $display("conv: copying all sites into bank A");
    for (int s = 0; s < site_count; s++) begin
      next_cycle();
      request_copy(s, 1'b0, random_slice());
      if ($urandom_range(0, 15) == 0)
        idle(1);
    end

    $display("conv: %0d sites into bank B while gathering bank A", phase_sites);
    for (int n = 0; n < phase_sites; n++) begin
      site = random_site($urandom_range(1, KERNEL), $urandom_range(0, SITES - 1), 1'b1);
      send_site(site, 12, 40, 1'b0);
    end
    wait_checks();

    $display("conv: new REQUANT and weight words");
    conv_requant();
    for (int n = 0; n < reloaded_words; n++) begin
      int macro;
      int word;
      macro = $urandom_range(0, 3);
      word = $urandom_range(0, 16 * KERNEL - 1);
      for (int o = 0; o < output_count; o++)
        weight[word / 16][o][16 * macro + word % 16] = byte'($urandom);
      write_weight_word(macro, word, weight_word(macro, word), 1'b1);
    end

    // Stage quarters 0 to 2 of new words and never send quarter 3, so the old words stay
    $display("conv: quarters 0 to 2 of %0d words without quarter 3", staged_words);
    for (int n = 0; n < staged_words; n++) begin
      int macro;
      int word;
      int channel;
      macro = $urandom_range(0, 3);
      word = $urandom_range(0, 16 * KERNEL - 1);
      for (int q = 0; q < 3; q++) begin
        cfg_beat(1'b1, {2'(macro), 8'(word), 2'(q)}, $urandom, 3);
        channel = $urandom_range(0, OUTPUTS - 1);
        if ($urandom_range(0, 1) == 0)
          write_requant(channel, scale[channel], shift[channel]);
      end
    end
    idle(20);

    $display("conv: %0d sites into bank A while gathering bank B", phase_sites);
    for (int n = 0; n < phase_sites; n++) begin
      site = random_site($urandom_range(1, KERNEL), $urandom_range(0, SITES - 1), 1'b0);
      send_site(site, 12, 40, 1'b1);
    end
    wait_checks();

    // Keep every lane busy, with rows exactly one pair apart and one gather
    // for each as in a pass of the top. Power is measured over this phase.
    $display("conv: %0d sites into bank B with every lane busy", dense_sites);
    fork
      begin
        do @(posedge clk); while (row_valid !== 1'b1);
        dense_start_ns = $realtime;
      end
    join_none
    for (int n = 0; n < dense_sites; n++) begin
      site = random_site($urandom_range(1, KERNEL), $urandom_range(0, SITES - 1), 1'b1);
      send_site(site, 0, 0, 1'b0, 1'b1);
    end
    wait_checks();
    $display("FIGURE dense_start_ns %0.3f", dense_start_ns);
    $display("FIGURE dense_end_ns %0.3f", $realtime);
    check_banks("conv");
    $display("conv: %0d of %0d outputs between 0 and 127", outputs_between, outputs_total);
  endtask

  // Sums at the edge of the accumulator
  task automatic run_saturate();
    site_t  site;
    int     scale_table [OUTPUTS] = '{1, 1, 255, 2, 1, 1, 128, 1, 1, 1, 3, 255, 1, 1, 7, 1};
    int     shift_table [OUTPUTS] = '{20, 21, 28, 21, 17, 20, 27, 0, 16, 21, 22, 31, 14, 20, 23, 0};
    int     features [$];
    int     count;

    apply_reset(10);
    monitor_on = 1'b1;
    $display("saturate: loading weights of 127 and -128");
    for (int k = 0; k < kernel_size; k++)
      for (int o = 0; o < output_count; o++)
        for (int c = 0; c < channel_count; c++)
          case (o / 4)
            0: weight[k][o][c] = -128;
            1: weight[k][o][c] = c < 32 ? 8'sd127 : -8'sd128;
            2: weight[k][o][c] = 127;
            default: weight[k][o][c] = k % 2 == 0 ? -8'sd128 : 8'sd127;
          endcase
    load_weights(1'b0);
    for (int o = 0; o < output_count; o++)
      write_requant(o, scale_table[o], shift_table[o]);

    // Features 127 over nine pairs
    site = random_site(KERNEL, 1, 1'b1);
    for (int p = 0; p < kernel_size; p++)
      site.rows[p] = constant_row(127);
    send_site(site, 0, 0, 1'b0);

    // Features -128 over nine pairs, beyond both limits
    site = random_site(KERNEL, 2, 1'b1);
    for (int p = 0; p < kernel_size; p++)
      site.rows[p] = constant_row(-128);
    send_site(site, 0, 0, 1'b0);

    // Eight pairs one past the limit, then a pair that brings the sum back
    site = random_site(KERNEL, 3, 1'b0);
    for (int p = 0; p < kernel_size; p++)
      site.rows[p] = constant_row(p == KERNEL - 1 ? 64 : -128);
    send_site(site, 0, 0, 1'b0);

    // The same pairs with the small one first
    site = random_site(KERNEL, 4, 1'b0);
    for (int p = 0; p < kernel_size; p++)
      site.rows[p] = constant_row(p == 0 ? 64 : -128);
    send_site(site, 0, 0, 1'b0);

    // Split rows that match and oppose the split weights
    for (int variant = 0; variant < bank_count; variant++) begin
      site = random_site(KERNEL, 5 + variant, 1'b1);
      for (int p = 0; p < kernel_size; p++)
        for (int c = 0; c < channel_count; c++)
          site.rows[p][8*c +: 8] = ((c < 32) ^ (variant == 1)) ? 8'sd127 : -8'sd128;
      send_site(site, 0, 0, 1'b0);
    end

    // Extreme constant rows in random mixtures
    features = '{127, -128, 64, -64, 1, -1, 0};
    for (int n = 0; n < mixed_sites; n++) begin
      site = random_site($urandom_range(1, KERNEL), 16 + n, 1'($urandom));
      for (int p = 0; p < site.pairs; p++)
        site.rows[p] = constant_row(features[$urandom_range(0, features.size() - 1)]);
      send_site(site, 0, 0, 1'b0);
    end
    wait_checks();
    check_banks("saturate");
    count = sums_clamped;
    $display("saturate: %0d of %0d channel sums were beyond 24 bits", count, outputs_total);
    if (count == 0)
      fail("saturate: no sum reached the clamp");
  endtask

  // Rows at exactly one pair apart, in sites of one and of nine pairs
  task automatic run_back_to_back();
    site_t  site;
    int     pairs [$];
    longint first_cycle;
    longint span;
    int     pair_total;
    int     pair_cycles;
    bit     seen_one;
    bit     seen_nine;

    apply_reset(10);
    monitor_on = 1'b1;
    $display("back_to_back: loading weights and REQUANT");
    random_weights(-128, 127);
    load_weights(1'b0);
    random_requant(14, 20);

    $display("back_to_back: %0d sites with rows %0d cycles apart", sustained_sites, PAIR_CYCLES);
    feat_cycles.delete();
    for (int n = 0; n < sustained_sites; n++) begin
      pairs.push_back(n < 4 ? (n % 2 == 0 ? 1 : KERNEL) : ($urandom_range(0, 1) == 1 ? KERNEL : 1));
      site = random_site(pairs[n], $urandom_range(0, SITES - 1), 1'($urandom));
      send_site(site, 0, 0, 1'b0);
    end
    wait_checks();

    // Measure the spacing of results against the rows
    if (feat_cycles.size() != pairs.size()) begin
      fail($sformatf("back_to_back: %0d results for %0d sites", feat_cycles.size(), pairs.size()));
    end else begin
      seen_one = 1'b0;
      seen_nine = 1'b0;
      pair_total = 0;
      for (int n = 1; n < pairs.size(); n++) begin
        pair_total += pairs[n];
        seen_one |= pairs[n] == 1;
        seen_nine |= pairs[n] == KERNEL;
        if (feat_cycles[n] - feat_cycles[n-1] != longint'(pairs[n] * PAIR_CYCLES))
          fail($sformatf("back_to_back: result %0d came %0d cycles after the one before, expected %0d",
                         n, feat_cycles[n] - feat_cycles[n-1], pairs[n] * PAIR_CYCLES));
      end
      first_cycle = feat_cycles[0];
      span = feat_cycles[feat_cycles.size() - 1] - first_cycle;
      pair_cycles = int'(span / longint'(pair_total));
      if (span % longint'(pair_total) != 0)
        fail($sformatf("back_to_back: %0d cycles over %0d pairs", span, pair_total));
      if (!seen_one || !seen_nine)
        fail("back_to_back: sites of one and of nine pairs were not both sent");
      $display("back_to_back: %0d pairs in %0d cycles", pair_total, span);
      $display("FIGURE pair_cycles %0d", pair_cycles);
      $display("FIGURE mac_lanes %0d", MAC_LANES);
      if (pair_cycles != PAIR_CYCLES)
        fail($sformatf("back_to_back: %0d cycles a pair, expected %0d", pair_cycles, PAIR_CYCLES));
      if (pair_cycles * MAC_LANES > 1024)
        fail("back_to_back: pair_cycles times mac_lanes exceeds 1024");
    end
    check_banks("back_to_back");
  endtask

  // Copy every site of both banks and read it back
  task automatic run_copy_gather();
    int order [SITES];
    int pick;
    int swap;
    int site;
    bit bank;

    apply_reset(10);
    monitor_on = 1'b1;
    $display("copy_gather: copying all sites into bank A");
    for (int s = 0; s < site_count; s++) begin
      next_cycle();
      request_copy(s, 1'b0, random_slice());
      if ($urandom_range(0, 7) == 0)
        idle($urandom_range(1, 2));
    end

    $display("copy_gather: copying bank B while gathering bank A");
    for (int s = 0; s < site_count; s++)
      order[s] = s;
    for (int s = site_count - 1; s > 0; s--) begin
      pick = $urandom_range(0, s);
      swap = order[s];
      order[s] = order[pick];
      order[pick] = swap;
    end
    for (int s = 0; s < site_count; s++) begin
      next_cycle();
      request_copy(SITES - 1 - s, 1'b1, random_slice());
      request_gather(order[s], 1'b0, 1'b0);
    end
    wait_checks();

    $display("copy_gather: gathering bank B");
    for (int s = 0; s < site_count; s++) begin
      next_cycle();
      request_gather(s, 1'b1, 1'b0);
    end
    wait_checks();

    $display("copy_gather: mixed copies and gathers");
    for (int n = 0; n < mixed_requests; n++) begin
      next_cycle();
      bank = 1'($urandom);
      site = $urandom_range(0, SITES - 1);
      if ($urandom_range(0, 1) == 0)
        request_copy(site, bank, random_slice());
      if ($urandom_range(0, 1) == 0)
        request_gather($urandom_range(0, SITES - 1), row_copy ? !bank : 1'($urandom), 1'b0);
    end
    wait_checks();
    check_banks("copy_gather");
  endtask

  // March C- through the command ports
  task automatic bist_op(bit write, int address, bit inverted, int background);
    next_cycle();
    bist_en = 1'b1;
    bist_we = write;
    bist_addr = 8'(address);
    bist_pattern = {inverted, 3'(background)};
    bist_cmp = !write;
  endtask

  task automatic march(int background);
    for (int a = 0; a < macro_words; a++)
      bist_op(1'b1, a, 1'b0, background);
    for (int a = 0; a < macro_words; a++) begin
      bist_op(1'b0, a, 1'b0, background);
      bist_op(1'b1, a, 1'b1, background);
    end
    for (int a = 0; a < macro_words; a++) begin
      bist_op(1'b0, a, 1'b1, background);
      bist_op(1'b1, a, 1'b0, background);
    end
    for (int a = macro_words - 1; a >= 0; a--) begin
      bist_op(1'b0, a, 1'b0, background);
      bist_op(1'b1, a, 1'b1, background);
    end
    for (int a = macro_words - 1; a >= 0; a--) begin
      bist_op(1'b0, a, 1'b1, background);
      bist_op(1'b1, a, 1'b0, background);
    end
    for (int a = 0; a < macro_words; a++)
      bist_op(1'b0, a, 1'b0, background);
  endtask

  task automatic clear_flags();
    next_cycle();
    bist_clear = 1'b1;
    idle(8);
    if (bist_fail !== '0)
      fail($sformatf("bist_fail is %b after bist_clear", bist_fail));
  endtask

  // Read one word against its inverted background, which every macro must flag
  task automatic mismatch_flags();
    int address;
    int background;

    address = $urandom_range(0, macro_words - 1);
    background = $urandom_range(0, backgrounds - 1);
    bist_op(1'b1, address, 1'b0, background);

    // Read without a compare
    bist_op(1'b0, address, 1'b1, background);
    bist_cmp = 1'b0;
    idle(8);
    if (bist_fail !== '0)
      fail($sformatf("bist_fail is %b after a read without bist_cmp", bist_fail));

    // Compare with the inverted background
    bist_op(1'b0, address, 1'b1, background);
    idle(8);
    if (bist_fail !== '1)
      fail($sformatf("bist_fail is %b after a failing compare in every macro", bist_fail));

    // Keep the flags through a passing compare
    bist_op(1'b0, address, 1'b0, background);
    idle(8);
    if (bist_fail !== '1)
      fail($sformatf("bist_fail is %b after a passing compare, expected all flags kept", bist_fail));
  endtask

  task automatic run_bist(bit fault);
    int          fault_flag;
    int          fault_bit;
    int          fault_value;
    string       fault_name;
    logic [11:0] expected;
    int          faulty [2];
    int          bank_faults;
    logic [SLICE_W-1:0] data;
    site_t       site;

    // Take one flag or a mask of flags
    expected = '0;
    if (fault) begin
      if ($value$plusargs("fault_flag=%d", fault_flag) && fault_flag >= 0 && fault_flag < PART_MACROS)
        expected[fault_flag] = 1'b1;
      else
        void'($value$plusargs("fault_flags=%h", expected));
      if (!$value$plusargs("sram_fault=%s", fault_name) ||
          !$value$plusargs("sram_fault_bit=%d", fault_bit) ||
          !$value$plusargs("sram_fault_value=%d", fault_value) ||
          expected == '0) begin
        fail("bist_fault needs +sram_fault, +sram_fault_bit, +sram_fault_value and +fault_flag or +fault_flags");
        finish_bench();
      end
      $display("bist_fault: %s bit %0d stuck at %0d, expecting flags %b",
               fault_name, fault_bit, fault_value, expected);
    end

    apply_reset(10);
    monitor_on = 1'b1;

    // Find the banks of the faulty macros through the gather port
    if (fault) begin
      $display("bist_fault: locating the stuck bit through copies and gathers");
      for (int bank = 0; bank < bank_count; bank++)
        for (int s = 0; s < site_count; s++) begin
          next_cycle();
          data = random_slice();
          data[fault_bit] = !fault_value[0];
          request_copy(s, 1'(bank), data);
        end
      for (int bank = 0; bank < bank_count; bank++)
        for (int s = 0; s < site_count; s++) begin
          next_cycle();
          request_gather(s, 1'(bank), 1'b1);
        end
      wait_checks();
      for (int bank = 0; bank < bank_count; bank++) begin
        faulty[bank] = 0;
        for (int s = 0; s < site_count; s++) begin
          data = bank_data[bank][s];
          data[fault_bit] = fault_value[0];
          if (observed[bank][s] === data)
            faulty[bank]++;
          else if (observed[bank][s] !== bank_data[bank][s])
            fail($sformatf("bank %0d site %0d: expected %h, seen %h",
                           bank, s, bank_data[bank][s], observed[bank][s]));
        end
      end
      $display("bist_fault: %0d sites of bank A and %0d of bank B show the stuck bit",
               faulty[0], faulty[1]);
      for (int bank = 0; bank < bank_count; bank++) begin
        bank_faults = macro_words * $countones(expected[4 + 4 * bank +: 4]);
        if (faulty[bank] != bank_faults)
          fail($sformatf("bist_fault: %0d sites of bank %0d show the stuck bit, but the flags give %0d",
                         faulty[bank], bank, bank_faults));
      end
    end

    // Select the test path and clear the flags
    monitor_on = 1'b0;
    next_cycle();
    bist_sel = 1'b1;
    idle(4);
    clear_flags();

    // Run March C- from the edge of its first command
    traffic_on = !fault;
    fork
      begin
        do @(posedge clk); while (bist_en !== 1'b1);
        march_start_ns = $realtime;
      end
    join_none
    for (int background = 0; background < backgrounds; background++) begin
      $display("%s: March C- with background %0d", test_name, background);
      march(background);
    end
    traffic_on = 1'b0;

    // End the power window once the last read is compared
    idle(4);
    if (!fault) begin
      $display("FIGURE mbist_start_ns %0.3f", march_start_ns);
      $display("FIGURE mbist_end_ns %0.3f", $realtime);
    end
    idle(8);
    $display("%s: bist_fail %b, expected %b", test_name, bist_fail, expected);
    if (bist_fail !== expected)
      fail($sformatf("bist_fail is %b after March C-, expected %b", bist_fail, expected));

    // Leave the test path through a core reset, which keeps the flags
    next_cycle();
    bist_sel = 1'b0;
    idle(PAIR_CYCLES + 40);
    gather_queue.delete();
    feat_queue.delete();
    clear_model();
    apply_reset(10);
    idle(4);
    if (bist_fail !== expected)
      fail($sformatf("bist_fail is %b after a core reset, expected %b", bist_fail, expected));
    monitor_on = 1'b1;

    // Use the partition again after the test
    if (!fault) begin
      $display("bist: convolution after the memory test");
      random_weights(-128, 127);
      load_weights(1'b0);
      for (int s = 0; s < sanity_copies; s++) begin
        next_cycle();
        request_copy($urandom_range(0, SITES - 1), 1'($urandom), random_slice());
      end
      for (int n = 0; n < sanity_sites; n++) begin
        site = random_site($urandom_range(1, KERNEL), $urandom_range(0, SITES - 1), 1'($urandom));
        for (int p = 0; p < kernel_size; p++)
          for (int c = 0; c < channel_count; c++)
            site.rows[p][8*c +: 8] = 8'($urandom_range(0, 2) - 1);
        send_site(site, 0, 0, 1'b0);
      end
      wait_checks();
      check_banks("bist");
    end

    // Raise every flag through the command, then clear them
    next_cycle();
    bist_sel = 1'b1;
    idle(4);
    clear_flags();
    $display("%s: reading against the inverted background", test_name);
    mismatch_flags();
    clear_flags();
    next_cycle();
    bist_sel = 1'b0;
    idle(4);
  endtask

  // Reset in the middle of a site, then a clean site
  task automatic run_reset();
    site_t site;

    apply_reset(10);
    monitor_on = 1'b1;
    $display("reset: loading small weights and REQUANT");
    random_weights(-4, 4);
    load_weights(1'b0);
    random_requant(6, 9);
    for (int s = 0; s < kept_sites; s++) begin
      next_cycle();
      request_copy(s, 1'b0, random_slice());
      next_cycle();
      request_copy(s, 1'b1, random_slice());
    end

    // Site before the reset
    site = random_site(KERNEL, 100, 1'b1);
    for (int p = 0; p < kernel_size; p++)
      for (int c = 0; c < channel_count; c++)
        site.rows[p][8*c +: 8] = 8'($urandom_range(0, 4) - 2);
    send_site(site, 0, 0, 1'b0);
    wait_checks();

    // Reset in the fifth pair of a nine-pair site aimed at a copied site
    $display("reset: reset in the middle of a site");
    site = random_site(KERNEL, 5, 1'b0);
    for (int p = 0; p < aborted_pairs; p++) begin
      next_cycle();
      row_valid = 1'b1;
      row_data = site.rows[p];
      row_kpos = 4'(site.kpos[p]);
      row_first = p == 0;
      row_last = 1'b0;
      row_site = SITE_W'(site.site);
      row_out_bank = site.bank;
      last_row_cycle = cycle;
      idle(PAIR_CYCLES - 1);
    end
    next_cycle();
    row_valid = 1'b1;
    row_data = site.rows[4];
    row_kpos = 4'(site.kpos[4]);
    row_first = 1'b0;
    row_last = 1'b0;
    row_site = SITE_W'(site.site);
    row_out_bank = site.bank;
    idle($urandom_range(1, PAIR_CYCLES - 2));
    apply_reset(8);

    // Clean site at once, under the REQUANT reset value
    $display("reset: clean site after the reset");
    site = random_site(KERNEL, 200, 1'b1);
    for (int p = 0; p < kernel_size; p++)
      for (int c = 0; c < channel_count; c++)
        site.rows[p][8*c +: 8] = 8'($urandom_range(0, 4) - 2);
    last_row_cycle = -100;
    send_site(site, 0, 0, 1'b0);
    wait_checks();

    // Written REQUANT again
    random_requant(6, 9);
    for (int n = 0; n < final_sites; n++) begin
      site = random_site($urandom_range(1, KERNEL), 300 + n, 1'($urandom));
      for (int p = 0; p < kernel_size; p++)
        for (int c = 0; c < channel_count; c++)
          site.rows[p][8*c +: 8] = 8'($urandom_range(0, 4) - 2);
      send_site(site, 0, 0, 1'b0);
    end
    wait_checks();
    check_banks("reset");
    $display("reset: %0d of %0d outputs between 0 and 127", outputs_between, outputs_total);
  endtask

  // Select the run
  initial begin
    rst_n = 1'b0;
    gather_req_valid = 1'b0;
    gather_req_site = '0;
    gather_req_bank = 1'b0;
    row_valid = 1'b0;
    row_copy = 1'b0;
    row_data = '0;
    row_kpos = '0;
    row_first = 1'b0;
    row_last = 1'b0;
    row_site = '0;
    row_out_bank = 1'b0;
    cfg_valid = 1'b0;
    cfg_weight = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    bist_sel = 1'b0;
    bist_en = 1'b0;
    bist_we = 1'b0;
    bist_addr = '0;
    bist_pattern = '0;
    bist_cmp = 1'b0;
    bist_clear = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clear_model();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "conv";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("%s: seed %0d, %0d MAC lanes, clock %0.3f ns", test_name, seed, MAC_LANES, period_ns);

    case (test_name)
      "conv": run_conv();
      "saturate": run_saturate();
      "back_to_back": run_back_to_back();
      "copy_gather": run_copy_gather();
      "bist": run_bist(1'b0);
      "bist_fault": run_bist(1'b1);
      "reset": run_reset();
      default: fail($sformatf("unknown +test=%s", test_name));
    endcase

    $display("%s: %0d sites and %0d gathers checked at cycle %0d",
             test_name, sites_checked, gathers_checked, cycle);
    if (sites_checked == 0 && gathers_checked == 0)
      fail("nothing was checked");
    finish_bench();
  end

endmodule
