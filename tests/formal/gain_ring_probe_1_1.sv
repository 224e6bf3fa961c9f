// Release 1.1 gain ring with the probes that the unit miter reads.
module gain_ring_probe_1_1
  import convolver_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                load,
  input  logic                                rotate,
  input  logic [INPUTS*PAIR_BITS-1:0]         staged_pairs,
  output logic signed [GAIN_BITS-1:0]         gain_i,
  output logic signed [GAIN_BITS-1:0]         gain_q,

  // PROBES
  output logic                                loaded,
  output logic [INPUTS*GAIN_ACC_BITS-1:0]     acc_i,     // ring position k at [k]
  output logic [INPUTS*GAIN_ACC_BITS-1:0]     acc_q,
  output logic [INPUTS*GAIN_BITS-1:0]         slope_i,
  output logic [INPUTS*GAIN_BITS-1:0]         slope_q
);

  lane_gain_ring ring (
    .clk           (clk),
    .reset_n       (reset_n),
    .check_reset_n (reset_n),
    .load          (load),
    .rotate        (rotate),
    .staged_pairs  (staged_pairs),
    .gain_i        (gain_i),
    .gain_q        (gain_q)
  );

  // PROBES
  assign loaded = ring.loaded;

  for (genvar position = 0; position < INPUTS; position++) begin : positions
    assign acc_i[position*GAIN_ACC_BITS +: GAIN_ACC_BITS] = ring.acc_i[position];
    assign acc_q[position*GAIN_ACC_BITS +: GAIN_ACC_BITS] = ring.acc_q[position];
    assign slope_i[position*GAIN_BITS +: GAIN_BITS] = ring.slope_i[position];
    assign slope_q[position*GAIN_BITS +: GAIN_BITS] = ring.slope_q[position];
  end

endmodule
