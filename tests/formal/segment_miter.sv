// Segment unit of release 2.0 against that of release 1.1, from any state that both hold.
module segment_miter (
  input wire        reset_n,
  input wire        word_valid,
  input wire [63:0] word_data,
  input wire        instant_start,
  input wire        release_staging
);

  localparam WORDS = 24;
  localparam CONTROL_BITS = 37;
  localparam WATCHED_WORD = 5;

  // CLOCK AND START STATE
  // Both releases keep the same registers, so the first step puts them in one
  // arbitrary state, and the core clock rises in every later step. The reset
  // and all inputs are free.
  reg first_step = 1;
  reg core_clk = 0;

  always @($global_clock) begin
    first_step <= 1'b0;
    core_clk <= 1'b1;
  end

  // RELEASE 1.1
  wire                    ready_1_1;
  wire                    take_1_1;
  wire [WORDS*64-1:0]     staged_pairs_1_1;
  wire                    underrun_1_1;
  wire [4:0]              word_count_1_1;
  wire [CONTROL_BITS-1:0] control_1_1;

  segment_probe_1_1 segment_1_1 (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .ready           (ready_1_1),
    .instant_start   (instant_start),
    .release_staging (release_staging),
    .take            (take_1_1),
    .staged_pairs    (staged_pairs_1_1),
    .underrun        (underrun_1_1),
    .word_count      (word_count_1_1),
    .control         (control_1_1)
  );

  // RELEASE 2.0
  wire                    ready_2_0;
  wire                    take_2_0;
  wire [WORDS*64-1:0]     staged_pairs_2_0;
  wire                    underrun_2_0;
  wire [4:0]              word_count_2_0;
  wire [CONTROL_BITS-1:0] control_2_0;

  segment_probe_2_0 segment_2_0 (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .test_enable     (1'b0),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .ready           (ready_2_0),
    .instant_start   (instant_start),
    .release_staging (release_staging),
    .take            (take_2_0),
    .staged_pairs    (staged_pairs_2_0),
    .underrun        (underrun_2_0),
    .word_count      (word_count_2_0),
    .control         (control_2_0)
  );

  always @* begin
    if (first_step) begin
      assume (word_count_2_0 == word_count_1_1 && control_2_0 == control_1_1 && staged_pairs_2_0 == staged_pairs_1_1);
    end
  end

  // OUTPUTS
  always @* begin
    if (!first_step) begin
      ready_equal: assert (ready_2_0 == ready_1_1);
      take_equal: assert (take_2_0 == take_1_1);
      staged_pairs_equal: assert (staged_pairs_2_0 == staged_pairs_1_1);
      underrun_equal: assert (underrun_2_0 == underrun_1_1);
    end
  end

  // INVARIANT
  always @* begin
    if (!first_step) begin
      registers_equal: assert (word_count_2_0 == word_count_1_1 && control_2_0 == control_1_1);
    end
  end

  // GATED WORD
  // One staging word must hold through an edge at which the count moves and
  // word_data differs from it, and take word_data when its turn comes.
  wire [63:0] watched_word = staged_pairs_2_0[WATCHED_WORD*64 +: 64];
  reg  [63:0] watched_word_before;
  reg  [63:0] word_data_before;
  reg  [4:0]  word_count_before;

  always @($global_clock) begin
    watched_word_before <= watched_word;
    word_data_before <= word_data;
    word_count_before <= word_count_2_0;
  end

  always @* begin
    if (!first_step) begin
      word_holds_while_count_moves: cover (word_count_2_0 != word_count_before && word_count_before != WATCHED_WORD + 1 &&
                                           word_data_before != watched_word_before && watched_word == watched_word_before);
      word_taken_in_turn: cover (word_count_2_0 != word_count_before && word_count_before == WATCHED_WORD + 1 &&
                                 word_data_before != watched_word_before && watched_word == word_data_before);
    end
  end

endmodule
