// Lane of release 2.0 against that of release 1.1 with scan off, over a bounded run from power-up.
module lane_miter (
  input wire        lane_clk,
  input wire        lane_rst_n,
  input wire [7:0]  sample_bits,
  input wire [63:0] traj_data,
  input wire        ctrl_enable,
  input wire [4:0]  scan_in
);

  localparam RESET_STEPS = 4;
  localparam SLOTS = 9;

  // CLOCKS AND RESETS
  // The core clock rises in every step after the first, LANE_CLK in any step.
  // The core clock is a register, not an assumed input, so that the solver
  // sees it constant. Both resets are held through the first four steps.
  reg       core_clk = 0;
  reg [2:0] step = 0;

  always @($global_clock) begin
    core_clk <= 1'b1;
    if (step != RESET_STEPS) begin
      step <= step + 1;
    end
  end

  wire in_reset = step != RESET_STEPS;
  wire core_rst_n = !in_reset;

  always @* begin
    if (in_reset) begin
      assume (!lane_rst_n);
    end
  end

  // SCHEDULE
  // Words and instants follow the lane's normal operation, so that the lanes'
  // control is the same in every run and the solver meets the two gain files
  // only through their data. A word is offered in every cycle and an instant
  // starts every nine. Data, LANE_CLK, lane_rst_n and the enable stay free.
  reg [3:0] slot = 0;

  always @($global_clock) begin
    slot <= (in_reset || slot == SLOTS - 1) ? 4'd0 : slot + 1;
  end

  // Each sample is 0 or 1 in I and in Q, so that a product passes a gain or
  // nothing and the solver need not compare multipliers, which are the same
  // code in both lanes.
  wire [95:0] spine_data;

  for (genvar cluster = 0; cluster < 4; cluster = cluster + 1) begin : samples
    assign spine_data[24*cluster +: 24] = {11'd0, sample_bits[2*cluster+1], 11'd0, sample_bits[2*cluster]};
  end

  wire spine_valid = !in_reset;
  wire spine_first = !in_reset && slot == 0;
  wire traj_valid = !in_reset;

  // RELEASE 1.1
  wire        traj_ready_1_1;
  wire        stat_underrun_1_1;
  wire        stat_overflow_1_1;
  wire [31:0] lane_data_1_1;
  wire        lane_valid_1_1;
  wire [4:0]  scan_out_1_1;

  lane_1_1 lane_1_1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .spine_data    (spine_data),
    .spine_valid   (spine_valid),
    .spine_first   (spine_first),
    .traj_valid    (traj_valid),
    .traj_data     (traj_data),
    .traj_ready    (traj_ready_1_1),
    .ctrl_enable   (ctrl_enable),
    .stat_underrun (stat_underrun_1_1),
    .stat_overflow (stat_overflow_1_1),
    .lane_data     (lane_data_1_1),
    .lane_valid    (lane_valid_1_1),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out_1_1)
  );

  // RELEASE 2.0
  wire        traj_ready_2_0;
  wire        stat_underrun_2_0;
  wire        stat_overflow_2_0;
  wire [31:0] lane_data_2_0;
  wire        lane_valid_2_0;
  wire [4:0]  scan_out_2_0;

  lane lane_2_0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .spine_data    (spine_data),
    .spine_valid   (spine_valid),
    .spine_first   (spine_first),
    .traj_valid    (traj_valid),
    .traj_data     (traj_data),
    .traj_ready    (traj_ready_2_0),
    .ctrl_enable   (ctrl_enable),
    .stat_underrun (stat_underrun_2_0),
    .stat_overflow (stat_overflow_2_0),
    .lane_data     (lane_data_2_0),
    .lane_valid    (lane_valid_2_0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out_2_0)
  );

  // OUTPUTS
  always @* begin
    if (!in_reset) begin
      traj_ready_equal: assert (traj_ready_2_0 == traj_ready_1_1);
      stat_underrun_equal: assert (stat_underrun_2_0 == stat_underrun_1_1);
      stat_overflow_equal: assert (stat_overflow_2_0 == stat_overflow_1_1);
      lane_data_equal: assert (lane_data_2_0 == lane_data_1_1);
      lane_valid_equal: assert (lane_valid_2_0 == lane_valid_1_1);
      scan_out_equal: assert (scan_out_2_0 == scan_out_1_1);
    end
  end

endmodule
