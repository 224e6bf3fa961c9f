// Lane partition: gain file, multiply-accumulators and output FIFO of one receive lane.
module lane
  import convolver_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   lane_clk,
  input  logic                   lane_rst_n,

  // SPINE
  input  logic [SPINE_BITS-1:0]  spine_data,
  input  logic                   spine_valid,
  input  logic                   spine_first,

  // TRAJECTORY
  input  logic                   traj_valid,
  input  logic [63:0]            traj_data,
  output logic                   traj_ready,

  // CONTROL AND STATUS
  input  logic                   ctrl_enable,
  output logic                   stat_underrun,
  output logic                   stat_overflow,

  // OUTPUT
  output logic [31:0]            lane_data,
  output logic                   lane_valid,

  // SCAN
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  localparam int INDEX_BITS = $clog2(INPUTS);
  localparam int CLUSTER_PAIR_BITS = INPUTS * PAIR_BITS;
  localparam logic [INDEX_BITS-1:0] LAST_INPUT = INDEX_BITS'(INPUTS - 1);
  localparam logic signed [LANE_SUM_BITS-1:0] ROUND_HALF = LANE_SUM_BITS'(2 ** (OUTPUT_SHIFT - 1));

  // BOUNDARY REGISTERS
  // Inputs go straight into these registers. Their users are held in reset
  // by reset_n, so the registers themselves need none. The output side also
  // takes core_rst_n itself, which clears its write_ready at once.
  logic                   reset_n;
  logic                   check_reset_n;           // for assertions: pin and register both released
  logic [SPINE_BITS-1:0]  spine_sample;
  logic                   spine_sample_valid;
  logic                   spine_sample_first;
  logic                   word_valid;
  logic [63:0]            word_data;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
    spine_sample <= spine_data;
    spine_sample_valid <= spine_valid;
    spine_sample_first <= spine_first;
    word_valid <= traj_valid;
    word_data <= traj_data;
  end

  // A lane that was never clocked holds its power-up value in reset_n until
  // its first gated edge, so the checks also wait for the pin.
  assign check_reset_n = reset_n & core_rst_n;

  // INPUT SEQUENCE
  // An instant begins only with input 0, so a partial instant after reset
  // is ignored. Cluster c runs c cycles behind cluster 0. Busy and index
  // describe the first register of each multiply-accumulator, one cycle
  // behind the boundary, so that cluster 0 can load its pairs on the edge
  // after spine_first is seen.
  logic                   instant_start;
  logic [CLUSTERS-1:0]    busy;
  logic [INDEX_BITS-1:0]  index [CLUSTERS];
  logic                   take;
  logic [CLUSTERS-1:1]    take_delay;
  logic [CLUSTERS-1:0]    cluster_load;

  assign instant_start = spine_sample_first && spine_sample_valid;
  assign cluster_load = {take_delay, take};

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      busy <= '0;
      take_delay <= '0;
      for (int c = 0; c < CLUSTERS; c++) begin
        index[c] <= '0;
      end
    end else begin
      if (instant_start) begin
        busy[0] <= 1'b1;
        index[0] <= '0;
      end else if (busy[0]) begin
        busy[0] <= (index[0] != LAST_INPUT);
        index[0] <= index[0] + 1'b1;
      end
      for (int c = 1; c < CLUSTERS; c++) begin
        busy[c] <= busy[c-1];
        index[c] <= index[c-1];
      end
      take_delay <= cluster_load[CLUSTERS-2:0];
    end
  end

  // SEGMENTS
  logic [PAIRS*PAIR_BITS-1:0] staged_pairs;

  lane_segment segment (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .check_reset_n   (check_reset_n),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .ready           (traj_ready),
    .instant_start   (instant_start),
    .release_staging (cluster_load[CLUSTERS-1]),
    .take            (take),
    .staged_pairs    (staged_pairs),
    .underrun        (stat_underrun)
  );

  // CLUSTERS
  logic signed [GAIN_BITS-1:0]      gain_i [CLUSTERS];
  logic signed [GAIN_BITS-1:0]      gain_q [CLUSTERS];
  logic signed [LANE_SUM_BITS-1:0]  start_value [CLUSTERS];
  logic signed [LANE_SUM_BITS-1:0]  carry_i [CLUSTERS];
  logic signed [LANE_SUM_BITS-1:0]  carry_q [CLUSTERS];
  logic signed [LANE_SUM_BITS-1:0]  sum_i [CLUSTERS];
  logic signed [LANE_SUM_BITS-1:0]  sum_q [CLUSTERS];
  logic [CLUSTERS-1:0]              sum_valid;

  for (genvar c = 0; c < CLUSTERS; c++) begin : cluster
    // Cluster 0 starts from the rounding constant, and every later cluster
    // adds the running sum of the clusters before it.
    if (c == 0) begin : lead
      assign start_value[c] = ROUND_HALF;
      assign carry_i[c] = '0;
      assign carry_q[c] = '0;
    end else begin : follow
      assign start_value[c] = '0;
      assign carry_i[c] = sum_i[c-1];
      assign carry_q[c] = sum_q[c-1];
    end

    lane_gain_ring ring (
      .clk          (core_clk),
      .reset_n      (reset_n),
      .check_reset_n (check_reset_n),
      .load         (cluster_load[c]),
      .rotate       (busy[c]),
      .staged_pairs (staged_pairs[c*CLUSTER_PAIR_BITS +: CLUSTER_PAIR_BITS]),
      .gain_i       (gain_i[c]),
      .gain_q       (gain_q[c])
    );

    lane_mac mac (
      .clk           (core_clk),
      .reset_n       (reset_n),
      .check_reset_n (check_reset_n),
      .operand_valid (busy[c]),
      .operand_first (index[c] == '0),
      .operand_last  (index[c] == LAST_INPUT),
      .sample        (spine_sample[2*SAMPLE_BITS*c +: 2*SAMPLE_BITS]),
      .gain_i        (gain_i[c]),
      .gain_q        (gain_q[c]),
      .start_value   (start_value[c]),
      .carry_i       (carry_i[c]),
      .carry_q       (carry_q[c]),
      .sum_i         (sum_i[c]),
      .sum_q         (sum_q[c]),
      .sum_valid     (sum_valid[c])
    );
  end

  // OUTPUT
  lane_output output_side (
    .core_clk         (core_clk),
    .reset_n          (reset_n),
    .core_rst_n       (core_rst_n),
    .total_valid      (sum_valid[CLUSTERS-1]),
    .total_i          (sum_i[CLUSTERS-1][LANE_SUM_BITS-1:OUTPUT_SHIFT]),
    .total_q          (sum_q[CLUSTERS-1][LANE_SUM_BITS-1:OUTPUT_SHIFT]),
    .overflow         (stat_overflow),
    .lane_clk         (lane_clk),
    .lane_rst_n       (lane_rst_n),
    .enable           (ctrl_enable),
    .lane_data        (lane_data),
    .lane_valid       (lane_valid)
  );

  // SCAN
  // Chains are stitched after placement.
  logic scan_unused;

  assign scan_unused = ^{scan_en, scan_in};
  assign scan_out = '0;

  // CHECKS
  instants_apart : assert property (@(posedge core_clk) disable iff (check_reset_n !== 1'b1) instant_start |-> !busy[0]);
  instants_whole : assert property (@(posedge core_clk) disable iff (check_reset_n !== 1'b1) busy[0] && index[0] != LAST_INPUT |-> spine_sample_valid);

  // The output stage adds two edges, the write register and the FIFO write.
  output_latency : assert property (@(posedge core_clk) disable iff (check_reset_n !== 1'b1) sum_valid[CLUSTERS-1] |-> $past(instant_start, LANE_OUTPUT_LATENCY-2));

  for (genvar c = 1; c < CLUSTERS; c++) begin : order
    clusters_in_turn : assert property (@(posedge core_clk) disable iff (check_reset_n !== 1'b1) sum_valid[c-1] |=> sum_valid[c]);
  end

endmodule
