// Gain ring of release 2.0 against that of release 1.1, from any state after a reset.
module gain_ring_miter (
  input wire         reset_n,
  input wire         load,
  input wire         rotate,
  input wire [383:0] staged_pairs
);

  localparam INPUTS = 8;
  localparam GAIN_BITS = 12;
  localparam ACC_BITS = 20;
  localparam WATCHED_ENTRY = 3;

  // CLOCK AND RESET
  // The first step holds the start state, and the core clock rises in every
  // later step. The reset is low at the first edge only, and load and rotate
  // are free, also together.
  reg first_step = 1;
  reg core_clk = 0;

  always @($global_clock) begin
    first_step <= 1'b0;
    core_clk <= 1'b1;
  end

  always @* begin
    if (first_step) begin
      assume (!reset_n);
    end
  end

  // RELEASE 1.1
  wire [GAIN_BITS-1:0]        gain_i_1_1;
  wire [GAIN_BITS-1:0]        gain_q_1_1;
  wire                        loaded_1_1;
  wire [INPUTS*ACC_BITS-1:0]  acc_i_1_1;
  wire [INPUTS*ACC_BITS-1:0]  acc_q_1_1;
  wire [INPUTS*GAIN_BITS-1:0] slope_i_1_1;
  wire [INPUTS*GAIN_BITS-1:0] slope_q_1_1;

  gain_ring_probe_1_1 ring_1_1 (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .load         (load),
    .rotate       (rotate),
    .staged_pairs (staged_pairs),
    .gain_i       (gain_i_1_1),
    .gain_q       (gain_q_1_1),
    .loaded       (loaded_1_1),
    .acc_i        (acc_i_1_1),
    .acc_q        (acc_q_1_1),
    .slope_i      (slope_i_1_1),
    .slope_q      (slope_q_1_1)
  );

  // RELEASE 2.0
  wire [GAIN_BITS-1:0]        gain_i_2_0;
  wire [GAIN_BITS-1:0]        gain_q_2_0;
  wire                        loaded_2_0;
  wire [INPUTS-1:0]           turn;
  wire [ACC_BITS-1:0]         head_acc_i;
  wire [ACC_BITS-1:0]         head_acc_q;
  wire [GAIN_BITS-1:0]        head_slope_i;
  wire [GAIN_BITS-1:0]        head_slope_q;
  wire [INPUTS*ACC_BITS-1:0]  acc_i_2_0;
  wire [INPUTS*ACC_BITS-1:0]  acc_q_2_0;
  wire [INPUTS*GAIN_BITS-1:0] slope_i_2_0;
  wire [INPUTS*GAIN_BITS-1:0] slope_q_2_0;
  wire [ACC_BITS-1:0]         ramped_i;

  gain_ring_probe_2_0 ring_2_0 (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .test_enable  (1'b0),
    .load         (load),
    .rotate       (rotate),
    .staged_pairs (staged_pairs),
    .gain_i       (gain_i_2_0),
    .gain_q       (gain_q_2_0),
    .loaded       (loaded_2_0),
    .turn         (turn),
    .head_acc_i   (head_acc_i),
    .head_acc_q   (head_acc_q),
    .head_slope_i (head_slope_i),
    .head_slope_q (head_slope_q),
    .acc_i        (acc_i_2_0),
    .acc_q        (acc_q_2_0),
    .slope_i      (slope_i_2_0),
    .slope_q      (slope_q_2_0),
    .ramped_i     (ramped_i)
  );

  // ENTRIES IN RING ORDER
  // Position k of the 1.1 ring is entry turn + k (mod 8) of the 2.0 file.
  reg [INPUTS*ACC_BITS-1:0]  turned_acc_i;
  reg [INPUTS*ACC_BITS-1:0]  turned_acc_q;
  reg [INPUTS*GAIN_BITS-1:0] turned_slope_i;
  reg [INPUTS*GAIN_BITS-1:0] turned_slope_q;
  integer entry;

  always @* begin
    turned_acc_i = 0;
    turned_acc_q = 0;
    turned_slope_i = 0;
    turned_slope_q = 0;
    for (entry = 0; entry < INPUTS; entry = entry + 1) begin
      if (turn[entry]) begin
        turned_acc_i = turned_acc_i | ({acc_i_2_0, acc_i_2_0} >> (entry * ACC_BITS));
        turned_acc_q = turned_acc_q | ({acc_q_2_0, acc_q_2_0} >> (entry * ACC_BITS));
        turned_slope_i = turned_slope_i | ({slope_i_2_0, slope_i_2_0} >> (entry * GAIN_BITS));
        turned_slope_q = turned_slope_q | ({slope_q_2_0, slope_q_2_0} >> (entry * GAIN_BITS));
      end
    end
  end

  // OUTPUTS
  always @* begin
    if (!first_step) begin
      gain_i_equal: assert (gain_i_2_0 == gain_i_1_1);
      gain_q_equal: assert (gain_q_2_0 == gain_q_1_1);
    end
  end

  // INVARIANT
  // Induction needs the relation between the two files, which holds from
  // each load on. Until the first load both hold unrelated values.
  always @* begin
    if (!first_step) begin
      loaded_equal: assert (loaded_2_0 == loaded_1_1);
      turn_one_hot: assert (turn != 0 && (turn & (turn - 1)) == 0);
      if (!loaded_1_1) begin
        operands_zero_until_load: assert (gain_i_1_1 == 0 && gain_q_1_1 == 0);
      end else begin
        head_at_position_0: assert (head_acc_i == acc_i_1_1[ACC_BITS-1:0] && head_acc_q == acc_q_1_1[ACC_BITS-1:0] &&
                                    head_slope_i == slope_i_1_1[GAIN_BITS-1:0] && head_slope_q == slope_q_1_1[GAIN_BITS-1:0]);
        entries_in_ring_order: assert (turned_acc_i == acc_i_1_1 && turned_acc_q == acc_q_1_1 &&
                                       turned_slope_i == slope_i_1_1 && turned_slope_q == slope_q_1_1);
      end
    end
  end

  // GATED ENTRY
  // One entry must hold through an edge at which its gate is closed although
  // its data input differs and the head moves, and take the ramp when its
  // turn comes. A gate that the model left open would miss the first cover,
  // and one that never opens the second.
  wire [ACC_BITS-1:0] watched_acc_i = acc_i_2_0[WATCHED_ENTRY*ACC_BITS +: ACC_BITS];
  reg  [ACC_BITS-1:0] watched_acc_i_before;
  reg  [ACC_BITS-1:0] ramped_i_before;
  reg  [ACC_BITS-1:0] head_acc_i_before;
  reg                 load_before;
  reg                 rotate_before;
  reg  [INPUTS-1:0]   turn_before;

  always @($global_clock) begin
    watched_acc_i_before <= watched_acc_i;
    ramped_i_before <= ramped_i;
    head_acc_i_before <= head_acc_i;
    load_before <= load;
    rotate_before <= rotate;
    turn_before <= turn;
  end

  always @* begin
    if (!first_step) begin
      entry_holds_while_head_moves: cover (loaded_2_0 && !load_before && rotate_before && !turn_before[WATCHED_ENTRY] &&
                                           ramped_i_before != watched_acc_i_before && head_acc_i != head_acc_i_before &&
                                           watched_acc_i == watched_acc_i_before);
      entry_takes_ramp_in_turn: cover (loaded_2_0 && !load_before && rotate_before && turn_before[WATCHED_ENTRY] &&
                                       ramped_i_before != watched_acc_i_before && watched_acc_i == ramped_i_before);
    end
  end

endmodule
