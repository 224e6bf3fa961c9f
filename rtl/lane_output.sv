// Rounding of the lane sum, output FIFO and the LANE_CLK delivery side.
module lane_output
  import convolver_pkg::*;
(
  // CORE SIDE
  input  logic                             core_clk,
  input  logic                             reset_n,       // registered core reset
  input  logic                             core_rst_n,    // pin: the partition reset, low while the lane is off
  input  logic                             total_valid,
  input  logic signed [LANE_SUM_BITS-OUTPUT_SHIFT-1:0]  total_i,   // lane sum without its fraction bits
  input  logic signed [LANE_SUM_BITS-OUTPUT_SHIFT-1:0]  total_q,
  output logic                             overflow,

  // LANE SIDE
  input  logic                             lane_clk,
  input  logic                             lane_rst_n,    // pin, asynchronous
  input  logic                             enable,        // from a core register, not synchronized
  output logic [2*OUTPUT_BITS-1:0]         lane_data,
  output logic                             lane_valid
);

  localparam int DEPTH_LOG2 = $clog2(OUTPUT_DEPTH);
  localparam int SHIFTED_BITS = LANE_SUM_BITS - OUTPUT_SHIFT;
  localparam logic signed [SHIFTED_BITS-1:0] OUTPUT_MAX = SHIFTED_BITS'(2 ** (OUTPUT_BITS - 1) - 1);
  localparam logic signed [SHIFTED_BITS-1:0] OUTPUT_MIN = -SHIFTED_BITS'(2 ** (OUTPUT_BITS - 1));

  // The rounding constant is already in the sum, so only the clamp is left.
  function automatic logic [OUTPUT_BITS-1:0] clamp(input logic signed [SHIFTED_BITS-1:0] shifted);
    if (shifted > OUTPUT_MAX) begin
      return OUTPUT_MAX[OUTPUT_BITS-1:0];
    end
    if (shifted < OUTPUT_MIN) begin
      return OUTPUT_MIN[OUTPUT_BITS-1:0];
    end
    return shifted[OUTPUT_BITS-1:0];
  endfunction

  // ROUND AND SATURATE
  logic                       write_valid;
  logic [2*OUTPUT_BITS-1:0]   write_data;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= total_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (total_valid) begin
      write_data <= {clamp(total_i), clamp(total_q)};
    end
  end

  // RESETS
  // Each reset reaches both sides of the FIFO. The write side's resets reach
  // the read side through write_ready, which orders the two sides. With
  // lane_clk stopped the read side stays held until it runs again. core_clk
  // stops only at the lane's gate, with core_rst_n low, so a lane_rst_n never
  // meets a stopped write side on an enabled lane.
  logic lane_reset_at_core_n;
  logic lane_reset_at_lane_n;
  logic lane_reset_any_n;
  logic core_reset_at_lane_n;
  logic core_reset_any_n;
  logic read_held_n;
  logic write_reset_n;
  logic read_reset_n;

  reset_sync lane_reset_core_sync (
    .clk           (core_clk),
    .reset_n_in    (lane_rst_n),
    .reset_n_out   (lane_reset_at_core_n),
    .reset_n_any   (),
    .reset_n_first ()
  );

  reset_sync lane_reset_lane_sync (
    .clk           (lane_clk),
    .reset_n_in    (lane_rst_n),
    .reset_n_out   (lane_reset_at_lane_n),
    .reset_n_any   (lane_reset_any_n),
    .reset_n_first ()
  );

  // WRITE SIDE READY
  // The read side is held in reset while write_ready is low. After any reset
  // of the write side, write_ready stays low until samples taken since that
  // reset show the read side held. It then rises, and the write side trusts
  // its copy of the read pointer once samples show the read side taking the
  // rise. Samples from before the reset are replaced by "not held" while it
  // lasts, so neither step can rest on an old sample. The pin clears
  // write_ready at once, so that it is defined while the lane's gate has been
  // closed since power-up, and the read side is held for as long as the lane
  // is off.
  logic       write_ready;
  logic       write_ready_next;
  logic [2:0] read_held_n_at_write;          // synchronizer, [2] is its output
  logic       read_reset_taken;

  assign write_reset_n = reset_n && lane_reset_at_core_n;
  assign write_ready_next = write_reset_n && (write_ready || !read_held_n_at_write[2]);
  assign read_reset_taken = write_ready && read_held_n_at_write[2];

  // The cell has QN only, so it stores the inverse and is set by the pin.
  DFFASRHQNx1_ASAP7_75t_R write_ready_flop (
    .CLK    (core_clk),
    .D      (~write_ready_next),
    .RESETN (1'b1),
    .SETN   (core_rst_n),
    .QN     (write_ready)
  );

  always_ff @(posedge core_clk) begin
    read_held_n_at_write[0] <= read_held_n;
    if (!write_reset_n) begin
      read_held_n_at_write[2:1] <= 2'b11;
    end else begin
      read_held_n_at_write[2:1] <= read_held_n_at_write[1:0];
    end
  end

  reset_sync core_reset_lane_sync (
    .clk           (lane_clk),
    .reset_n_in    (write_ready),
    .reset_n_out   (core_reset_at_lane_n),
    .reset_n_any   (core_reset_any_n),
    .reset_n_first (read_held_n)
  );

  assign read_reset_n = lane_reset_at_lane_n && core_reset_at_lane_n;

  // FIFO
  logic                      fifo_full;
  logic                      fifo_empty;
  logic [DEPTH_LOG2:0]       fifo_level;
  logic [2*OUTPUT_BITS-1:0]  fifo_data;
  logic                      read_pop;

  lane_output_fifo #(
    .WIDTH      (2 * OUTPUT_BITS),
    .DEPTH_LOG2 (DEPTH_LOG2)
  ) fifo (
    .write_clk        (core_clk),
    .write_rst_n      (write_reset_n),
    .read_reset_taken (read_reset_taken),
    .write_enable     (write_valid),
    .write_data       (write_data),
    .full             (fifo_full),
    .read_clk         (lane_clk),
    .read_rst_n       (read_reset_n),
    .read_enable      (read_pop),
    .read_data        (fifo_data),
    .empty            (fifo_empty),
    .level            (fifo_level)
  );

  // An output that meets a full FIFO is dropped. One produced while the
  // write side is in reset is dropped without status.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= write_reset_n && write_valid && fifo_full;
    end
  end

  // ENABLE COPIES
  // The port copy falls with the enable itself, before write_ready's reset has
  // passed its synchronizer.
  logic enable_at_lane;
  logic enable_at_port;

  sync_2ff enable_sync (
    .clk      (lane_clk),
    .data_in  (enable),
    .data_out (enable_at_lane)
  );

  reset_sync #(.PIPE(0)) enable_port_sync (
    .clk           (lane_clk),
    .reset_n_in    (enable),
    .reset_n_out   (enable_at_port),
    .reset_n_any   (),
    .reset_n_first ()
  );

  // DELIVERY
  // Delivery starts at the start level and runs one output per cycle until
  // the FIFO is empty. While the enable copy is low the FIFO is drained
  // without delivery, so that a restarted lane finds it empty.
  logic                      delivering;
  logic                      deliver;
  logic                      lane_valid_q;
  logic [2*OUTPUT_BITS-1:0]  lane_data_q;

  assign deliver = enable_at_lane && !fifo_empty && (delivering || fifo_level >= (DEPTH_LOG2+1)'(OUTPUT_START_LEVEL));
  assign read_pop = deliver || (!enable_at_lane && !fifo_empty);

  always_ff @(posedge lane_clk) begin
    if (!read_reset_n) begin
      delivering <= 1'b0;
      lane_valid_q <= 1'b0;
      lane_data_q <= '0;
    end else begin
      delivering <= deliver;
      lane_valid_q <= deliver;
      lane_data_q <= deliver ? fifo_data : '0;
    end
  end

  // PORT
  // The logic above sees a reset or a falling enable two edges late, which
  // keeps the assertion off its pointer updates. The port closes at once
  // instead, so that nothing it reads in those edges is delivered.
  logic port_open;

  assign port_open = lane_reset_any_n && core_reset_any_n && enable_at_port;
  assign lane_valid = lane_valid_q && port_open;
  assign lane_data = lane_data_q & {2*OUTPUT_BITS{port_open}};

  // CHECKS
  data_zero_when_idle : assert property (@(posedge lane_clk) disable iff (read_reset_n !== 1'b1) !lane_valid |-> lane_data == '0);

endmodule
