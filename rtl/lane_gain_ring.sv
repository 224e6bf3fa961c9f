// Gain and slope pairs of one cluster, in eight entries behind clock gates, read in turn once per product.
module lane_gain_ring
  import convolver_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          check_reset_n,
  input  logic                          test_enable,   // scan shift opens every gate
  input  logic                          load,          // take the staged pairs over
  input  logic                          rotate,        // entry in turn used in this cycle
  input  logic [INPUTS*PAIR_BITS-1:0]   staged_pairs,
  output logic signed [GAIN_BITS-1:0]   gain_i,
  output logic signed [GAIN_BITS-1:0]   gain_q
);

  localparam logic signed [GAIN_ACC_BITS-1:0] ACC_MAX = {1'b0, {(GAIN_ACC_BITS-1){1'b1}}};
  localparam logic signed [GAIN_ACC_BITS-1:0] ACC_MIN = {1'b1, {(GAIN_ACC_BITS-1){1'b0}}};
  localparam logic [INPUTS-1:0] FIRST_ENTRY = INPUTS'(1);

  logic signed [GAIN_ACC_BITS-1:0] acc_i [INPUTS];
  logic signed [GAIN_ACC_BITS-1:0] acc_q [INPUTS];
  logic signed [GAIN_BITS-1:0]     slope_i [INPUTS];
  logic signed [GAIN_BITS-1:0]     slope_q [INPUTS];
  logic [INPUTS-1:0]               turn;         // one-hot, the entry in use
  logic [INPUTS-1:0]               next_turn;
  logic signed [GAIN_ACC_BITS-1:0] head_acc_i;   // the entry in use, at full precision
  logic signed [GAIN_ACC_BITS-1:0] head_acc_q;
  logic signed [GAIN_BITS-1:0]     head_slope_i;
  logic signed [GAIN_BITS-1:0]     head_slope_q;
  logic signed [GAIN_ACC_BITS-1:0] next_acc_i;   // the entry after it
  logic signed [GAIN_ACC_BITS-1:0] next_acc_q;
  logic signed [GAIN_BITS-1:0]     next_slope_i;
  logic signed [GAIN_BITS-1:0]     next_slope_q;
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
  assign ramped_i = ramp(head_acc_i, head_slope_i);
  assign ramped_q = ramp(head_acc_q, head_slope_q);

  // ENTRIES
  // A load writes every entry and wins over a turn, which writes back the ramped
  // head into the entry in use. Slopes change only with a load.
  logic slope_clk;

  clock_gate slope_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (slope_clk)
  );

  // Each entry's registers are declared in its own block, because registers of
  // one array on several clocks read as a memory.
  for (genvar entry = 0; entry < INPUTS; entry++) begin : entries
    logic                            gain_clk;
    logic signed [GAIN_ACC_BITS-1:0] gain_i_q;
    logic signed [GAIN_ACC_BITS-1:0] gain_q_q;
    logic signed [GAIN_BITS-1:0]     slope_i_q;
    logic signed [GAIN_BITS-1:0]     slope_q_q;

    clock_gate gain_gate (
      .clk         (clk),
      .enable      (load || (rotate && turn[entry])),
      .test_enable (test_enable),
      .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      if (load) begin
        gain_i_q <= {staged_pairs[entry*PAIR_BITS+3*GAIN_BITS +: GAIN_BITS], GAIN_FRACTION'(0)};
        gain_q_q <= {staged_pairs[entry*PAIR_BITS+2*GAIN_BITS +: GAIN_BITS], GAIN_FRACTION'(0)};
      end else begin
        gain_i_q <= ramped_i;
        gain_q_q <= ramped_q;
      end
    end

    always_ff @(posedge slope_clk) begin
      slope_i_q <= staged_pairs[entry*PAIR_BITS+GAIN_BITS +: GAIN_BITS];
      slope_q_q <= staged_pairs[entry*PAIR_BITS +: GAIN_BITS];
    end

    assign acc_i[entry] = gain_i_q;
    assign acc_q[entry] = gain_q_q;
    assign slope_i[entry] = slope_i_q;
    assign slope_q[entry] = slope_q_q;
  end

  // READ
  assign next_turn = {turn[INPUTS-2:0], turn[INPUTS-1]};

  always_comb begin
    next_acc_i = '0;
    next_acc_q = '0;
    next_slope_i = '0;
    next_slope_q = '0;
    for (int entry = 0; entry < INPUTS; entry++) begin
      next_acc_i |= {GAIN_ACC_BITS{next_turn[entry]}} & acc_i[entry];
      next_acc_q |= {GAIN_ACC_BITS{next_turn[entry]}} & acc_q[entry];
      next_slope_i |= {GAIN_BITS{next_turn[entry]}} & slope_i[entry];
      next_slope_q |= {GAIN_BITS{next_turn[entry]}} & slope_q[entry];
    end
  end

  // HEAD AND TURN
  // The head has no reset. Until the first load its value reaches only entries
  // that the load replaces.
  always_ff @(posedge clk) begin
    if (load) begin
      head_acc_i <= {staged_pairs[3*GAIN_BITS +: GAIN_BITS], GAIN_FRACTION'(0)};
      head_acc_q <= {staged_pairs[2*GAIN_BITS +: GAIN_BITS], GAIN_FRACTION'(0)};
      head_slope_i <= staged_pairs[GAIN_BITS +: GAIN_BITS];
      head_slope_q <= staged_pairs[0 +: GAIN_BITS];
    end else if (rotate) begin
      head_acc_i <= next_acc_i;
      head_acc_q <= next_acc_q;
      head_slope_i <= next_slope_i;
      head_slope_q <= next_slope_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn <= FIRST_ENTRY;
    end else if (load) begin
      turn <= FIRST_ENTRY;
    end else if (rotate) begin
      turn <= next_turn;
    end
  end

  // START SEGMENT
  // Until the first load the gain operands stay zero, which stands for the
  // start segment and any underrun after it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loaded <= 1'b0;
    end else if (load) begin
      loaded <= 1'b1;
    end
  end

  // GAIN OPERANDS
  // A copy of the head's gain drives the multipliers, so that their fan-out
  // and the start segment's zero stay off the ramp.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gain_i <= '0;
      gain_q <= '0;
    end else if (load) begin
      gain_i <= staged_pairs[3*GAIN_BITS +: GAIN_BITS];
      gain_q <= staged_pairs[2*GAIN_BITS +: GAIN_BITS];
    end else if (rotate) begin
      gain_i <= loaded ? next_acc_i[GAIN_ACC_BITS-1:GAIN_FRACTION] : '0;
      gain_q <= loaded ? next_acc_q[GAIN_ACC_BITS-1:GAIN_FRACTION] : '0;
    end
  end

  // CHECKS
  load_outside_use : assert property (@(posedge clk) disable iff (check_reset_n !== 1'b1) load |-> !rotate);
  turn_one_hot : assert property (@(posedge clk) disable iff (check_reset_n !== 1'b1) $onehot(turn));

endmodule
