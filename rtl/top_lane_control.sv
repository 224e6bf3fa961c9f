// Lane enables, lane clock gates, partition resets and the lanes' status inputs.
module top_lane_control
  import convolver_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,        // pin, clears the enables and gates at once
  input  logic             core_reset_n,
  input  logic             scan_en,

  // SEQUENCER
  input  logic             take,
  input  logic [LANES-1:0] enables,           // as set by the last enable packet

  // LANES
  output logic [LANES-1:0] lane_enable,       // as applied to the current instant
  output logic [LANES-1:0] ctrl_enable,       // to the lane's output side
  output logic [LANES-1:0] lane_process,      // lane takes the instant just taken
  output logic [LANES-1:0] lane_core_clk,
  output logic [LANES-1:0] partition_rst_n,
  output logic [LANES-1:0] lane_live,
  input  logic [LANES-1:0] traj_ready,
  input  logic [LANES-1:0] stat_underrun,
  input  logic [LANES-1:0] stat_overflow,
  output logic [LANES-1:0] ready,
  output logic [LANES-1:0] underrun,
  output logic [LANES-1:0] overflow
);

  // After a disable the gate stays open until the lane has written its output
  // of the instant before. That instant reached the operand register at most
  // 3 edges after this take, so its write comes by LANE_OUTPUT_LATENCY - 3.
  localparam int CLOSE_EDGES = LANE_OUTPUT_LATENCY - 4;
  localparam int RESET_EDGES = 4;

  logic [LANES-1:0] enable_next;
  logic [LANES-1:0] gate_next;
  logic [LANES-1:0] gate_enable;
  logic [LANES-1:0] starting;
  logic [LANES-1:0] stopping;
  logic [LANES-1:0] closing;

  logic [LANES-1:0][4:0] close_count_q;
  logic [LANES-1:0][2:0] reset_count_q;
  logic [LANES-1:0]      partition_rst_n_q;
  logic [LANES-1:0]      process_q;
  logic [LANES-1:0]      ctrl_enable_q;
  logic [LANES-1:0]      live_delay_q;
  logic [LANES-1:0]      live_q;
  logic [LANES-1:0]      ready_q;
  logic [LANES-1:0]      underrun_q;
  logic [LANES-1:0]      overflow_q;

  // ENABLES AND GATES
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      starting[k] = take & enables[k] & ~lane_enable[k];
      stopping[k] = take & ~enables[k] & lane_enable[k];
      closing[k] = close_count_q[k] != '0;
      enable_next[k] = core_reset_n & (take ? enables[k] : lane_enable[k]);
      gate_next[k] = core_reset_n & (lane_enable[k] | closing[k]);
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : lanes
    top_async_flop enable_flop (
      .clk     (core_clk),
      .reset_n (core_rst_n),
      .d       (enable_next[k]),
      .q       (lane_enable[k])
    );

    top_async_flop gate_flop (
      .clk     (core_clk),
      .reset_n (core_rst_n),
      .d       (gate_next[k]),
      .q       (gate_enable[k])
    );

    clock_gate gate (
      .clk         (core_clk),
      .enable      (gate_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (lane_core_clk[k])
    );
  end

  // PARTITION RESET
  // A lane that starts is held in reset for its first four gated edges. The
  // gate opens one edge after the take, so the gated edges are the 2nd to
  // the 5th after it.
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!core_reset_n) begin
        close_count_q[k] <= '0;
        reset_count_q[k] <= '0;
        partition_rst_n_q[k] <= 1'b0;
      end else begin
        if (starting[k]) begin
          close_count_q[k] <= '0;
        end else if (stopping[k]) begin
          close_count_q[k] <= 5'(CLOSE_EDGES);
        end else if (closing[k]) begin
          close_count_q[k] <= close_count_q[k] - 5'd1;
        end

        if (starting[k]) begin
          reset_count_q[k] <= 3'(RESET_EDGES);
        end else if (reset_count_q[k] != '0) begin
          reset_count_q[k] <= reset_count_q[k] - 3'd1;
        end

        partition_rst_n_q[k] <= (lane_enable[k] | closing[k]) & (reset_count_q[k] == '0);
      end
    end
  end

  assign partition_rst_n = partition_rst_n_q;

  // The output side is enabled only once the partition reset is over, so that
  // after a short disable it cannot deliver an output left in the FIFO before
  // the reset has emptied it. The pin clears the enable at once, so that every
  // lane port closes with the assertion, with or without CORE_CLK running.
  for (genvar k = 0; k < LANES; k++) begin : ctrl_enables
    top_async_flop ctrl_enable_flop (
      .clk     (core_clk),
      .reset_n (core_rst_n),
      .d       (core_reset_n & lane_enable[k] & partition_rst_n_q[k]),
      .q       (ctrl_enable_q[k])
    );
  end

  assign ctrl_enable = ctrl_enable_q;

  // A lane processes an instant when it was enabled for the one before too,
  // so a lane that starts at instant n begins with n + 1.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      process_q <= '0;
    end else if (take) begin
      process_q <= enables & lane_enable;
    end
  end

  assign lane_process = process_q;

  // LANE OUTPUTS
  // Outputs count from two edges after the partition reset ends until two
  // edges after the last gated edge, which matches the registered copies.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      live_delay_q <= '0;
      live_q <= '0;
    end else begin
      live_delay_q <= partition_rst_n_q;
      live_q <= live_delay_q;
    end
  end

  always_ff @(posedge core_clk) begin
    ready_q <= traj_ready;
    underrun_q <= stat_underrun;
    overflow_q <= stat_overflow;
  end

  assign lane_live = live_q;
  assign ready = ready_q & live_q;
  assign underrun = underrun_q & live_q;
  assign overflow = overflow_q & live_q;

endmodule
