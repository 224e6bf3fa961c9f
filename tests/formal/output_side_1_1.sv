// Release 1.1 output side as the lane connects it, with the probes that the reset-order check reads.
module lane_output_probe
  import convolver_pkg::*;
(
  input  logic                                        core_clk,
  input  logic                                        core_rst_n,
  input  logic                                        total_valid,
  input  logic signed [LANE_SUM_BITS-OUTPUT_SHIFT-1:0] total_i,
  input  logic signed [LANE_SUM_BITS-OUTPUT_SHIFT-1:0] total_q,
  output logic                                        overflow,
  input  logic                                        lane_clk,
  input  logic                                        lane_rst_n,
  input  logic                                        enable,
  output logic [2*OUTPUT_BITS-1:0]                    lane_data,
  output logic                                        lane_valid,

  // PROBES
  output logic                                        write_reset_n,
  output logic                                        write_valid,
  output logic                                        fifo_full,
  output logic                                        read_reset_seen,
  output logic                                        read_reset_n,
  output logic                                        read_pop,
  output logic                                        fifo_empty,
  output logic [$clog2(OUTPUT_DEPTH):0]               write_pointer,
  output logic [$clog2(OUTPUT_DEPTH):0]               read_pointer,
  output logic                                        read_resets_released
);

  // BOUNDARY REGISTERS
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  lane_output output_side (
    .core_clk         (core_clk),
    .reset_n          (reset_n),
    .core_rst_n       (core_rst_n),
    .total_valid      (total_valid),
    .total_i          (total_i),
    .total_q          (total_q),
    .overflow         (overflow),
    .lane_clk         (lane_clk),
    .lane_rst_n       (lane_rst_n),
    .enable           (enable),
    .lane_data        (lane_data),
    .lane_valid       (lane_valid)
  );

  // PROBES
  assign write_reset_n = output_side.write_reset_n;
  assign write_valid = output_side.write_valid;
  assign fifo_full = output_side.fifo_full;
  assign read_reset_seen = output_side.fifo.read_reset_seen;
  assign read_reset_n = output_side.read_reset_n;
  assign read_pop = output_side.read_pop;
  assign fifo_empty = output_side.fifo_empty;
  assign write_pointer = output_side.fifo.write_pointer;
  assign read_pointer = output_side.fifo.read_pointer;
  assign read_resets_released = output_side.core_reset_any_n && output_side.lane_reset_any_n;

endmodule
