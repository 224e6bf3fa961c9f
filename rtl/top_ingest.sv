// Ingest FIFO from the probe bus into the core, with its overflow flag.
module top_ingest
  import convolver_pkg::*;
(
  // PROBE SIDE
  input  logic        in_clk,
  input  logic        in_side_rst_n,
  input  logic        in_reset_n,
  input  logic [95:0] probe_data,
  input  logic [1:0]  probe_type,
  input  logic        probe_valid,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,        // pin
  input  logic        core_reset_n,
  input  logic        in_copy_reset_n,
  input  logic        beat_taken,
  output logic [97:0] beat,
  output logic        beat_valid,
  output logic [4:0]  level,
  output logic        ready,             // read side out of reset and the FIFO not stale
  output logic        overflow
);

  logic       full;
  logic       empty;
  logic [4:0] fifo_level;
  logic       fifo_read;
  logic       overflow_toggle_q;
  logic       overflow_toggle_at_core;
  logic       overflow_toggle_seen_q;
  logic [1:0] in_live_armed;
  logic       in_live_next;
  logic       in_live;
  logic       in_live_at_core;
  logic       ready_next;
  logic       ready_q;
  logic       read_zero_at_write;
  logic       stale_q;
  logic       stale_at_core;
  logic       acknowledge_q;
  logic       acknowledge_at_in;

  // PROBE SIDE
  always_ff @(posedge in_clk) begin
    if (!in_reset_n) begin
      overflow_toggle_q <= 1'b0;
    end else if (probe_valid && full) begin
      overflow_toggle_q <= ~overflow_toggle_q;
    end
  end

  // Cleared at once by either reset pin and set only after the probe-side
  // logic has been through its reset. The read side waits for it, so it
  // never reads behind a write pointer that a stopped in_clk left stale.
  // The two leading stages ignore in_reset_n until its own pipeline carries
  // the reset, which takes two edges after a short reset pulse.
  top_async_flop in_live_first (
    .clk     (in_clk),
    .reset_n (in_side_rst_n),
    .d       (1'b1),
    .q       (in_live_armed[0])
  );

  top_async_flop in_live_second (
    .clk     (in_clk),
    .reset_n (in_side_rst_n),
    .d       (in_live_armed[0]),
    .q       (in_live_armed[1])
  );

  // The live flag also waits until the core has answered the stale flag below.
  assign in_live_next = in_live_armed[1] & in_reset_n & ~stale_q & ~acknowledge_at_in;

  // STALE FLAG
  // Beats in the FIFO and the head register, and a complete instant in the
  // parser, belong to the stream before a probe-side reset. The flag is set on
  // every edge of that reset and cleared only after the core has answered that
  // its read side is held at pointer 0 and this side's copy of the read pointer
  // shows 0, so the two sides complete their reset handshake whichever clock
  // stopped. The core reads the flag without a synchronizer: with CORE_CLK
  // stopped at the reset, it shuts the read side and the parser off before the
  // first edge after the restart. With CORE_CLK running, it changes only while
  // the read side is already held: it rises on the third in_clk edge after a
  // pin falls, when the core has held the read side since its third core edge,
  // and it falls before the live flag rises again.
  sync_2ff acknowledge_sync (
    .clk      (in_clk),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_at_in)
  );

  always_ff @(posedge in_clk) begin
    if (!in_reset_n) begin
      stale_q <= 1'b1;
    end else if (acknowledge_at_in && read_zero_at_write) begin
      stale_q <= 1'b0;
    end
  end

  top_async_flop in_live_flop (
    .clk     (in_clk),
    .reset_n (in_side_rst_n),
    .d       (in_live_next),
    .q       (in_live)
  );

  // FIFO
  async_fifo #(
    .WIDTH       (98),
    .DEPTH_LOG2  ($clog2(INGEST_DEPTH)),
    .SYNC_STAGES (3)
  ) fifo (
    .write_clk    (in_clk),
    .write_rst_n  (in_reset_n),
    .write_enable (probe_valid),
    .write_data   ({probe_type, probe_data}),
    .full         (full),
    .read_zero_at_write (read_zero_at_write),
    .read_reset_answered (acknowledge_at_in),
    .read_clk     (core_clk),
    .read_rst_n   (ready_q),
    .read_enable  (fifo_read),
    .read_data    (fifo_head),
    .empty        (empty),
    .level        (fifo_level)
  );

  // HEAD REGISTER
  // The parser works on a registered copy of the FIFO head, which keeps the
  // FIFO's read multiplexer out of the parser's paths. The copy is refilled in
  // the cycle it is taken and counts towards the level.
  logic [97:0] fifo_head;
  logic        head_valid_q;
  logic [97:0] head_q;

  assign fifo_read = ~empty & ~stale_q & (~head_valid_q | beat_taken);

  always_ff @(posedge core_clk) begin
    if (!ready_q) begin
      head_valid_q <= 1'b0;
    end else if (fifo_read) begin
      head_valid_q <= 1'b1;
    end else if (beat_taken) begin
      head_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_read) begin
      head_q <= fifo_head;
    end
  end

  assign beat = head_q;
  assign beat_valid = head_valid_q;
  assign level = fifo_level + 5'(head_valid_q);

  // CORE SIDE
  sync_2ff live_sync (
    .clk      (core_clk),
    .data_in  (in_live),
    .data_out (in_live_at_core)
  );

  // The read side answers the stale flag once it has been held for an edge,
  // and stays held until the flag and its answer have both fallen. The flag's
  // copy takes a third flop for its failure rate at the core clock.
  sync_2ff #(.STAGES(3)) stale_sync (
    .clk      (core_clk),
    .data_in  (stale_q),
    .data_out (stale_at_core)
  );

  // The pin clears the answer at once and the core reset holds it low, so that
  // the probe side never takes an answer from a core that has not yet run.
  top_async_flop acknowledge_flop (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .d       (core_reset_n & stale_at_core & ~ready_q),
    .q       (acknowledge_q)
  );

  assign ready_next = core_reset_n & in_copy_reset_n & in_live_at_core & ~stale_at_core & ~acknowledge_q;

  always_ff @(posedge core_clk) begin
    ready_q <= ready_next;
  end

  assign ready = ready_q & ~stale_q;

  // The toggle may change on every in_clk edge, so it takes a third flop for its
  // failure rate at the core clock.
  sync_2ff #(.STAGES(3)) overflow_sync (
    .clk      (core_clk),
    .data_in  (overflow_toggle_q),
    .data_out (overflow_toggle_at_core)
  );

  // A probe-side reset clears the flag while the read side is held in reset,
  // so that change is never taken for an overflow.
  always_ff @(posedge core_clk) begin
    overflow_toggle_seen_q <= overflow_toggle_at_core;
  end

  assign overflow = ready_q & (overflow_toggle_at_core ^ overflow_toggle_seen_q);

endmodule
