// Complex multiply-accumulator of one cluster: split multiply, complex sum, then accumulate.
module lane_mac
  import convolver_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,

  // OPERANDS
  input  logic                             operand_valid,
  input  logic                             operand_first,   // input 0 of an instant
  input  logic                             operand_last,    // input 7 of an instant
  input  logic [2*SAMPLE_BITS-1:0]         sample,          // I in the upper half
  input  logic signed [GAIN_BITS-1:0]      gain_i,
  input  logic signed [GAIN_BITS-1:0]      gain_q,

  // SUMS
  input  logic signed [LANE_SUM_BITS-1:0]  start_value,     // added with input 0
  input  logic signed [LANE_SUM_BITS-1:0]  carry_i,         // added with input 7
  input  logic signed [LANE_SUM_BITS-1:0]  carry_q,
  output logic signed [LANE_SUM_BITS-1:0]  sum_i,
  output logic signed [LANE_SUM_BITS-1:0]  sum_q,
  output logic                             sum_valid        // sums hold the whole instant
);

  localparam int LOW_BITS = GAIN_BITS / 2;
  localparam int PARTIAL_BITS = SAMPLE_BITS + LOW_BITS;

  // OPERAND SPLIT
  // Each gain is split into a signed upper half and an unsigned lower half,
  // so that the first stage only forms 12 by 6 products.
  logic signed [SAMPLE_BITS-1:0]         sample_i;
  logic signed [SAMPLE_BITS-1:0]         sample_q;
  logic signed [GAIN_BITS-LOW_BITS-1:0]  gain_i_high;
  logic signed [GAIN_BITS-LOW_BITS-1:0]  gain_q_high;
  logic signed [LOW_BITS:0]              gain_i_low;
  logic signed [LOW_BITS:0]              gain_q_low;

  assign sample_i = sample[2*SAMPLE_BITS-1:SAMPLE_BITS];
  assign sample_q = sample[SAMPLE_BITS-1:0];
  assign gain_i_high = gain_i[GAIN_BITS-1:LOW_BITS];
  assign gain_q_high = gain_q[GAIN_BITS-1:LOW_BITS];
  assign gain_i_low = {1'b0, gain_i[LOW_BITS-1:0]};
  assign gain_q_low = {1'b0, gain_q[LOW_BITS-1:0]};

  // STAGE 1: PARTIAL PRODUCTS
  logic signed [PARTIAL_BITS-1:0] ii_high;
  logic signed [PARTIAL_BITS-1:0] ii_low;
  logic signed [PARTIAL_BITS-1:0] qq_high;
  logic signed [PARTIAL_BITS-1:0] qq_low;
  logic signed [PARTIAL_BITS-1:0] iq_high;
  logic signed [PARTIAL_BITS-1:0] iq_low;
  logic signed [PARTIAL_BITS-1:0] qi_high;
  logic signed [PARTIAL_BITS-1:0] qi_low;
  logic                           partial_valid;
  logic                           partial_first;
  logic                           partial_last;

  always_ff @(posedge clk) begin
    ii_high <= sample_i * gain_i_high;
    ii_low <= sample_i * gain_i_low;
    qq_high <= sample_q * gain_q_high;
    qq_low <= sample_q * gain_q_low;
    iq_high <= sample_i * gain_q_high;
    iq_low <= sample_i * gain_q_low;
    qi_high <= sample_q * gain_i_high;
    qi_low <= sample_q * gain_i_low;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      partial_first <= operand_valid && operand_first;
      partial_last <= operand_valid && operand_last;
    end
  end

  // STAGE 2: COMPLEX PRODUCT
  logic signed [PRODUCT_BITS-1:0] real_part;
  logic signed [PRODUCT_BITS-1:0] imag_part;
  logic signed [PRODUCT_BITS-1:0] product_i;
  logic signed [PRODUCT_BITS-1:0] product_q;
  logic                           product_valid;
  logic                           product_first;
  logic                           product_last;

  assign real_part = (PRODUCT_BITS'(ii_high) <<< LOW_BITS) + PRODUCT_BITS'(ii_low) - (PRODUCT_BITS'(qq_high) <<< LOW_BITS) - PRODUCT_BITS'(qq_low);
  assign imag_part = (PRODUCT_BITS'(iq_high) <<< LOW_BITS) + PRODUCT_BITS'(iq_low) + (PRODUCT_BITS'(qi_high) <<< LOW_BITS) + PRODUCT_BITS'(qi_low);

  always_ff @(posedge clk) begin
    product_i <= real_part;
    product_q <= imag_part;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= partial_valid;
      product_first <= partial_first;
      product_last <= partial_last;
    end
  end

  // ACCUMULATE
  // Input 0 starts the sum from start_value, and input 7 adds the finished
  // sum of the cluster before, so the last cluster ends with the lane sum.
  logic signed [LANE_SUM_BITS-1:0] base_i;
  logic signed [LANE_SUM_BITS-1:0] base_q;
  logic signed [LANE_SUM_BITS-1:0] chain_i;
  logic signed [LANE_SUM_BITS-1:0] chain_q;

  assign base_i = product_first ? start_value : sum_i;
  assign base_q = product_first ? start_value : sum_q;
  assign chain_i = product_last ? carry_i : '0;
  assign chain_q = product_last ? carry_q : '0;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_i <= LANE_SUM_BITS'(product_i) + base_i + chain_i;
      sum_q <= LANE_SUM_BITS'(product_q) + base_q + chain_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid && product_last;
    end
  end

  // CHECKS
  first_and_last_apart : assert property (@(posedge clk) disable iff (!reset_n) !(operand_first && operand_last && operand_valid));

endmodule
