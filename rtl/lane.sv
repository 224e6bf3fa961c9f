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

endmodule
