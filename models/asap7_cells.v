// Behavioural models of the kit cells that the RTL instantiates, for the project's own simulations.
module ICGx4_ASAP7_75t_R (
  output wire GCLK,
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

  assign GCLK = CLK & enable_latch;

endmodule

// The LVT twin, which the lane's layout puts in place of the RTL's gates
module ICGx4_ASAP7_75t_L (
  output wire GCLK,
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

  assign GCLK = CLK & enable_latch;

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output reg  QN,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  input  wire CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end

  // A reset that is already low at power-up makes no edge for the list above.
  initial begin
    #0;
    if (RESETN === 1'b0) begin
      QN = 1'b1;
    end else if (SETN === 1'b0) begin
      QN = 1'b0;
    end
  end

endmodule
