// Active-low reset, asserted at once and released on this domain's clock.
module reset_sync #(
  parameter int PIPE = 2                      // plain flops after the synchronizer
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first_qn;
  logic second_qn;
  logic [PIPE-1:0] pipe_q;

  // SYNCHRONIZER
  // The first stage clears and the second sets, so both outputs of the
  // QN-only cell come out low in reset without an inverter between them.
  DFFASRHQNx1_ASAP7_75t_R first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n_in),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (reset_n_in),
    .QN     (second_qn)
  );

  // PIPELINE
  // Plain flops so that the assertion reaches running logic on a clock edge.
  always_ff @(posedge clk) begin
    pipe_q <= {pipe_q[PIPE-2:0], second_qn};
  end

  assign reset_n_out = pipe_q[PIPE-1];

endmodule
