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

  localparam int STAGES = CLUSTERS + 11;      // schedule bits after a take

  // LANE PORT BUSES
  logic [LANES-1:0]       lane_clk;
  logic [LANES-1:0]       lane_rst_n;
  logic [LANES-1:0][31:0] lane_data;
  logic [LANES-1:0]       lane_valid;

  assign lane_clk = {lane_clk7, lane_clk6, lane_clk5, lane_clk4, lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_n = {lane_rst_n7, lane_rst_n6, lane_rst_n5, lane_rst_n4, lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign lane_data0 = lane_data[0];
  assign lane_data1 = lane_data[1];
  assign lane_data2 = lane_data[2];
  assign lane_data3 = lane_data[3];
  assign lane_data4 = lane_data[4];
  assign lane_data5 = lane_data[5];
  assign lane_data6 = lane_data[6];
  assign lane_data7 = lane_data[7];
  assign lane_valid0 = lane_valid[0];
  assign lane_valid1 = lane_valid[1];
  assign lane_valid2 = lane_valid[2];
  assign lane_valid3 = lane_valid[3];
  assign lane_valid4 = lane_valid[4];
  assign lane_valid5 = lane_valid[5];
  assign lane_valid6 = lane_valid[6];
  assign lane_valid7 = lane_valid[7];

  // RESETS
  logic core_reset_n;
  logic core_reset_any_n;
  logic in_copy_reset_n;
  logic in_side_rst_n;
  logic in_reset_n;

  top_resets resets (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .in_clk          (in_clk),
    .in_rst_n        (in_rst_n),
    .core_reset_n    (core_reset_n),
    .core_reset_any_n (core_reset_any_n),
    .in_copy_reset_n (in_copy_reset_n),
    .in_side_rst_n   (in_side_rst_n),
    .in_reset_n      (in_reset_n)
  );

  // INGEST
  logic [97:0] beat;
  logic        beat_valid;
  logic        beat_taken;
  logic [4:0]  ingest_level;
  logic        ingest_ready;
  logic        ingest_overflow;

  top_ingest ingest (
    .in_clk          (in_clk),
    .in_side_rst_n   (in_side_rst_n),
    .in_reset_n      (in_reset_n),
    .probe_data      (probe_data),
    .probe_type      (probe_type),
    .probe_valid     (probe_valid),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_reset_n    (core_reset_n),
    .in_copy_reset_n (in_copy_reset_n),
    .beat_taken      (beat_taken),
    .beat            (beat),
    .beat_valid      (beat_valid),
    .level           (ingest_level),
    .ready           (ingest_ready),
    .overflow        (ingest_overflow)
  );

  // PARSER
  logic                                take;
  logic                                instant_ready;
  logic [191:0]                        instant;
  logic [CLUSTERS-1:0][DELAY_BITS-1:0] delays;
  logic [LANES-1:0]                    enables;
  logic [LANES-1:0][7:0]               free_pointer;
  logic [LANES-1:0][7:0]               commit_pointer;
  logic                                queue_write;
  logic [2:0]                          queue_lane;
  logic [7:0]                          queue_address;
  logic [63:0]                         queue_data;
  logic                                sample_error;
  logic                                packet_error;
  logic                                segment_dropped;
  logic                                clear_status;
  logic [4+2*LANES:0]                  clear_mask;

  top_parser parser (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .ingest_ready    (ingest_ready),
    .beat            (beat),
    .beat_valid      (beat_valid),
    .beat_taken      (beat_taken),
    .take            (take),
    .instant_ready   (instant_ready),
    .instant         (instant),
    .delays          (delays),
    .enables         (enables),
    .free_pointer    (free_pointer),
    .commit_pointer  (commit_pointer),
    .queue_write     (queue_write),
    .queue_lane      (queue_lane),
    .queue_address   (queue_address),
    .queue_data      (queue_data),
    .sample_error    (sample_error),
    .packet_error    (packet_error),
    .segment_dropped (segment_dropped),
    .clear_status    (clear_status),
    .clear_mask      (clear_mask)
  );

  // SEQUENCER
  logic [STAGES-1:0]                   stage;
  logic [DELAY_BITS-1:0]               write_address;
  logic [CLUSTERS-1:0][DELAY_BITS-1:0] read_address;
  logic [CLUSTERS-1:0]                 read_zero;
  logic                                strobe_error;

  top_sequencer #(
    .STAGES (STAGES)
  ) sequencer (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .check_reset_n (core_reset_any_n),
    .frame_strobe  (frame_strobe),
    .instant_ready (instant_ready),
    .ingest_level  (ingest_level),
    .delays        (delays),
    .take          (take),
    .stage         (stage),
    .write_address (write_address),
    .read_address  (read_address),
    .read_zero     (read_zero),
    .strobe_error  (strobe_error)
  );

  // LANE CONTROL
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] ctrl_enable;
  logic [LANES-1:0] lane_process;
  logic [LANES-1:0] lane_core_clk;
  logic [LANES-1:0] partition_rst_n;
  logic [LANES-1:0] lane_live;
  logic [LANES-1:0] traj_ready;
  logic [LANES-1:0] stat_underrun;
  logic [LANES-1:0] stat_overflow;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_underrun;
  logic [LANES-1:0] lane_overflow;

  top_lane_control lane_control (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .take            (take),
    .enables         (enables),
    .lane_enable     (lane_enable),
    .ctrl_enable     (ctrl_enable),
    .lane_process    (lane_process),
    .lane_core_clk   (lane_core_clk),
    .partition_rst_n (partition_rst_n),
    .lane_live       (lane_live),
    .traj_ready      (traj_ready),
    .stat_underrun   (stat_underrun),
    .stat_overflow   (stat_overflow),
    .ready           (lane_ready),
    .underrun        (lane_underrun),
    .overflow        (lane_overflow)
  );

  assign status_lane_enabled = lane_enable;

  // HISTORY AND SPINE
  logic [SPINE_BITS-1:0] spine_data;
  logic [LANES-1:0]      spine_valid;
  logic [LANES-1:0]      spine_first;

  top_history #(
    .STAGES (STAGES)
  ) history (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .check_reset_n (core_reset_any_n),
    .scan_en       (scan_en),
    .take          (take),
    .instant       (instant),
    .stage         (stage),
    .write_address (write_address),
    .read_address  (read_address),
    .read_zero     (read_zero),
    .lane_process  (lane_process),
    .spine_data    (spine_data),
    .spine_valid   (spine_valid),
    .spine_first   (spine_first)
  );

  // TRAJECTORY QUEUES
  logic [LANES-1:0]       traj_valid;
  logic [LANES-1:0][63:0] traj_data;

  top_queues queues (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .queue_write    (queue_write),
    .queue_lane     (queue_lane),
    .queue_address  (queue_address),
    .queue_data     (queue_data),
    .commit_pointer (commit_pointer),
    .free_pointer   (free_pointer),
    .lane_enable    (lane_enable),
    .lane_live      (lane_live),
    .traj_ready     (lane_ready),
    .traj_valid     (traj_valid),
    .traj_data      (traj_data)
  );

  // STATUS
  top_status status (
    .core_clk               (core_clk),
    .core_reset_n           (core_reset_n),
    .in_copy_reset_n        (in_copy_reset_n),
    .clear                  (clear_status),
    .clear_mask             (clear_mask),
    .strobe_error           (strobe_error),
    .sample_error           (sample_error),
    .packet_error           (packet_error),
    .segment_dropped        (segment_dropped),
    .ingest_overflow        (ingest_overflow),
    .underrun               (lane_underrun),
    .lane_overflow          (lane_overflow),
    .status_ready           (status_ready),
    .status_strobe_error    (status_strobe_error),
    .status_sample_error    (status_sample_error),
    .status_packet_error    (status_packet_error),
    .status_segment_dropped (status_segment_dropped),
    .status_ingest_overflow (status_ingest_overflow),
    .status_underrun        (status_underrun),
    .status_lane_overflow   (status_lane_overflow)
  );

  // LANES
  for (genvar k = 0; k < LANES; k++) begin : lanes
    lane partition (
      .core_clk      (lane_core_clk[k]),
      .core_rst_n    (partition_rst_n[k]),
      .lane_clk      (lane_clk[k]),
      .lane_rst_n    (lane_rst_n[k]),
      .spine_data    (spine_data),
      .spine_valid   (spine_valid[k]),
      .spine_first   (spine_first[k]),
      .traj_valid    (traj_valid[k]),
      .traj_data     (traj_data[k]),
      .traj_ready    (traj_ready[k]),
      .ctrl_enable   (ctrl_enable[k]),
      .stat_underrun (stat_underrun[k]),
      .stat_overflow (stat_overflow[k]),
      .lane_data     (lane_data[k]),
      .lane_valid    (lane_valid[k]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[TOP_CHAINS + LANE_CHAINS * k +: LANE_CHAINS]),
      .scan_out      (scan_out[TOP_CHAINS + LANE_CHAINS * k +: LANE_CHAINS])
    );
  end

  // SCAN
  // The top's own chains are stitched after placement.
  logic scan_unused;

  assign scan_unused = ^scan_in[TOP_CHAINS-1:0];
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
