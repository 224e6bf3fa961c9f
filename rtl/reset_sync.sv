// Active-low reset, asserted at once and released on this domain's clock.
module reset_sync #(
  parameter int PIPE = 2,                     // plain flops after the synchronizer
  parameter bit CLEAR_PIPE = 1'b0             // the pin also clears the plain flops at once
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out,
  output logic reset_n_any,                   // low while any stage holds the reset
  output logic reset_n_first                  // the first plain flop, or the synchronizer without one
);

  logic first_qn;
  logic second_qn;

  // SYNCHRONIZER
  // The first stage clears, so its QN is high in reset. The second sets, so
  // its QN, the synchronizer's output, is low in reset. The second takes the
  // first's QN as D, so the release passes without an inverter between them.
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
  // Without CLEAR_PIPE the plain flops take the assertion on clock edges, so
  // that it reaches running logic on an edge and never lands between the bits
  // of an update of state that the reset does not clear. With CLEAR_PIPE the
  // pin clears them at once as well, so that logic behind them is reset on
  // the first edge after the assertion even when the clock was stopped at
  // it; that suits only a chain whose logic the reset clears entirely.
  logic [PIPE:0] stage_n;                     // 0 is the synchronizer's output

  assign stage_n[0] = second_qn;

  for (genvar index = 1; index <= PIPE; index++) begin : pipeline
    if (CLEAR_PIPE) begin : cleared
      top_async_flop flop (
        .clk     (clk),
        .reset_n (reset_n_in),
        .d       (stage_n[index-1]),
        .q       (stage_n[index])
      );
    end else begin : plain
      always_ff @(posedge clk) begin
        stage_n[index] <= stage_n[index-1];
      end
    end
  end

  assign reset_n_out = stage_n[PIPE];

  // A sample of the synchronizer on this clock. Once it reads low, the logic
  // behind reset_n_out is reset on every edge until the input has been
  // released, so a handshake can tell a reset that holds from one that is ending.
  assign reset_n_first = stage_n[PIPE > 0 ? 1 : 0];

  // This one falls with the assertion itself, so that it can close a port
  // before the logic behind it sees the reset. It rises with reset_n_out and
  // without a glitch, since each stage rises an edge after the one before.
  assign reset_n_any = &stage_n;

endmodule
