Output FIFO of the lane: order the resets of its two sides by a handshake (release 1.1).

diff -ruN a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv	2026-12-20 18:59:30.871777020 +0000
+++ b/rtl/lane.sv	2026-12-20 19:00:19.084432347 +0000
@@ -40,10 +40,10 @@
 
   // BOUNDARY REGISTERS
   // Inputs go straight into these registers. Their users are held in reset
-  // by reset_n, so the registers themselves need none.
+  // by reset_n, so the registers themselves need none. The output side also
+  // takes core_rst_n itself, which clears its write_ready at once.
   logic                   reset_n;
   logic                   check_reset_n;           // for assertions: pin and register both released
-  logic                   reset_for_lane_n;  // copy that only crosses to LANE_CLK
   logic [SPINE_BITS-1:0]  spine_sample;
   logic                   spine_sample_valid;
   logic                   spine_sample_first;
@@ -52,7 +52,6 @@
 
   always_ff @(posedge core_clk) begin
     reset_n <= core_rst_n;
-    reset_for_lane_n <= core_rst_n;
     spine_sample <= spine_data;
     spine_sample_valid <= spine_valid;
     spine_sample_first <= spine_first;
@@ -177,7 +176,7 @@
   lane_output output_side (
     .core_clk         (core_clk),
     .reset_n          (reset_n),
-    .reset_for_lane_n (reset_for_lane_n),
+    .core_rst_n       (core_rst_n),
     .total_valid      (sum_valid[CLUSTERS-1]),
     .total_i          (sum_i[CLUSTERS-1][LANE_SUM_BITS-1:OUTPUT_SHIFT]),
     .total_q          (sum_q[CLUSTERS-1][LANE_SUM_BITS-1:OUTPUT_SHIFT]),
diff -ruN a/rtl/lane_output.sv b/rtl/lane_output.sv
--- a/rtl/lane_output.sv	2026-12-20 18:59:30.871909903 +0000
+++ b/rtl/lane_output.sv	2026-12-20 19:20:22.011407606 +0000
@@ -5,7 +5,7 @@
   // CORE SIDE
   input  logic                             core_clk,
   input  logic                             reset_n,       // registered core reset
-  input  logic                             reset_for_lane_n,
+  input  logic                             core_rst_n,    // pin: the partition reset, low while the lane is off
   input  logic                             total_valid,
   input  logic signed [LANE_SUM_BITS-OUTPUT_SHIFT-1:0]  total_i,   // lane sum without its fraction bits
   input  logic signed [LANE_SUM_BITS-OUTPUT_SHIFT-1:0]  total_q,
@@ -54,38 +54,81 @@
   end
 
   // RESETS
-  // Each reset reaches both sides of the FIFO, so that either one alone
-  // empties it even while the other clock is stopped.
+  // Each reset reaches both sides of the FIFO. The write side's resets reach
+  // the read side through write_ready, which orders the two sides. With
+  // lane_clk stopped the read side stays held until it runs again. core_clk
+  // stops only at the lane's gate, with core_rst_n low, so a lane_rst_n never
+  // meets a stopped write side on an enabled lane.
   logic lane_reset_at_core_n;
   logic lane_reset_at_lane_n;
   logic lane_reset_any_n;
   logic core_reset_at_lane_n;
   logic core_reset_any_n;
+  logic read_held_n;
   logic write_reset_n;
   logic read_reset_n;
 
   reset_sync lane_reset_core_sync (
-    .clk         (core_clk),
-    .reset_n_in  (lane_rst_n),
-    .reset_n_out (lane_reset_at_core_n),
-    .reset_n_any ()
+    .clk           (core_clk),
+    .reset_n_in    (lane_rst_n),
+    .reset_n_out   (lane_reset_at_core_n),
+    .reset_n_any   (),
+    .reset_n_first ()
   );
 
   reset_sync lane_reset_lane_sync (
-    .clk         (lane_clk),
-    .reset_n_in  (lane_rst_n),
-    .reset_n_out (lane_reset_at_lane_n),
-    .reset_n_any (lane_reset_any_n)
+    .clk           (lane_clk),
+    .reset_n_in    (lane_rst_n),
+    .reset_n_out   (lane_reset_at_lane_n),
+    .reset_n_any   (lane_reset_any_n),
+    .reset_n_first ()
+  );
+
+  // WRITE SIDE READY
+  // The read side is held in reset while write_ready is low. After any reset
+  // of the write side, write_ready stays low until samples taken since that
+  // reset show the read side held. It then rises, and the write side trusts
+  // its copy of the read pointer once samples show the read side taking the
+  // rise. Samples from before the reset are replaced by "not held" while it
+  // lasts, so neither step can rest on an old sample. The pin clears
+  // write_ready at once, so that it is defined while the lane's gate has been
+  // closed since power-up, and the read side is held for as long as the lane
+  // is off.
+  logic       write_ready;
+  logic       write_ready_next;
+  logic [2:0] read_held_n_at_write;          // synchronizer, [2] is its output
+  logic       read_reset_taken;
+
+  assign write_reset_n = reset_n && lane_reset_at_core_n;
+  assign write_ready_next = write_reset_n && (write_ready || !read_held_n_at_write[2]);
+  assign read_reset_taken = write_ready && read_held_n_at_write[2];
+
+  // The cell has QN only, so it stores the inverse and is set by the pin.
+  DFFASRHQNx1_ASAP7_75t_R write_ready_flop (
+    .CLK    (core_clk),
+    .D      (~write_ready_next),
+    .RESETN (1'b1),
+    .SETN   (core_rst_n),
+    .QN     (write_ready)
   );
 
+  always_ff @(posedge core_clk) begin
+    read_held_n_at_write[0] <= read_held_n;
+    if (!write_reset_n) begin
+      read_held_n_at_write[2:1] <= 2'b11;
+    end else begin
+      read_held_n_at_write[2:1] <= read_held_n_at_write[1:0];
+    end
+  end
+
   reset_sync core_reset_lane_sync (
-    .clk         (lane_clk),
-    .reset_n_in  (reset_for_lane_n),
-    .reset_n_out (core_reset_at_lane_n),
-    .reset_n_any (core_reset_any_n)
+    .clk           (lane_clk),
+    .reset_n_in    (write_ready),
+    .reset_n_out   (core_reset_at_lane_n),
+    .reset_n_any   (core_reset_any_n),
+    .reset_n_first (read_held_n)
   );
 
-  assign write_reset_n = reset_n && lane_reset_at_core_n;
   assign read_reset_n = lane_reset_at_lane_n && core_reset_at_lane_n;
 
   // FIFO
@@ -95,21 +138,22 @@
   logic [2*OUTPUT_BITS-1:0]  fifo_data;
   logic                      read_pop;
 
-  async_fifo #(
+  lane_output_fifo #(
     .WIDTH      (2 * OUTPUT_BITS),
     .DEPTH_LOG2 (DEPTH_LOG2)
   ) fifo (
-    .write_clk    (core_clk),
-    .write_rst_n  (write_reset_n),
-    .write_enable (write_valid),
-    .write_data   (write_data),
-    .full         (fifo_full),
-    .read_clk     (lane_clk),
-    .read_rst_n   (read_reset_n),
-    .read_enable  (read_pop),
-    .read_data    (fifo_data),
-    .empty        (fifo_empty),
-    .level        (fifo_level)
+    .write_clk        (core_clk),
+    .write_rst_n      (write_reset_n),
+    .read_reset_taken (read_reset_taken),
+    .write_enable     (write_valid),
+    .write_data       (write_data),
+    .full             (fifo_full),
+    .read_clk         (lane_clk),
+    .read_rst_n       (read_reset_n),
+    .read_enable      (read_pop),
+    .read_data        (fifo_data),
+    .empty            (fifo_empty),
+    .level            (fifo_level)
   );
 
   // An output that meets a full FIFO is dropped. One produced while the
@@ -123,9 +167,8 @@
   end
 
   // ENABLE COPIES
-  // The port copy falls with the enable itself. After a core reset it is the
-  // only sign of the reset on this side, because the partition clock stops at
-  // once and reset_for_lane_n keeps its old value until the lane is enabled.
+  // The port copy falls with the enable itself, before write_ready's reset has
+  // passed its synchronizer.
   logic enable_at_lane;
   logic enable_at_port;
 
@@ -136,10 +179,11 @@
   );
 
   reset_sync #(.PIPE(0)) enable_port_sync (
-    .clk         (lane_clk),
-    .reset_n_in  (enable),
-    .reset_n_out (enable_at_port),
-    .reset_n_any ()
+    .clk           (lane_clk),
+    .reset_n_in    (enable),
+    .reset_n_out   (enable_at_port),
+    .reset_n_any   (),
+    .reset_n_first ()
   );
 
   // DELIVERY
diff -ruN a/rtl/lane_output_fifo.sv b/rtl/lane_output_fifo.sv
--- a/rtl/lane_output_fifo.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/lane_output_fifo.sv	2026-12-20 19:00:04.394576846 +0000
@@ -0,0 +1,118 @@
+// Dual-clock FIFO with Gray-coded pointers and flop storage, for a lane's output.
+// As async_fifo, except that the write side learns from its owner, not from
+// its copy of the read pointer, when the read side has been through a reset
+// since its own.
+module lane_output_fifo #(
+  parameter int WIDTH = 32,
+  parameter int DEPTH_LOG2 = 3,
+  parameter int SYNC_STAGES = 3
+) (
+  // WRITE SIDE
+  input  logic                  write_clk,
+  input  logic                  write_rst_n,     // synchronous to write_clk
+  input  logic                  read_reset_taken, // the read side has been reset since write_rst_n was last low
+  input  logic                  write_enable,
+  input  logic [WIDTH-1:0]      write_data,
+  output logic                  full,
+
+  // READ SIDE
+  input  logic                  read_clk,
+  input  logic                  read_rst_n,      // synchronous to read_clk
+  input  logic                  read_enable,
+  output logic [WIDTH-1:0]      read_data,
+  output logic                  empty,
+  output logic [DEPTH_LOG2:0]   level
+);
+
+  localparam int DEPTH = 1 << DEPTH_LOG2;
+
+  logic [WIDTH-1:0]    storage [DEPTH];
+  logic [DEPTH_LOG2:0] write_pointer;
+  logic [DEPTH_LOG2:0] write_gray;
+  logic [DEPTH_LOG2:0] read_pointer;
+  logic [DEPTH_LOG2:0] read_gray;
+  logic [DEPTH_LOG2:0] read_gray_at_write;
+  logic [DEPTH_LOG2:0] write_gray_at_read;
+  logic [DEPTH_LOG2:0] write_pointer_at_read;
+  logic [DEPTH_LOG2:0] write_pointer_next;
+  logic [DEPTH_LOG2:0] read_pointer_next;
+
+  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] binary);
+    return binary ^ (binary >> 1);
+  endfunction
+
+  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
+    logic [DEPTH_LOG2:0] binary;
+    binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
+    for (int bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index--) begin
+      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
+    end
+    return binary;
+  endfunction
+
+  // WRITE SIDE
+  sync_2ff #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(SYNC_STAGES)) read_gray_sync (
+    .clk      (write_clk),
+    .data_in  (read_gray),
+    .data_out (read_gray_at_write)
+  );
+
+  // After its reset the write side takes the read pointer as 0 until the
+  // owner's handshake says that the read side has been reset since, and that
+  // the read pointer of 0 has reached this copy. A copy from before that may
+  // belong to a read side that is still popping.
+  logic                read_reset_seen;
+  logic [DEPTH_LOG2:0] read_gray_for_full;
+
+  always_ff @(posedge write_clk) begin
+    if (!write_rst_n) begin
+      read_reset_seen <= 1'b0;
+    end else if (read_reset_taken) begin
+      read_reset_seen <= 1'b1;
+    end
+  end
+
+  assign read_gray_for_full = read_reset_seen ? read_gray_at_write : '0;
+  assign full = (write_gray == {~read_gray_for_full[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_for_full[DEPTH_LOG2-2:0]});
+  assign write_pointer_next = write_pointer + 1'b1;
+
+  always_ff @(posedge write_clk) begin
+    if (!write_rst_n) begin
+      write_pointer <= '0;
+      write_gray <= '0;
+    end else if (write_enable && !full) begin
+      write_pointer <= write_pointer_next;
+      write_gray <= to_gray(write_pointer_next);
+    end
+  end
+
+  always_ff @(posedge write_clk) begin
+    if (write_enable && !full) begin
+      storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
+    end
+  end
+
+  // READ SIDE
+  sync_2ff #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(SYNC_STAGES)) write_gray_sync (
+    .clk      (read_clk),
+    .data_in  (write_gray),
+    .data_out (write_gray_at_read)
+  );
+
+  assign write_pointer_at_read = from_gray(write_gray_at_read);
+  assign level = write_pointer_at_read - read_pointer;
+  assign empty = (write_gray_at_read == read_gray);
+  assign read_data = storage[read_pointer[DEPTH_LOG2-1:0]];
+  assign read_pointer_next = read_pointer + 1'b1;
+
+  always_ff @(posedge read_clk) begin
+    if (!read_rst_n) begin
+      read_pointer <= '0;
+      read_gray <= '0;
+    end else if (read_enable && !empty) begin
+      read_pointer <= read_pointer_next;
+      read_gray <= to_gray(read_pointer_next);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv	2026-12-20 18:59:30.871996182 +0000
+++ b/rtl/reset_sync.sv	2026-12-20 19:20:22.011734534 +0000
@@ -5,7 +5,8 @@
   input  logic clk,
   input  logic reset_n_in,
   output logic reset_n_out,
-  output logic reset_n_any                    // low while any stage holds the reset
+  output logic reset_n_any,                   // low while any stage holds the reset
+  output logic reset_n_first                  // the first plain flop, or the synchronizer without one
 );
 
   logic first_qn;
@@ -44,6 +45,11 @@
 
   assign reset_n_out = stage_n[PIPE];
 
+  // A sample of the synchronizer on this clock. Once it reads low, the logic
+  // behind reset_n_out is reset on every edge until the input has been
+  // released, so a handshake can tell a reset that holds from one that is ending.
+  assign reset_n_first = stage_n[PIPE > 0 ? 1 : 0];
+
   // This one falls with the assertion itself, so that it can close a port
   // before the logic behind it sees the reset. It rises with reset_n_out and
   // without a glitch, since each stage rises an edge after the one before.
