// Slot counter, frame check, instant hand-over and the schedule of each sample period.
module top_sequencer
  import convolver_pkg::*;
#(
  parameter int STAGES = CLUSTERS + 11
) (
  input  logic                                core_clk,
  input  logic                                core_reset_n,
  input  logic                                check_reset_n,     // low while any reset stage is asserted, for assertions
  input  logic                                frame_strobe,

  // INSTANT
  input  logic                                instant_ready,
  input  logic [4:0]                          ingest_level,
  input  logic [CLUSTERS-1:0][DELAY_BITS-1:0] delays,
  output logic                                take,

  // SCHEDULE
  output logic [STAGES-1:0]                   stage,
  output logic [DELAY_BITS-1:0]               write_address,
  output logic [CLUSTERS-1:0][DELAY_BITS-1:0] read_address,
  output logic [CLUSTERS-1:0]                 read_zero,

  output logic                                strobe_error
);

  localparam int COUNT_BITS = DELAY_BITS + 1;

  // SLOT COUNTER
  logic [3:0] slot_q;
  logic [3:0] idle_q;        // idle cycles owed, or left while idling
  logic       idling_q;
  logic       slot_zero_q;   // not idling and slot_q is 0
  logic       slot_zero;
  logic       strobe_out_of_phase;
  logic [3:0] idle_owed;

  // Slot 0 has a flop of its own, because the take that it starts fans out
  // along the spine to the lane gates.
  assign slot_zero = slot_zero_q;
  assign strobe_out_of_phase = frame_strobe & ~slot_zero & core_reset_n;
  assign idle_owed = strobe_out_of_phase ? slot_q : idle_q;
  assign strobe_error = strobe_out_of_phase;

  // A strobe in slot s lengthens the period by s idle cycles after slot 8,
  // and one while idling restarts eight idle cycles, so that slot 0 always
  // comes nine cycles after the last strobe. No period is cut short.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      slot_q <= '0;
      idle_q <= '0;
      idling_q <= 1'b0;
      slot_zero_q <= 1'b1;
    end else if (idling_q) begin
      slot_zero_q <= 1'b0;
      if (strobe_out_of_phase) begin
        idle_q <= 4'(SLOTS - 1);
      end else if (idle_q == 4'd1) begin
        idling_q <= 1'b0;
        slot_q <= '0;
        idle_q <= '0;
        slot_zero_q <= 1'b1;
      end else begin
        idle_q <= idle_q - 4'd1;
      end
    end else if (slot_q == 4'(SLOTS - 1)) begin
      slot_zero_q <= 1'b0;
      if (idle_owed == 4'd0) begin
        slot_q <= '0;
        slot_zero_q <= 1'b1;
      end else begin
        idling_q <= 1'b1;
        idle_q <= idle_owed;
      end
    end else begin
      slot_q <= slot_q + 4'd1;
      idle_q <= idle_owed;
      slot_zero_q <= 1'b0;
    end
  end

  slot_zero_check : assert property (@(posedge core_clk) disable iff (check_reset_n !== 1'b1)
    slot_zero_q == (~idling_q & (slot_q == 4'd0)));

  // HAND-OVER
  logic started_q;
  logic level_reached;

  // The two beats of the held instant count towards the start level. With
  // eight more in the FIFO, a stream that starts with sample beats only and
  // then carries a fifth of configuration beats overflows the FIFO.
  assign level_reached = (6'(ingest_level) + 6'd2) >= 6'(INGEST_START_LEVEL);
  assign take = core_reset_n & slot_zero & instant_ready & (started_q | level_reached);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      started_q <= 1'b0;
    end else if (slot_zero) begin
      started_q <= take;
    end
  end

  // ADDRESSES AND INSTANT COUNT
  logic [COUNT_BITS-1:0]               count_q;
  logic [COUNT_BITS-1:0]               count_next;
  logic [DELAY_BITS-1:0]               next_address_q;
  logic [DELAY_BITS-1:0]               write_address_q;
  logic [CLUSTERS-1:0][DELAY_BITS-1:0] read_address_q;
  logic [CLUSTERS-1:0]                 read_zero_q;

  // The count stops at 1024, not 1023, so that a delay of 1023 is read
  // once 1024 instants stand in the history.
  assign count_next = (count_q == COUNT_BITS'(HISTORY_DEPTH)) ? count_q : count_q + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      count_q <= '0;
      next_address_q <= '0;
    end else if (take) begin
      count_q <= count_next;
      next_address_q <= next_address_q + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      write_address_q <= next_address_q;
      for (int c = 0; c < CLUSTERS; c++) begin
        read_address_q[c] <= next_address_q - delays[c];
        read_zero_q[c] <= {1'b0, delays[c]} >= count_next;
      end
    end
  end

  assign write_address = write_address_q;
  assign read_address = read_address_q;
  assign read_zero = read_zero_q;

  // SCHEDULE
  // Bit j is set j edges after the edge that took an instant.
  logic [STAGES-1:0] stage_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[STAGES-2:0], take};
    end
  end

  assign stage = stage_q;

endmodule
