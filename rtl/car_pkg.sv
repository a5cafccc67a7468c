package car_pkg;

  // MAC array size
  localparam int COLUMNS = 31;
  localparam int MACS_PER_PIXEL = 184;
  localparam int STEP_CYCLES = (MACS_PER_PIXEL + COLUMNS - 1) / COLUMNS;

  // Picture and stripe geometry
  localparam int STRIPES = 4;
  localparam int STRIPE_WIDTH = 960;
  localparam int IN_BEATS = 242;
  localparam int OUT_BEATS = 240;
  localparam int PIXEL_BITS = 10;
  localparam int BEAT_BITS = 40;
  localparam int MAX_HEIGHT = 2160;
  localparam int HEIGHT_BITS = 12;

  // Map
  localparam int MAP_ADDR_BITS = 11;
  localparam int MAP_WORD_BITS = 128;
  localparam int MAP_BANKS = 8;
  localparam int SLOT_WORDS = 960;
  localparam int ROW_WORDS = 120;
  localparam int STRIPE_WORDS = 30;
  localparam logic [31:0] NEUTRAL_ENTRY = 32'h8080_8080;

  // Tile configuration words
  localparam int CFG_ADDR_BITS = 6;
  localparam int WEIGHTS = 184;
  localparam int WEIGHT_WORDS = 46;
  localparam logic [5:0] CFG_BIAS1 = 6'h30;
  localparam logic [5:0] CFG_BIAS2 = 6'h34;
  localparam logic [5:0] CFG_BIAS3 = 6'h38;
  localparam logic [5:0] CFG_SHIFT = 6'h39;
  localparam logic [5:0] CFG_HEIGHT = 6'h3A;
  localparam logic [5:0] CFG_TSTATUS = 6'h3B;

  // Scan
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 20;

endpackage
