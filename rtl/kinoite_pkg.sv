package kinoite_pkg;

  // transform word width, per real part
  localparam int TRANSFORM_WIDTH = 14;

  // stripe and tile geometry
  localparam int STRIPE_WIDTH = 200;
  localparam int LINE_WORDS = 25;
  localparam int OUTPUT_LINE_WORDS = 50;
  localparam int TILES_PER_BAND = 9;
  localparam int BAND_LINES = 24;

  // schedule, in core cycles
  localparam int FORMER_LATENCY = 12;
  localparam int COLUMN_START_DELAY = 1066;
  localparam int ROW_START_DELAY = 638;
  localparam int TILE_PERIOD = 1620;
  localparam int PATH_LATENCY = 47;

endpackage
