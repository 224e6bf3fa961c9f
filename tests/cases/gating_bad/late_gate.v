// The LVT clock gate with its output written by a nonblocking assignment, which
// lets the flops behind it take the new value of their data.
module ICGx4_ASAP7_75t_L (
  output reg  GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(*) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  always @(CLK or enable_latch) begin
    GCLK <= CLK & enable_latch;
  end

endmodule
