// Sticky status registers and the ready flag.
module top_status
  import convolver_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             in_copy_reset_n,

  // EVENTS
  input  logic             clear,
  input  logic             strobe_error,
  input  logic             sample_error,
  input  logic             packet_error,
  input  logic             segment_dropped,
  input  logic             ingest_overflow,
  input  logic [LANES-1:0] underrun,
  input  logic [LANES-1:0] lane_overflow,

  // PORTS
  output logic             status_ready,
  output logic             status_strobe_error,
  output logic             status_sample_error,
  output logic             status_packet_error,
  output logic             status_segment_dropped,
  output logic             status_ingest_overflow,
  output logic [LANES-1:0] status_underrun,
  output logic [LANES-1:0] status_lane_overflow
);

  logic             ready_q;
  logic             strobe_error_q;
  logic             sample_error_q;
  logic             packet_error_q;
  logic             segment_dropped_q;
  logic             ingest_overflow_q;
  logic [LANES-1:0] underrun_q;
  logic [LANES-1:0] lane_overflow_q;

  // An event in the cycle of a clear is kept.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ready_q <= 1'b0;
      strobe_error_q <= 1'b0;
      sample_error_q <= 1'b0;
      packet_error_q <= 1'b0;
      segment_dropped_q <= 1'b0;
      ingest_overflow_q <= 1'b0;
      underrun_q <= '0;
      lane_overflow_q <= '0;
    end else begin
      ready_q <= in_copy_reset_n;
      strobe_error_q <= (strobe_error_q & ~clear) | strobe_error;
      sample_error_q <= (sample_error_q & ~clear) | sample_error;
      packet_error_q <= (packet_error_q & ~clear) | packet_error;
      segment_dropped_q <= (segment_dropped_q & ~clear) | segment_dropped;
      ingest_overflow_q <= (ingest_overflow_q & ~clear) | ingest_overflow;
      underrun_q <= (underrun_q & ~{LANES{clear}}) | underrun;
      lane_overflow_q <= (lane_overflow_q & ~{LANES{clear}}) | lane_overflow;
    end
  end

  assign status_ready = ready_q;
  assign status_strobe_error = strobe_error_q;
  assign status_sample_error = sample_error_q;
  assign status_packet_error = packet_error_q;
  assign status_segment_dropped = segment_dropped_q;
  assign status_ingest_overflow = ingest_overflow_q;
  assign status_underrun = underrun_q;
  assign status_lane_overflow = lane_overflow_q;

endmodule
