// Sizes and the lane command shared by the estimator core.
package guahayona_pkg;

  // ARRAY
  localparam int LANES = 96;
  localparam int GROUPS = 8;
  localparam int LANES_PER_GROUP = LANES / GROUPS;
  localparam int TAPS = 192;
  localparam int LAG_BLOCKS = TAPS / LANES;
  localparam int BLOCK_WIDTH = (LAG_BLOCKS > 2) ? 2 : 1;

  // BURST AND CHANNELS
  localparam int SAMPLES = 1024;
  localparam int CHANNELS = 12;
  localparam int CAPTURE_MEMORIES = CHANNELS / 2;
  localparam int SAMPLES_PER_WORD = 4;

  // PASS SCHEDULE
  localparam int PASS_CYCLES = LANES + SAMPLES;
  localparam int WORDS_PER_PASS = PASS_CYCLES / SAMPLES_PER_WORD;
  localparam int SYMBOLS_PER_WORD = 64;
  localparam int SYMBOL_WORDS = SAMPLES / SYMBOLS_PER_WORD;

  // SUMS AND TAPS
  localparam int SUM_WIDTH = 20;
  localparam int NEGATION_WIDTH = 12;   // negations of a pass, at most two a sample
  localparam int LANE_BIAS = 2 * 128 * SAMPLES;   // what offset binary adds to a sum in a pass
  localparam int SPLIT = 10;            // the lane's add is split here, with a pending carry
  localparam int TAP_WIDTH = 16;
  localparam int TAPS_PER_WORD = 4;
  localparam int TAP_MEMORIES = 3;
  localparam int TAP_MEMORY_WORDS = CHANNELS / TAP_MEMORIES * TAPS / TAPS_PER_WORD;
  localparam int TAP_WORDS = TAP_MEMORIES * TAP_MEMORY_WORDS;

  typedef struct packed {
    logic [1:0] symbol;     // bit 0 negates a, bit 1 negates b
    logic       shift;
    logic       accumulate;
    logic       first;
    logic       drain;
  } lane_command_t;

endpackage
