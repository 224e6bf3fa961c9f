// Trajectory queues: one SRAM per lane and the segment transfer to the lanes.
module top_queues
  import convolver_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  scan_en,

  // PARSER
  input  logic                  queue_write,
  input  logic [2:0]            queue_lane,
  input  logic [7:0]            queue_address,
  input  logic [63:0]           queue_data,
  input  logic [LANES-1:0][7:0] commit_pointer,
  output logic [LANES-1:0][7:0] free_pointer,

  // LANES
  input  logic [LANES-1:0]       lane_enable,
  input  logic [LANES-1:0]       lane_live,      // lane outputs are meaningful
  input  logic [LANES-1:0]       traj_ready,     // registered at the top
  output logic [LANES-1:0]       traj_valid,
  output logic [LANES-1:0][63:0] traj_data
);

  localparam int COUNT_BITS = $clog2(SEGMENT_WORDS + 1);

  // TRANSFER
  logic [LANES-1:0][7:0]            transfer_q;
  logic [LANES-1:0][7:0]            free_q;
  logic [LANES-1:0]                 busy_q;          // a segment is sent and not yet freed
  logic [LANES-1:0][COUNT_BITS-1:0] words_left_q;
  logic [LANES-1:0]                 ready_low_q;     // traj_ready seen low since the send began
  logic [LANES-1:0]                 write_here;
  logic [LANES-1:0]                 start;
  logic [LANES-1:0]                 send;
  logic [LANES-1:0]                 release_segment;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      write_here[k] = queue_write & (queue_lane == 3'(k));
      start[k] = lane_live[k] & lane_enable[k] & ~busy_q[k] & traj_ready[k] & (commit_pointer[k] != transfer_q[k]);
      send[k] = lane_live[k] & lane_enable[k] & busy_q[k] & (words_left_q[k] != '0) & ~write_here[k];
      release_segment[k] = lane_live[k] & busy_q[k] & (words_left_q[k] == '0) & ready_low_q[k] & traj_ready[k];
    end
  end

  // A lane that is off sends nothing, and its unfreed segments are sent
  // again whole after the next enable.
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!core_reset_n) begin
        transfer_q[k] <= '0;
        free_q[k] <= '0;
        busy_q[k] <= 1'b0;
        words_left_q[k] <= '0;
        ready_low_q[k] <= 1'b0;
      end else if (!lane_live[k]) begin
        transfer_q[k] <= free_q[k];
        busy_q[k] <= 1'b0;
        words_left_q[k] <= '0;
        ready_low_q[k] <= 1'b0;
      end else begin
        if (start[k]) begin
          busy_q[k] <= 1'b1;
          words_left_q[k] <= COUNT_BITS'(SEGMENT_WORDS);
          ready_low_q[k] <= 1'b0;
        end else if (release_segment[k]) begin
          busy_q[k] <= 1'b0;
          free_q[k] <= free_q[k] + 8'(SEGMENT_WORDS);
        end else if (busy_q[k] && !traj_ready[k]) begin
          ready_low_q[k] <= 1'b1;
        end
        if (send[k]) begin
          transfer_q[k] <= transfer_q[k] + 8'd1;
          words_left_q[k] <= words_left_q[k] - 1'b1;
        end
      end
    end
  end

  assign free_pointer = free_q;

  // SRAM CONTROL
  // A parser write takes the cycle, and the transfer read follows a cycle later.
  logic [LANES-1:0]       chip_enable_q;
  logic [LANES-1:0]       write_enable_q;
  logic [LANES-1:0][7:0]  address_q;
  logic [63:0]            write_data_q;
  logic [LANES-1:0]       read_q;
  logic [LANES-1:0]       traj_valid_q;
  logic                   gate_enable_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      chip_enable_q <= '0;
      write_enable_q <= '0;
      read_q <= '0;
      traj_valid_q <= '0;
      gate_enable_q <= 1'b0;
    end else begin
      chip_enable_q <= write_here | send;
      write_enable_q <= write_here;
      read_q <= send;
      traj_valid_q <= read_q;
      gate_enable_q <= queue_write | (|send);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < LANES; k++) begin
      address_q[k] <= write_here[k] ? queue_address : transfer_q[k];
    end
    if (queue_write) begin
      write_data_q <= queue_data;
    end
  end

  assign traj_valid = traj_valid_q;

  // MEMORIES
  logic queue_clk;

  clock_gate gate (
    .clk         (core_clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  for (genvar k = 0; k < LANES; k++) begin : memories
    sram_256x64 memory (
      .clk          (queue_clk),
      .chip_enable  (chip_enable_q[k]),
      .write_enable (write_enable_q[k]),
      .address      (address_q[k]),
      .write_data   (write_data_q),
      .read_data    (traj_data[k])
    );
  end

endmodule
