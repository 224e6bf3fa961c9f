// Sizes and number formats shared by the convolver and its lane partitions.
package convolver_pkg;

  // CLUSTER AND LANE COUNTS
  localparam int CLUSTERS = 4;                 // multiply-accumulators per lane, 3 to 6
  localparam int LANES = 8;
  localparam int INPUTS = 8;
  localparam int SLOTS = 9;                    // core cycles per sample period

  // SAMPLE AND GAIN FORMATS
  localparam int SAMPLE_BITS = 12;             // I and Q of one probe sample
  localparam int GAIN_BITS = 12;               // I and Q of a gain or slope at the interface
  localparam int GAIN_FRACTION = 8;            // extra fraction bits in the gain accumulator
  localparam int GAIN_ACC_BITS = GAIN_BITS + GAIN_FRACTION;
  localparam int PRODUCT_BITS = 25;
  localparam int CLUSTER_SUM_BITS = 28;        // eight products
  localparam int LANE_SUM_BITS = 31;           // up to six clusters
  localparam int OUTPUT_BITS = 16;
  localparam int OUTPUT_SHIFT = 10;            // lane sum to output, rounded half up

  // SPINE
  localparam int SPINE_BITS = 2 * SAMPLE_BITS * CLUSTERS;

  // HISTORY
  localparam int HISTORY_DEPTH = 1024;
  localparam int BANK_GROUPS = 4;
  localparam int SLICES = 3;
  localparam int DELAY_BITS = 10;

  // TRAJECTORY SEGMENTS
  localparam int PAIRS = INPUTS * CLUSTERS;
  localparam int PAIR_BITS = 4 * GAIN_BITS;    // gain I, gain Q, slope I, slope Q
  localparam int SEGMENT_DATA_WORDS = PAIRS * PAIR_BITS / 64;
  localparam int SEGMENT_WORDS = 1 + SEGMENT_DATA_WORDS;
  localparam int SEGMENT_BEATS = PAIRS / 2;    // payload beats on the probe bus
  localparam int LENGTH_BITS = 16;
  localparam int MIN_LENGTH = 8;
  localparam int START_LENGTH = 8;             // zero-gain periods after a lane starts

  // LANE TIMING
  // Edges from the one that loads spine_first into the operand register to
  // the one that writes the instant's output into the output FIFO. The top
  // closes a disabled lane's gate between two such writes.
  localparam int LANE_OUTPUT_LATENCY = CLUSTERS + 12;

  // FIFOS
  localparam int INGEST_DEPTH = 16;
  localparam int INGEST_START_LEVEL = 8;
  localparam int OUTPUT_DEPTH = 8;
  localparam int OUTPUT_START_LEVEL = 2;

  // SCAN
  localparam int LANE_CORE_CHAINS = 4;
  localparam int LANE_CHAINS = LANE_CORE_CHAINS + 1;
  localparam int TOP_CHAINS = 3;               // two on CORE_CLK, one on IN_CLK
  localparam int SCAN_CHAINS = TOP_CHAINS + LANES * LANE_CHAINS;

endpackage
