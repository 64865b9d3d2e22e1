// Lamego-TRIG shared parameters

package lamego_pkg;

  // sizing parameter: filter sources per lane (1 or 2)
  localparam int SOURCES = 2;

  // lanes and number formats
  localparam int LANES = 16;
  localparam int SAMPLE_W = 8;
  localparam int VALUE_W = 16;
  localparam int FRAC_BITS = 8;
  localparam int COEF_W = 12;

  // look-ahead distances of the lateral stages
  localparam int STAGES = 4;
  localparam int SLOTS_TOTAL = 1 + 2 + 4 + 8;

  // per-lane result: arm, fire and q (0 to 64) for each source
  localparam int Q_W = 7;
  localparam int RESULT_W = SOURCES * (2 + Q_W);

  // configuration stream towards the tiles
  localparam int CFG_ADDR_W = 5;
  localparam int CFG_DATA_W = 16;

  // scan chains on the main clock
  localparam int CHAINS = 8;

  // sample-to-event latency in main clock cycles
  localparam int LATENCY = 29;

  // cycles of tile reset after the main reset is released
  localparam int FLUSH_CYCLES = 32;

  // timestamp width in samples
  localparam int TIME_W = 48;

endpackage
