package bf_pkg;

  // sizing
  localparam int LANES = 1;
  localparam int W = 21;

  // tile walk
  localparam int CHANNELS = 8;
  localparam int COLUMNS = 8;
  localparam int ROWS = 256;
  localparam int GROUPS = (ROWS + LANES - 1) / LANES;
  localparam int COMMANDS = COLUMNS * GROUPS;

  // derived widths
  localparam int PS_WIDTH = LANES * 2 * W;
  localparam int GROUP_WIDTH = $clog2(GROUPS);
  localparam int COMMAND_WIDTH = $clog2(COMMANDS + 1);

  // delay arithmetic
  localparam int DELAY_WIDTH = 20;
  localparam int ROOT_WIDTH = 13;
  localparam int RESIDUAL_WIDTH = 18;
  localparam int DISTANCE_WIDTH = 12;
  localparam int POSITION_WIDTH = 24;
  localparam int SCALED_DEPTH_WIDTH = 20;
  localparam int HALF_WIDTH_WIDTH = 12;
  localparam int MAX_DISTANCE = 4095;

  // lane arithmetic
  localparam int SAMPLE_WIDTH = 16;
  localparam int TRIG_WIDTH = 16;
  localparam int ROTATED_WIDTH = 18;
  localparam int WEIGHT_WIDTH = 8;
  localparam int TERM_WIDTH = 18;

endpackage
