// Complex multiply-accumulator of one cluster: split multiply, complex sum, then accumulate.
module lane_mac
  import convolver_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             check_reset_n,

  // OPERANDS
  input  logic                             operand_valid,
  input  logic                             operand_first,   // input 0 of an instant
  input  logic                             operand_last,    // input 7 of an instant
  input  logic [2*SAMPLE_BITS-1:0]         sample,          // I in the upper half, one cycle ahead of the flags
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
  localparam int ROW_BITS = SAMPLE_BITS + 3;

  // STAGE 0: SAMPLE MULTIPLES
  // The gains are taken in radix-4 digits, so every row of a product is a
  // choice among 0, x, 2x and 3x. The top digit is signed and picks -2x or
  // -x instead of 2x and 3x. Both odd multiples are formed here, where the
  // path from the boundary register leaves time for an adder.
  logic signed [SAMPLE_BITS-1:0]  once_i;
  logic signed [SAMPLE_BITS-1:0]  once_q;
  logic signed [SAMPLE_BITS+1:0]  thrice_i;
  logic signed [SAMPLE_BITS+1:0]  thrice_q;
  logic signed [SAMPLE_BITS:0]    negated_i;
  logic signed [SAMPLE_BITS:0]    negated_q;
  logic signed [SAMPLE_BITS-1:0]  sample_i;
  logic signed [SAMPLE_BITS-1:0]  sample_q;

  assign sample_i = sample[2*SAMPLE_BITS-1:SAMPLE_BITS];
  assign sample_q = sample[SAMPLE_BITS-1:0];

  always_ff @(posedge clk) begin
    once_i <= sample_i;
    once_q <= sample_q;
    thrice_i <= (SAMPLE_BITS+2)'(sample_i) + ((SAMPLE_BITS+2)'(sample_i) <<< 1);
    thrice_q <= (SAMPLE_BITS+2)'(sample_q) + ((SAMPLE_BITS+2)'(sample_q) <<< 1);
    negated_i <= -(SAMPLE_BITS+1)'(sample_i);
    negated_q <= -(SAMPLE_BITS+1)'(sample_q);
  end

  function automatic logic signed [ROW_BITS-1:0] row(
    input logic [1:0]                    digit,
    input logic signed [SAMPLE_BITS-1:0] once,
    input logic signed [SAMPLE_BITS+1:0] thrice
  );
    case (digit)
      2'd0: return '0;
      2'd1: return ROW_BITS'(once);
      2'd2: return ROW_BITS'(once) <<< 1;
      default: return ROW_BITS'(thrice);
    endcase
  endfunction

  function automatic logic signed [ROW_BITS-1:0] top_row(
    input logic [1:0]                    digit,
    input logic signed [SAMPLE_BITS-1:0] once,
    input logic signed [SAMPLE_BITS:0]   negated
  );
    case (digit)
      2'd0: return '0;
      2'd1: return ROW_BITS'(once);
      2'd2: return ROW_BITS'(negated) <<< 1;
      default: return ROW_BITS'(negated);
    endcase
  endfunction

  // Lower half of the gain, three unsigned digits
  function automatic logic signed [PARTIAL_BITS-1:0] low_product(
    input logic [LOW_BITS-1:0]           gain,
    input logic signed [SAMPLE_BITS-1:0] once,
    input logic signed [SAMPLE_BITS+1:0] thrice
  );
    logic signed [PARTIAL_BITS-1:0] row0;
    logic signed [PARTIAL_BITS-1:0] row1;
    logic signed [PARTIAL_BITS-1:0] row2;
    row0 = PARTIAL_BITS'(row(gain[1:0], once, thrice));
    row1 = PARTIAL_BITS'(row(gain[3:2], once, thrice));
    row2 = PARTIAL_BITS'(row(gain[5:4], once, thrice));
    return row0 + (row1 <<< 2) + (row2 <<< 4);
  endfunction

  // Upper half of the gain, two unsigned digits and a signed one
  function automatic logic signed [PARTIAL_BITS-1:0] high_product(
    input logic [GAIN_BITS-LOW_BITS-1:0] gain,
    input logic signed [SAMPLE_BITS-1:0] once,
    input logic signed [SAMPLE_BITS+1:0] thrice,
    input logic signed [SAMPLE_BITS:0]   negated
  );
    logic signed [PARTIAL_BITS-1:0] row0;
    logic signed [PARTIAL_BITS-1:0] row1;
    logic signed [PARTIAL_BITS-1:0] row2;
    row0 = PARTIAL_BITS'(row(gain[1:0], once, thrice));
    row1 = PARTIAL_BITS'(row(gain[3:2], once, thrice));
    row2 = PARTIAL_BITS'(top_row(gain[5:4], once, negated));
    return row0 + (row1 <<< 2) + (row2 <<< 4);
  endfunction

  // STAGE 1: PARTIAL PRODUCTS
  // Each product is split at bit 6 of the gain, into a 12 by 6 signed and
  // a 12 by 6 unsigned part.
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
    ii_high <= high_product(gain_i[GAIN_BITS-1:LOW_BITS], once_i, thrice_i, negated_i);
    ii_low <= low_product(gain_i[LOW_BITS-1:0], once_i, thrice_i);
    qq_high <= high_product(gain_q[GAIN_BITS-1:LOW_BITS], once_q, thrice_q, negated_q);
    qq_low <= low_product(gain_q[LOW_BITS-1:0], once_q, thrice_q);
    iq_high <= high_product(gain_q[GAIN_BITS-1:LOW_BITS], once_i, thrice_i, negated_i);
    iq_low <= low_product(gain_q[LOW_BITS-1:0], once_i, thrice_i);
    qi_high <= high_product(gain_i[GAIN_BITS-1:LOW_BITS], once_q, thrice_q, negated_q);
    qi_low <= low_product(gain_i[LOW_BITS-1:0], once_q, thrice_q);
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
  first_and_last_apart : assert property (@(posedge clk) disable iff (check_reset_n !== 1'b1) !(operand_first && operand_last && operand_valid));

endmodule
