// Release 2.0 gain ring with the probes that the unit miter reads.
module gain_ring_probe_2_0
  import convolver_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                test_enable,
  input  logic                                load,
  input  logic                                rotate,
  input  logic [INPUTS*PAIR_BITS-1:0]         staged_pairs,
  output logic signed [GAIN_BITS-1:0]         gain_i,
  output logic signed [GAIN_BITS-1:0]         gain_q,

  // PROBES
  output logic                                loaded,
  output logic [INPUTS-1:0]                   turn,
  output logic [GAIN_ACC_BITS-1:0]            head_acc_i,
  output logic [GAIN_ACC_BITS-1:0]            head_acc_q,
  output logic [GAIN_BITS-1:0]                head_slope_i,
  output logic [GAIN_BITS-1:0]                head_slope_q,
  output logic [INPUTS*GAIN_ACC_BITS-1:0]     acc_i,     // entry e at [e]
  output logic [INPUTS*GAIN_ACC_BITS-1:0]     acc_q,
  output logic [INPUTS*GAIN_BITS-1:0]         slope_i,
  output logic [INPUTS*GAIN_BITS-1:0]         slope_q,
  output logic [GAIN_ACC_BITS-1:0]            ramped_i
);

  lane_gain_ring ring (
    .clk           (clk),
    .reset_n       (reset_n),
    .check_reset_n (reset_n),
    .test_enable   (test_enable),
    .load          (load),
    .rotate        (rotate),
    .staged_pairs  (staged_pairs),
    .gain_i        (gain_i),
    .gain_q        (gain_q)
  );

  // PROBES
  assign loaded = ring.loaded;
  assign turn = ring.turn;
  assign head_acc_i = ring.head_acc_i;
  assign head_acc_q = ring.head_acc_q;
  assign head_slope_i = ring.head_slope_i;
  assign head_slope_q = ring.head_slope_q;
  assign ramped_i = ring.ramped_i;

  for (genvar entry = 0; entry < INPUTS; entry++) begin : entries
    assign acc_i[entry*GAIN_ACC_BITS +: GAIN_ACC_BITS] = ring.acc_i[entry];
    assign acc_q[entry*GAIN_ACC_BITS +: GAIN_ACC_BITS] = ring.acc_q[entry];
    assign slope_i[entry*GAIN_BITS +: GAIN_BITS] = ring.slope_i[entry];
    assign slope_q[entry*GAIN_BITS +: GAIN_BITS] = ring.slope_q[entry];
  end

endmodule
