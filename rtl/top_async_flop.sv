// Register that is cleared at once by an asynchronous reset, for enables that must be low in reset.
module top_async_flop (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic d_inverted;

  // The cell has QN only, so it stores the inverse and is set in reset.
  assign d_inverted = ~d;

  DFFASRHQNx1_ASAP7_75t_R flop (
    .CLK    (clk),
    .D      (d_inverted),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (q)
  );

endmodule
