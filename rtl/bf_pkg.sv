package bf_pkg;

  // lane count, 2 or 4
  localparam int LANES = 2;
  localparam int GROUPS = 32 / LANES;
  localparam int MACROS_PER_LANE = 8 / LANES;
  localparam int LANE_DELAY_BITS = 1024 / LANES;

  localparam int BINS = 512;
  localparam int DIRECTIONS = 512;
  localparam int CHANNELS = 32;

  // lane pipeline, edges counted from the lane address register
  localparam int PHASE_LEAD = 1;
  localparam int ADDRESS_TO_TREE_INPUT = 6;
  localparam int TREE_LATENCY = 2;
  localparam int ADDRESS_TO_BEAM = ADDRESS_TO_TREE_INPUT + TREE_LATENCY;
  localparam int SLOT_TO_TREE_INPUT = PHASE_LEAD + ADDRESS_TO_TREE_INPUT;

  // tag carried from the slot to the inverse-FFT store
  localparam int TAG_BITS = 20;
  localparam int TAG_BIN = 0;
  localparam int TAG_LAST_BIN = 9;
  localparam int TAG_BUFFER = 10;
  localparam int TAG_LINE = 11;

  // memory test bus
  localparam int BIST_BUS_BITS = 17;
  localparam int BIST_SELECT = 0;
  localparam int BIST_VALID = 1;
  localparam int BIST_WRITE = 2;
  localparam int BIST_ADDRESS = 3;
  localparam int BIST_INVERT = 14;
  localparam int BIST_CHECKER = 15;
  localparam int BIST_CLEAR = 16;
  localparam int BIST_MACROS = 40;
  localparam int BIST_SETTLE = 4;

  // status word, clk domain to reg_clk domain
  localparam int STATUS_RUN_PENDING = 0;
  localparam int STATUS_FORM_BUSY = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_DELAYS_VALID = 4;
  localparam int STATUS_SHOT_OPEN = 5;
  localparam int STATUS_SHOT_COMPLETE = 6;
  localparam int STATUS_LOST_SHOTS = 7;
  localparam int STATUS_PARITY_ERRORS = 23;
  localparam int STATUS_SAT_FFT = 39;
  localparam int STATUS_SAT_MATCH = 55;
  localparam int STATUS_SAT_IFFT = 71;
  localparam int STATUS_SAT_VOXEL = 87;
  localparam int STATUS_LINES_DONE = 103;
  localparam int STATUS_BIST_RESULT = 119;
  localparam int STATUS_BIST_CYCLES = 159;
  localparam int STATUS_BITS = 176;

endpackage
