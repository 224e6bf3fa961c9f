// Four-state check that no output of the convolver is unknown once every reset has acted.
`timescale 1ns/1ps
module xcheck_tb;
  import convolver_pkg::*;

  logic core_clk = 1'b0;
  logic in_clk = 1'b0;
  logic [LANES-1:0] lane_clk = '0;
  logic core_rst_n = 1'b0;
  logic in_rst_n = 1'b0;
  logic [LANES-1:0] lane_rst_n = '0;
  logic [95:0] probe_data = '0;
  logic [1:0] probe_type = '0;
  logic probe_valid = 1'b0;
  logic frame_strobe = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  logic status_ready;
  logic [LANES-1:0] status_lane_enabled;
  logic status_strobe_error;
  logic status_sample_error;
  logic status_packet_error;
  logic status_segment_dropped;
  logic status_ingest_overflow;
  logic [LANES-1:0] status_underrun;
  logic [LANES-1:0] status_lane_overflow;
  logic [31:0] lane_data [LANES];
  logic [LANES-1:0] lane_valid;
  logic [SCAN_CHAINS-1:0] scan_out;

  // CLOCKS
  always #0.452 core_clk = ~core_clk;
  always #1.6275 in_clk = ~in_clk;
  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : lane_clocks
    initial begin
      #(0.5 * lane_index);
      forever #4.069 lane_clk[lane_index] = ~lane_clk[lane_index];
    end
  end

  convolver dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .in_clk (in_clk), .in_rst_n (in_rst_n),
    .probe_data (probe_data), .probe_type (probe_type), .probe_valid (probe_valid),
    .frame_strobe (frame_strobe),
    .status_ready (status_ready), .status_lane_enabled (status_lane_enabled),
    .status_strobe_error (status_strobe_error), .status_sample_error (status_sample_error),
    .status_packet_error (status_packet_error), .status_segment_dropped (status_segment_dropped),
    .status_ingest_overflow (status_ingest_overflow), .status_underrun (status_underrun),
    .status_lane_overflow (status_lane_overflow),
    .lane_clk0 (lane_clk[0]), .lane_clk1 (lane_clk[1]), .lane_clk2 (lane_clk[2]), .lane_clk3 (lane_clk[3]),
    .lane_clk4 (lane_clk[4]), .lane_clk5 (lane_clk[5]), .lane_clk6 (lane_clk[6]), .lane_clk7 (lane_clk[7]),
    .lane_rst_n0 (lane_rst_n[0]), .lane_rst_n1 (lane_rst_n[1]), .lane_rst_n2 (lane_rst_n[2]), .lane_rst_n3 (lane_rst_n[3]),
    .lane_rst_n4 (lane_rst_n[4]), .lane_rst_n5 (lane_rst_n[5]), .lane_rst_n6 (lane_rst_n[6]), .lane_rst_n7 (lane_rst_n[7]),
    .lane_data0 (lane_data[0]), .lane_data1 (lane_data[1]), .lane_data2 (lane_data[2]), .lane_data3 (lane_data[3]),
    .lane_data4 (lane_data[4]), .lane_data5 (lane_data[5]), .lane_data6 (lane_data[6]), .lane_data7 (lane_data[7]),
    .lane_valid0 (lane_valid[0]), .lane_valid1 (lane_valid[1]), .lane_valid2 (lane_valid[2]), .lane_valid3 (lane_valid[3]),
    .lane_valid4 (lane_valid[4]), .lane_valid5 (lane_valid[5]), .lane_valid6 (lane_valid[6]), .lane_valid7 (lane_valid[7]),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );

  // CHECK
  // Resets are held for 200 ns, which covers a few cycles of the slowest
  // clock, and the outputs are then sampled for 400 ns on every core edge.
  int unknown_count = 0;
  bit checking = 1'b0;

  task automatic check_outputs();
    logic [255:0] word;
    word = {status_ready, status_lane_enabled, status_strobe_error, status_sample_error,
            status_packet_error, status_segment_dropped, status_ingest_overflow,
            status_underrun, status_lane_overflow, lane_valid, scan_out};
    if ($isunknown(word)) begin
      unknown_count++;
      if (unknown_count <= 5) $display("unknown control output at %t: %b", $realtime, word);
    end
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      if ($isunknown(lane_data[lane_index])) begin
        unknown_count++;
        if (unknown_count <= 5) $display("unknown lane_data%0d at %t", lane_index, $realtime);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) check_outputs();
  end

  initial begin
    #200;
    core_rst_n = 1'b1;
    in_rst_n = 1'b1;
    lane_rst_n = '1;
    #100;
    checking = 1'b1;
    #400;
    if (unknown_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples", unknown_count);
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
