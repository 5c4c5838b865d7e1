// Razorbill-SCE reference model

package razorbill_model_pkg;

  localparam int SITES = 1024;
  localparam int CHANNELS = 64;
  localparam int DROP_MAX = 4095;
  localparam int ACC_MAX = 8388607;
  localparam int ACC_MIN = -8388608;

  typedef struct {
    logic [127:0] data;
    logic [31:0]  user;
    logic         last;
  } out_beat_t;

  // Beat builders

  function automatic logic [63:0] event_beat(int x, int y, int polarity, int timestamp);
    logic [63:0] beat = '0;
    beat[63:62] = 2'd0;
    beat[8:0] = 9'(x);
    beat[16:9] = 8'(y);
    beat[17] = 1'(polarity);
    beat[41:18] = 24'(timestamp);
    return beat;
  endfunction

  function automatic logic [63:0] register_beat(logic [7:0] address, logic [31:0] data);
    logic [63:0] beat = '0;
    beat[63:62] = 2'd1;
    beat[55:48] = address;
    beat[31:0] = data;
    return beat;
  endfunction

  function automatic logic [63:0] weight_beat(int partition, int macro, int word, int quarter,
                                               logic [31:0] data);
    logic [63:0] beat = '0;
    beat[63:62] = 2'd2;
    beat[47:46] = 2'(partition);
    beat[45:44] = 2'(macro);
    beat[43:36] = 8'(word);
    beat[35:34] = 2'(quarter);
    beat[31:0] = data;
    return beat;
  endfunction

  function automatic logic [63:0] frame_end_beat(int timestamp);
    logic [63:0] beat = '0;
    beat[63:62] = 2'd3;
    beat[41:18] = 24'(timestamp);
    return beat;
  endfunction

  function automatic string beat_text(logic [63:0] beat);
    case (beat[63:62])
      2'd0: return $sformatf("event x=%0d y=%0d pol=%0d ts=%0d", beat[8:0], beat[16:9], beat[17],
                             beat[41:18]);
      2'd1: return $sformatf("register 0x%02h=0x%08h", beat[55:48], beat[31:0]);
      2'd2: return $sformatf("weight p%0d m%0d word %0d q%0d=0x%08h", beat[47:46], beat[45:44],
                             beat[43:36], beat[35:34], beat[31:0]);
      default: return $sformatf("frame end ts=%0d", beat[41:18]);
    endcase
  endfunction

  function automatic string out_text(out_beat_t beat);
    return $sformatf("x=%0d y=%0d slice=%0d empty=%0d drops=%0d last=%0d data=%032h",
                     beat.user[8:0], beat.user[16:9], beat.user[18:17], beat.user[19],
                     beat.user[31:20], beat.last, beat.data);
  endfunction

  // Memory test

  typedef enum int {
    MACRO_HASH,
    MACRO_VOXEL,
    MACRO_RULEBOOK,
    MACRO_WEIGHT,
    MACRO_BANK_A,
    MACRO_BANK_B
  } macro_kind_e;

  // Fail bit of one macro in MBIST_STATUS[64:1]
  function automatic int fail_bit(macro_kind_e kind, int partition, int index);
    case (kind)
      MACRO_HASH:     return index;
      MACRO_VOXEL:    return 8 + index;
      MACRO_RULEBOOK: return 12 + index;
      MACRO_WEIGHT:   return 16 + 12 * partition + index;
      MACRO_BANK_A:   return 16 + 12 * partition + 4 + index;
      default:        return 16 + 12 * partition + 8 + index;
    endcase
  endfunction

  function automatic logic [63:0] fail_map(macro_kind_e kind, int partition, int index);
    logic [63:0] map = '0;
    map[fail_bit(kind, partition, index)] = 1'b1;
    return map;
  endfunction

  // March C- takes 10 operations a word, so 20,480 cycles for 256 words and
  // 8 backgrounds, and a run may add 20 cycles of its own
  function automatic int mbist_cycle_bound();
    return march_operations() + 20;
  endfunction

  function automatic int march_operations();
    return 10 * 256 * 8;
  endfunction

  // Requantize and ReLU

  function automatic int clamp_acc(longint sum);
    if (sum > longint'(ACC_MAX)) return ACC_MAX;
    if (sum < longint'(ACC_MIN)) return ACC_MIN;
    return int'(sum);
  endfunction

  function automatic int requantize(int acc, int scale, int shift);
    longint value;
    value = longint'(acc) * longint'(scale);
    if (shift > 0)
      value = value + (longint'(1) << (shift - 1));
    value = value >>> shift;
    if (value < 0) return 0;
    if (value > 127) return 127;
    return int'(value);
  endfunction

  // Weights of one layer as a test writes them, W[k][o][c]

  class weight_image;

    byte value[];

    function new();
      value = new[9 * CHANNELS * CHANNELS];
    endfunction

    function int index(int k, int o, int c);
      return (k * CHANNELS + o) * CHANNELS + c;
    endfunction

    function void set(int k, int o, int c, int weight);
      value[index(k, o, c)] = byte'(weight);
    endfunction

    function int get(int k, int o, int c);
      return int'(value[index(k, o, c)]);
    endfunction

    function void fill(int weight);
      foreach (value[i])
        value[i] = byte'(weight);
    endfunction

    function void draw(int low, int high);
      foreach (value[i])
        value[i] = byte'(int'($urandom_range(high - low)) + low);
    endfunction

    // Flip the sign of every weight from one input channel
    function void negate_input(int c);
      for (int n = 0; n < 9 * CHANNELS; n++)
        set(n / CHANNELS, n % CHANNELS, c, -get(n / CHANNELS, n % CHANNELS, c));
    endfunction

    // Sum of the positive products with every input at the given feature,
    // leaving out the inputs marked in skip
    function longint positive_sum(int o, int feature, const ref bit skip[$]);
      longint sum = 0;
      for (int n = 0; n < 9 * CHANNELS; n++) begin
        longint product = longint'(feature * get(n / CHANNELS, o, n % CHANNELS));
        if (!skip[n % CHANNELS] && product > 0)
          sum += product;
      end
      return sum;
    endfunction

    // Weight beats for the chosen kernel positions and weight macros
    function void beats(bit [8:0] positions, bit [3:0] macros, ref logic [63:0] beat_queue[$]);
      logic [127:0] word;
      for (int n = 0; n < 9 * 4 * 4 * 16; n++) begin
        int k = n / 256;
        int p = (n / 64) % 4;
        int m = (n / 16) % 4;
        int s = n % 16;
        if (!positions[k] || !macros[m])
          continue;
        for (int j = 0; j < 16; j++)
          word[8*j+:8] = value[index(k, 16 * p + j, 16 * m + s)];
        for (int q = 0; q < 4; q++)
          beat_queue.push_back(weight_beat(p, m, 16 * k + s, q, word[32*q+:32]));
      end
    endfunction

  endclass

  class razorbill_model;

    // Registers
    logic [1:0]   passes;
    logic [4:0]   bin_shift;
    logic [23:0]  frame_start;
    logic [7:0]   scale[CHANNELS];
    logic [4:0]   shift[CHANNELS];

    // Weight macros, word (4 p + m) 256 + w, and the quarters held by each
    // partition
    logic [127:0] weight_word[];
    logic [3:0]   weight_known[];
    logic [31:0]  quarter_data[4][3];
    logic         quarter_known[4][3];

    // Frame being ingested
    int           site_of[int];
    int           site_x[$];
    int           site_y[$];
    logic [127:0] voxel[$];
    int           drops;

    // Expected output and counters
    out_beat_t    outq[$];
    int           out_index;
    int           pairs_last_frame;
    int           pairs_of_site[$];
    string        error;

    function new();
      weight_word = new[4 * 4 * 256];
      weight_known = new[4 * 4 * 256];
      foreach (weight_word[i]) begin
        weight_word[i] = '0;
        weight_known[i] = '0;
      end
      for (int p = 0; p < 4; p++)
        for (int q = 0; q < 3; q++) begin
          quarter_data[p][q] = '0;
          quarter_known[p][q] = 1'b0;
        end
      out_index = 0;
      pairs_last_frame = 0;
      error = "";
      core_reset();
    endfunction

    function razorbill_model copy();
      razorbill_model other = new();
      other.passes = passes;
      other.bin_shift = bin_shift;
      other.frame_start = frame_start;
      other.scale = scale;
      other.shift = shift;
      other.weight_word = weight_word;
      other.weight_known = weight_known;
      other.quarter_data = quarter_data;
      other.quarter_known = quarter_known;
      other.site_of = site_of;
      other.site_x = site_x;
      other.site_y = site_y;
      other.voxel = voxel;
      other.drops = drops;
      other.outq = outq;
      other.out_index = out_index;
      other.pairs_last_frame = pairs_last_frame;
      other.pairs_of_site = pairs_of_site;
      other.error = error;
      return other;
    endfunction

    // Core reset keeps the macros but not the held quarters
    function void core_reset();
      passes = '0;
      bin_shift = '0;
      frame_start = '0;
      for (int o = 0; o < CHANNELS; o++) begin
        scale[o] = 8'd1;
        shift[o] = 5'd0;
      end
      for (int p = 0; p < 4; p++)
        for (int q = 0; q < 3; q++)
          quarter_known[p][q] = 1'b0;
      clear_frame();
      outq.delete();
    endfunction

    // A memory test leaves patterns in every macro
    function void memory_test();
      foreach (weight_known[i])
        weight_known[i] = '0;
    endfunction

    function int word_index(int partition, int macro, int word);
      return (partition * 4 + macro) * 256 + word;
    endfunction

    // Mark the word of a weight beat as unknown
    function void forget_weight(logic [63:0] beat);
      if (beat[63:62] == 2'd2)
        weight_known[word_index(int'(beat[47:46]), int'(beat[45:44]), int'(beat[43:36]))] = '0;
      if (beat[63:62] == 2'd2 && beat[35:34] != 2'd3)
        quarter_known[beat[47:46]][beat[35:34]] = 1'b0;
    endfunction

    function void clear_frame();
      site_of.delete();
      site_x.delete();
      site_y.delete();
      voxel.delete();
      drops = 0;
    endfunction

    function int sites();
      return site_x.size();
    endfunction

    function void count_drop();
      if (drops < DROP_MAX)
        drops++;
    endfunction

    function void accept(logic [63:0] beat);
      case (beat[63:62])
        2'd0: accept_event(beat);
        2'd1: accept_register(beat[55:48], beat[31:0]);
        2'd2: accept_weight(beat);
        default: close_frame(beat[41:18]);
      endcase
    endfunction

    // Event binning

    function void accept_event(logic [63:0] beat);
      int x, y, polarity, key, site, position, bin, fraction;
      logic [23:0] delta;
      x = int'(beat[8:0]);
      y = int'(beat[16:9]);
      polarity = int'(beat[17]);
      if (x > 319 || y > 239) begin
        count_drop();
        return;
      end

      // Allocate on the first event
      key = y * 512 + x;
      if (!site_of.exists(key)) begin
        if (site_x.size() >= SITES) begin
          count_drop();
          return;
        end
        site_of[key] = site_x.size();
        site_x.push_back(x);
        site_y.push_back(y);
        voxel.push_back('0);
      end
      site = site_of[key];

      // Split between two bins
      delta = beat[41:18] - frame_start;
      position = int'({8'd0, delta} >> bin_shift);
      if (position > 56)
        position = 56;
      bin = position >> 3;
      fraction = position & 7;
      add_channel(site, 8 * polarity + bin, 8 - fraction);
      if (fraction != 0)
        add_channel(site, 8 * polarity + bin + 1, fraction);
    endfunction

    function void add_channel(int site, int channel, int amount);
      int value;
      value = int'(voxel[site][8*channel+:8]) + amount;
      if (value > 127)
        value = 127;
      voxel[site][8*channel+:8] = 8'(value);
    endfunction

    // Registers

    function void accept_register(logic [7:0] address, logic [31:0] data);
      if (address == 8'h00)
        passes = data[1:0];
      else if (address == 8'h01)
        bin_shift = data[4:0];
      else if (address == 8'h02)
        frame_start = data[23:0];
      else if (address >= 8'h40 && address <= 8'h7F) begin
        scale[address[5:0]] = data[7:0];
        shift[address[5:0]] = data[12:8];
      end
    endfunction

    // Weight quarters, written as a word on quarter 3

    function void accept_weight(logic [63:0] beat);
      int partition, macro, word, quarter;
      partition = int'(beat[47:46]);
      macro = int'(beat[45:44]);
      word = int'(beat[43:36]);
      quarter = int'(beat[35:34]);
      if (quarter < 3) begin
        quarter_data[partition][quarter] = beat[31:0];
        quarter_known[partition][quarter] = 1'b1;
      end else begin
        weight_word[word_index(partition, macro, word)] = {beat[31:0],
                                                           quarter_data[partition][2],
                                                           quarter_data[partition][1],
                                                           quarter_data[partition][0]};
        weight_known[word_index(partition, macro, word)] = {1'b1,
                                                            quarter_known[partition][2],
                                                            quarter_known[partition][1],
                                                            quarter_known[partition][0]};
      end
    endfunction

    // Weight from input channel c to output channel o at kernel position k
    function int weight(int k, int o, int c);
      logic [127:0] word;
      word = weight_word[word_index(o / 16, c / 16, 16 * k + c % 16)];
      return int'($signed(word[8*(o%16)+:8]));
    endfunction

    function bit weight_is_known(int k, int o, int c);
      logic [3:0] known;
      known = weight_known[word_index(o / 16, c / 16, 16 * k + c % 16)];
      return known[(o % 16) / 4];
    endfunction

    // Neighbor site index, or -1 where there is no active site
    function int neighbor(int site, int k);
      int x, y, key;
      if (k == 4)
        return site;
      x = site_x[site] + (k % 3) - 1;
      y = site_y[site] + (k / 3) - 1;
      if (x < 0 || x > 319 || y < 0 || y > 239)
        return -1;
      key = y * 512 + x;
      if (site_of.exists(key))
        return site_of[key];
      return -1;
    endfunction

    // Exact sum over the pairs of one site, before the clamp
    function longint exact_sum(int site, int o, const ref int features[$]);
      longint sum = 0;
      int others[9];
      for (int k = 0; k < 9; k++)
        others[k] = neighbor(site, k);
      for (int k = 0; k < 9; k++) begin
        if (others[k] < 0)
          continue;
        for (int c = 0; c < CHANNELS; c++) begin
          int value = features[others[k] * CHANNELS + c];
          if (value == 0)
            continue;
          if (!weight_is_known(k, o, c) && error == "")
            error = $sformatf("weight k=%0d o=%0d c=%0d is used but was never written", k, o, c);
          sum += longint'(value) * longint'(weight(k, o, c));
        end
      end
      return sum;
    endfunction

    // Frame close, convolution and output beats

    function void close_frame(logic [23:0] timestamp);
      int count;
      int features[$];
      int results[$];
      out_beat_t beat;

      count = site_x.size();
      pairs_last_frame = 0;
      pairs_of_site.delete();

      // Empty frame
      if (count == 0) begin
        beat.data = '0;
        beat.user = '0;
        beat.user[19] = 1'b1;
        beat.user[31:20] = 12'(drops);
        beat.last = 1'b1;
        outq.push_back(beat);
        clear_frame();
        frame_start = timestamp;
        return;
      end

      // Count the pairs of each site
      for (int s = 0; s < count; s++) begin
        int pairs = 0;
        for (int k = 0; k < 9; k++)
          if (neighbor(s, k) >= 0)
            pairs++;
        pairs_of_site.push_back(pairs);
        pairs_last_frame += pairs;
      end

      // First pass reads the voxel channels
      for (int s = 0; s < count; s++)
        for (int c = 0; c < CHANNELS; c++)
          features.push_back(c < 16 ? int'(voxel[s][8*c+:8]) : 0);

      for (int pass = 0; pass <= int'(passes); pass++) begin
        results.delete();
        for (int s = 0; s < count; s++)
          for (int o = 0; o < CHANNELS; o++)
            results.push_back(requantize(clamp_acc(exact_sum(s, o, features)),
                                         int'(scale[o]), int'(shift[o])));
        features = results;
      end

      // Four slices a site in site order
      for (int s = 0; s < count; s++)
        for (int p = 0; p < 4; p++) begin
          beat.data = '0;
          for (int j = 0; j < 16; j++)
            beat.data[8*j+:8] = 8'(features[s * CHANNELS + 16 * p + j]);
          beat.user = '0;
          beat.user[8:0] = 9'(site_x[s]);
          beat.user[16:9] = 8'(site_y[s]);
          beat.user[18:17] = 2'(p);
          beat.last = (s == count - 1 && p == 3);
          if (beat.last)
            beat.user[31:20] = 12'(drops);
          outq.push_back(beat);
        end

      clear_frame();
      frame_start = timestamp;
    endfunction

  endclass

endpackage
