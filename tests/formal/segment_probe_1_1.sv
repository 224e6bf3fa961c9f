// Release 1.1 segment unit with its registers brought out for the unit miter.
module segment_probe_1_1
  import convolver_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          word_valid,
  input  logic [63:0]                   word_data,
  output logic                          ready,
  input  logic                          instant_start,
  input  logic                          release_staging,
  output logic                          take,
  output logic [PAIRS*PAIR_BITS-1:0]    staged_pairs,
  output logic                          underrun,

  // PROBES
  output logic [4:0]                    word_count,
  output logic [2*LENGTH_BITS+4:0]      control      // every other register but the words
);

  lane_segment segment (
    .clk             (clk),
    .reset_n         (reset_n),
    .check_reset_n   (reset_n),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .ready           (ready),
    .instant_start   (instant_start),
    .release_staging (release_staging),
    .take            (take),
    .staged_pairs    (staged_pairs),
    .underrun        (underrun)
  );

  // PROBES
  // The staging words are the port staged_pairs.
  assign word_count = segment.word_count;
  assign control = {segment.staged_full, segment.staged_length, segment.remaining, segment.expired,
                    segment.starved, segment.underrun, segment.ready};

endmodule
