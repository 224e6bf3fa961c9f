// Sticky status registers and the ready flag.
module top_status
  import convolver_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             in_copy_reset_n,

  // EVENTS
  input  logic             clear,
  input  logic [4+2*LANES:0] clear_mask,   // strobe, sample, packet, segment, ingest, underrun, overflow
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

  logic             clear_strobe_error;
  logic             clear_sample_error;
  logic             clear_packet_error;
  logic             clear_segment_dropped;
  logic             clear_ingest_overflow;
  logic [LANES-1:0] clear_underrun;
  logic [LANES-1:0] clear_lane_overflow;

  assign clear_strobe_error = clear & clear_mask[0];
  assign clear_sample_error = clear & clear_mask[1];
  assign clear_packet_error = clear & clear_mask[2];
  assign clear_segment_dropped = clear & clear_mask[3];
  assign clear_ingest_overflow = clear & clear_mask[4];
  assign clear_underrun = {LANES{clear}} & clear_mask[4+LANES:5];
  assign clear_lane_overflow = {LANES{clear}} & clear_mask[4+2*LANES:5+LANES];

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
      strobe_error_q <= (strobe_error_q & ~clear_strobe_error) | strobe_error;
      sample_error_q <= (sample_error_q & ~clear_sample_error) | sample_error;
      packet_error_q <= (packet_error_q & ~clear_packet_error) | packet_error;
      segment_dropped_q <= (segment_dropped_q & ~clear_segment_dropped) | segment_dropped;
      ingest_overflow_q <= (ingest_overflow_q & ~clear_ingest_overflow) | ingest_overflow;
      underrun_q <= (underrun_q & ~clear_underrun) | underrun;
      lane_overflow_q <= (lane_overflow_q & ~clear_lane_overflow) | lane_overflow;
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
