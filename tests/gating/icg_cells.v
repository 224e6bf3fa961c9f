// Behavioural model of the kit's LVT clock gate, which the routed top uses for the lane gates.
module ICGx4_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  // The latch and the AND stay in the active region, so a gated edge reaches
  // its flops in the same step as the ungated ones, before any of them updates.
  always @(*) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
