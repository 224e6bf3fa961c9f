// Channel convolver: ingest, history, spine, trajectory queues, clock trunk and eight lanes.
module convolver
  import convolver_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   in_clk,
  input  logic                   in_rst_n,

  // PROBE STREAM
  input  logic [95:0]            probe_data,
  input  logic [1:0]             probe_type,
  input  logic                   probe_valid,

  // FRAME AND STATUS
  input  logic                   frame_strobe,
  output logic                   status_ready,
  output logic [LANES-1:0]       status_lane_enabled,
  output logic                   status_strobe_error,
  output logic                   status_sample_error,
  output logic                   status_packet_error,
  output logic                   status_segment_dropped,
  output logic                   status_ingest_overflow,
  output logic [LANES-1:0]       status_underrun,
  output logic [LANES-1:0]       status_lane_overflow,

  // LANE OUTPUTS
  input  logic                   lane_clk0,
  input  logic                   lane_clk1,
  input  logic                   lane_clk2,
  input  logic                   lane_clk3,
  input  logic                   lane_clk4,
  input  logic                   lane_clk5,
  input  logic                   lane_clk6,
  input  logic                   lane_clk7,
  input  logic                   lane_rst_n0,
  input  logic                   lane_rst_n1,
  input  logic                   lane_rst_n2,
  input  logic                   lane_rst_n3,
  input  logic                   lane_rst_n4,
  input  logic                   lane_rst_n5,
  input  logic                   lane_rst_n6,
  input  logic                   lane_rst_n7,
  output logic [31:0]            lane_data0,
  output logic [31:0]            lane_data1,
  output logic [31:0]            lane_data2,
  output logic [31:0]            lane_data3,
  output logic [31:0]            lane_data4,
  output logic [31:0]            lane_data5,
  output logic [31:0]            lane_data6,
  output logic [31:0]            lane_data7,
  output logic                   lane_valid0,
  output logic                   lane_valid1,
  output logic                   lane_valid2,
  output logic                   lane_valid3,
  output logic                   lane_valid4,
  output logic                   lane_valid5,
  output logic                   lane_valid6,
  output logic                   lane_valid7,

  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
