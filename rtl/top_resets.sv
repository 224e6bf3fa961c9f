// Reset synchronizers of the core and probe domains.
module top_resets (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic in_clk,
  input  logic in_rst_n,
  output logic core_reset_n,       // core logic
  output logic core_reset_any_n,   // low while any stage of the core chain holds the reset
  output logic in_copy_reset_n,    // core copy of the probe reset
  output logic in_side_rst_n,      // asynchronous, both pins
  output logic in_reset_n          // probe-side logic
);

  // The probe side also sees the core reset, because the ingest FIFO spans both.
  assign in_side_rst_n = in_rst_n & core_rst_n;

  // The core reset clears every core register, so its plain flops are cleared
  // at once too: the core is reset on the first edge after the assertion, even
  // when CORE_CLK was stopped at it. The copy of the probe reset keeps its
  // plain flops, because delays, enables, queues and history outlive it.
  reset_sync #(.CLEAR_PIPE(1'b1)) core_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_reset_n),
    .reset_n_any (core_reset_any_n)
  );

  reset_sync in_copy_sync (
    .clk         (core_clk),
    .reset_n_in  (in_rst_n),
    .reset_n_out (in_copy_reset_n)
  );

  reset_sync in_sync (
    .clk         (in_clk),
    .reset_n_in  (in_side_rst_n),
    .reset_n_out (in_reset_n)
  );

endmodule
