// Staging file for the next gain segment, its words behind clock gates, and the length count of the segment in use.
module lane_segment
  import convolver_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          check_reset_n,
  input  logic                          test_enable,      // scan shift opens every gate

  // QUEUE WORDS
  input  logic                          word_valid,
  input  logic [63:0]                   word_data,
  output logic                          ready,            // traj_ready

  // TAKE-OVER
  input  logic                          instant_start,    // cluster 0 is idle before input 0
  input  logic                          release_staging,  // the last cluster takes the pairs now
  output logic                          take,             // cluster 0 takes the pairs now
  output logic [PAIRS*PAIR_BITS-1:0]    staged_pairs,
  output logic                          underrun
);

  localparam int COUNT_BITS = $clog2(SEGMENT_WORDS);
  localparam logic [COUNT_BITS-1:0] LAST_WORD = COUNT_BITS'(SEGMENT_WORDS - 1);

  // STAGING FILE
  logic [COUNT_BITS-1:0]  word_count;      // words of the segment received so far
  logic                   staged_full;
  logic                   staging_empty;
  logic                   accept;
  logic [LENGTH_BITS-1:0] staged_length;
  logic [63:0]            staged_words [SEGMENT_DATA_WORDS];

  assign accept = word_valid && !staged_full;
  assign staging_empty = !staged_full && (word_count == '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_count <= '0;
      staged_full <= 1'b0;
    end else if (release_staging) begin
      staged_full <= 1'b0;
    end else if (accept) begin
      if (word_count == LAST_WORD) begin
        word_count <= '0;
        staged_full <= 1'b1;
      end else begin
        word_count <= word_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && word_count == '0) begin
      staged_length <= word_data[LENGTH_BITS-1:0];
    end
  end

  // Each word is written once a segment, so its clock runs only for that write.
  // Its register is declared in its own block, because registers of one array
  // on several clocks read as a memory.
  for (genvar word = 0; word < SEGMENT_DATA_WORDS; word++) begin : data_word
    logic        word_clk;
    logic [63:0] word_q;

    clock_gate word_gate (
      .clk         (clk),
      .enable      (accept && word_count == COUNT_BITS'(word + 1)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= word_data;
    end

    assign staged_words[word] = word_q;

    assign staged_pairs[64*word +: 64] = staged_words[word];
  end

  // The first word drops ready at once. Ready rises again on the edge at
  // which the last cluster loads, because the file is no longer read after it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= (staging_empty && !word_valid) || release_staging;
    end
  end

  // LENGTH COUNT
  // After reset the ring runs the start segment, so the count begins at its
  // length with no segment staged.
  logic [LENGTH_BITS-1:0] remaining;       // instants of the segment still to run
  logic                   expired;
  logic                   starved;         // underrun reported for this expiry

  assign take = instant_start && expired && staged_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      remaining <= LENGTH_BITS'(START_LENGTH);
      expired <= 1'b0;
      starved <= 1'b0;
    end else if (take) begin
      remaining <= staged_length - 1'b1;
      expired <= (staged_length == LENGTH_BITS'(1));
      starved <= 1'b0;
    end else if (instant_start && expired) begin
      starved <= 1'b1;
    end else if (instant_start) begin
      remaining <= remaining - 1'b1;
      expired <= (remaining == LENGTH_BITS'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      underrun <= 1'b0;
    end else begin
      underrun <= instant_start && expired && !staged_full && !starved;
    end
  end

  // CHECKS
  words_while_filling : assert property (@(posedge clk) disable iff (check_reset_n !== 1'b1) word_valid |-> !staged_full);
  release_after_take : assert property (@(posedge clk) disable iff (check_reset_n !== 1'b1) release_staging |-> staged_full);

endmodule
