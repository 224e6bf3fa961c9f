// Formal model of the kit's clock gate, for harnesses that take one step per core edge.
module ICGx4_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  // The kit's latch is open while CLK is low, so at a rising edge it holds
  // the enable as it stood just before. With one step per edge that is the
  // enable of the step before, and a gated edge costs no step of its own.
  reg enable_before;

  always @($global_clock) begin
    enable_before <= ENA | SE;
  end

  assign GCLK = CLK & enable_before;

endmodule
