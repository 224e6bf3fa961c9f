// Counts the edges at one lane partition's core_clk pin from time zero.
module gating_probe (
  input logic core_clk,
  input logic lane_clk
);

  localparam real FIRST_EDGE = 0.4;           // first lane_clk edge of lane 0 in the testbench
  localparam real PHASE_STEP = 1.013;         // phase step between lane clocks

  int   edges = 0;
  int   lane = -1;
  real  first_edge = -1.0;
  logic level = 1'b0;

  // The simulator may wake this block at time zero without a change, so
  // only a change of level counts.
  always @(core_clk) begin
    if (core_clk !== level) begin
      edges++;
      level = core_clk;
      if (first_edge < 0.0) begin
        first_edge = $realtime;
      end
    end
  end

  // The testbench gives every lane clock its own phase, so the time of the
  // first lane_clk edge tells which lane this partition serves.
  initial begin
    @(posedge lane_clk);
    lane = $rtoi(($realtime - FIRST_EDGE) / PHASE_STEP + 0.5);
  end

  final begin
    $display("GATING lane %0d core_clk edges %0d first at %0.3f ns, level %b (%m)",
             lane, edges, first_edge, core_clk);
  end

endmodule

bind lane gating_probe probe (
  .core_clk (core_clk),
  .lane_clk (lane_clk)
);
