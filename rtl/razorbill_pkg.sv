// Razorbill-SCE parameters

package razorbill_pkg;

  // MAC lanes per partition, 32 or 64
  localparam int MAC_LANES = 64;
  localparam int PAIR_CYCLES = 1024 / MAC_LANES;

  // site grid and table
  localparam int GRID_X = 320;
  localparam int GRID_Y = 240;
  localparam int SITES = 1024;
  localparam int SITE_W = 10;
  localparam int KEY_W = 17;
  localparam int HASH_BANKS = 8;
  localparam int HASH_ROWS = 256;

  // channels
  localparam int CHANNELS = 64;
  localparam int SLICE_W = 128;
  localparam int ROW_W = 512;
  localparam int PARTITIONS = 4;
  localparam int ACC_W = 25;

  // event beat kinds
  localparam logic [1:0] BEAT_EVENT = 2'd0;
  localparam logic [1:0] BEAT_REGISTER = 2'd1;
  localparam logic [1:0] BEAT_WEIGHT = 2'd2;
  localparam logic [1:0] BEAT_FRAME_END = 2'd3;

  // register addresses
  localparam logic [7:0] REG_PASSES = 8'h00;
  localparam logic [7:0] REG_BIN_SHIFT = 8'h01;
  localparam logic [7:0] REG_FRAME_START = 8'h02;
  localparam logic [7:0] REG_REQUANT_BASE = 8'h40;

  // memory test
  localparam int MACROS = 64;
  localparam int TOP_MACROS = 16;
  localparam int PART_MACROS = 12;

  // scan chains
  localparam int TOP_CHAINS = 8;
  localparam int PART_CHAINS = 12;
  localparam int SCAN_CHAINS = TOP_CHAINS + PARTITIONS * PART_CHAINS;

endpackage
