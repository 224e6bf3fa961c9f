// Formal model of the kit's flop with asynchronous reset and set, with no power-up value.
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  // The front end takes one asynchronous control per flop, so reset and set
  // share one, and reset wins as in the kit's model.
  logic load_n;

  assign load_n = RESETN && SETN;

  always_ff @(posedge CLK or negedge load_n) begin
    if (!load_n) begin
      QN <= !RESETN;
    end else begin
      QN <= ~D;
    end
  end

endmodule
