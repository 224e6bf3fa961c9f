// Gain and slope pairs of one cluster, held as a ring that turns once per product.
module lane_gain_ring
  import convolver_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          check_reset_n,
  input  logic                          load,          // take the staged pairs over
  input  logic                          rotate,        // head pair used in this cycle
  input  logic [INPUTS*PAIR_BITS-1:0]   staged_pairs,
  output logic signed [GAIN_BITS-1:0]   gain_i,
  output logic signed [GAIN_BITS-1:0]   gain_q
);

  localparam logic signed [GAIN_ACC_BITS-1:0] ACC_MAX = {1'b0, {(GAIN_ACC_BITS-1){1'b1}}};
  localparam logic signed [GAIN_ACC_BITS-1:0] ACC_MIN = {1'b1, {(GAIN_ACC_BITS-1){1'b0}}};

  logic signed [GAIN_ACC_BITS-1:0] acc_i [INPUTS];
  logic signed [GAIN_ACC_BITS-1:0] acc_q [INPUTS];
  logic signed [GAIN_BITS-1:0]     slope_i [INPUTS];
  logic signed [GAIN_BITS-1:0]     slope_q [INPUTS];
  logic signed [GAIN_ACC_BITS-1:0] ramped_i;
  logic signed [GAIN_ACC_BITS-1:0] ramped_q;
  logic                            loaded;       // a segment has replaced the start segment

  function automatic logic signed [GAIN_ACC_BITS-1:0] ramp(
    input logic signed [GAIN_ACC_BITS-1:0] gain,
    input logic signed [GAIN_BITS-1:0]     slope
  );
    logic signed [GAIN_ACC_BITS:0] sum;
    sum = {gain[GAIN_ACC_BITS-1], gain} + {{(GAIN_ACC_BITS+1-GAIN_BITS){slope[GAIN_BITS-1]}}, slope};
    if (sum[GAIN_ACC_BITS] != sum[GAIN_ACC_BITS-1]) begin
      return sum[GAIN_ACC_BITS] ? ACC_MIN : ACC_MAX;
    end
    return sum[GAIN_ACC_BITS-1:0];
  endfunction

  // RAMP STEP
  assign ramped_i = ramp(acc_i[0], slope_i[0]);
  assign ramped_q = ramp(acc_q[0], slope_q[0]);

  // RING
  // The ring turns eight times per instant, so the head is back at pair 0
  // whenever a cluster is idle and a load can take place.
  always_ff @(posedge clk) begin
    if (load) begin
      for (int entry = 0; entry < INPUTS; entry++) begin
        acc_i[entry] <= {staged_pairs[entry*PAIR_BITS+3*GAIN_BITS +: GAIN_BITS], GAIN_FRACTION'(0)};
        acc_q[entry] <= {staged_pairs[entry*PAIR_BITS+2*GAIN_BITS +: GAIN_BITS], GAIN_FRACTION'(0)};
        slope_i[entry] <= staged_pairs[entry*PAIR_BITS+GAIN_BITS +: GAIN_BITS];
        slope_q[entry] <= staged_pairs[entry*PAIR_BITS +: GAIN_BITS];
      end
    end else if (rotate) begin
      for (int entry = 0; entry < INPUTS - 1; entry++) begin
        acc_i[entry] <= acc_i[entry+1];
        acc_q[entry] <= acc_q[entry+1];
        slope_i[entry] <= slope_i[entry+1];
        slope_q[entry] <= slope_q[entry+1];
      end
      acc_i[INPUTS-1] <= ramped_i;
      acc_q[INPUTS-1] <= ramped_q;
      slope_i[INPUTS-1] <= slope_i[0];
      slope_q[INPUTS-1] <= slope_q[0];
    end
  end

  // START SEGMENT
  // The ring has no reset. Until the first load the gain operands stay
  // zero, which stands for the start segment and any underrun after it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loaded <= 1'b0;
    end else if (load) begin
      loaded <= 1'b1;
    end
  end

  // GAIN OPERANDS
  // A copy of the head gain drives the multipliers, so that their fan-out
  // and the start segment's zero stay off the ring and its ramp.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gain_i <= '0;
      gain_q <= '0;
    end else if (load) begin
      gain_i <= staged_pairs[3*GAIN_BITS +: GAIN_BITS];
      gain_q <= staged_pairs[2*GAIN_BITS +: GAIN_BITS];
    end else if (rotate) begin
      gain_i <= loaded ? acc_i[1][GAIN_ACC_BITS-1:GAIN_FRACTION] : '0;
      gain_q <= loaded ? acc_q[1][GAIN_ACC_BITS-1:GAIN_FRACTION] : '0;
    end
  end

  // CHECKS
  load_outside_use : assert property (@(posedge clk) disable iff (check_reset_n !== 1'b1) load |-> !rotate);

endmodule
