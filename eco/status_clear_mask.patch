--- a/rtl/convolver.sv
+++ b/rtl/convolver.sv
@@ -153,6 +153,7 @@
   logic                                packet_error;
   logic                                segment_dropped;
   logic                                clear_status;
+  logic [4+2*LANES:0]                  clear_mask;
 
   top_parser parser (
     .core_clk        (core_clk),
@@ -175,7 +176,8 @@
     .sample_error    (sample_error),
     .packet_error    (packet_error),
     .segment_dropped (segment_dropped),
-    .clear_status    (clear_status)
+    .clear_status    (clear_status),
+    .clear_mask      (clear_mask)
   );
 
   // SEQUENCER
@@ -291,6 +293,7 @@
     .core_reset_n           (core_reset_n),
     .in_copy_reset_n        (in_copy_reset_n),
     .clear                  (clear_status),
+    .clear_mask             (clear_mask),
     .strobe_error           (strobe_error),
     .sample_error           (sample_error),
     .packet_error           (packet_error),
--- a/rtl/top_parser.sv
+++ b/rtl/top_parser.sv
@@ -32,7 +32,8 @@
   output logic                                sample_error,
   output logic                                packet_error,
   output logic                                segment_dropped,
-  output logic                                clear_status
+  output logic                                clear_status,
+  output logic [4+2*LANES:0]                  clear_mask     // sticky bits that a clear names
 );
 
   localparam int ROOM_LIMIT = 256 - SEGMENT_WORDS;
@@ -111,6 +112,9 @@
   assign known_opcode = (opcode >= 4'd1) & (opcode <= 4'd4);
   assign clear_status = header & (opcode == 4'd4);
 
+  // A zero mask clears every sticky bit, as before the mask was defined.
+  assign clear_mask = (head_data[4+2*LANES:0] == '0) ? '1 : head_data[4+2*LANES:0];
+
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
       delays_q <= '0;
--- a/rtl/top_status.sv
+++ b/rtl/top_status.sv
@@ -8,6 +8,7 @@
 
   // EVENTS
   input  logic             clear,
+  input  logic [4+2*LANES:0] clear_mask,   // strobe, sample, packet, segment, ingest, underrun, overflow
   input  logic             strobe_error,
   input  logic             sample_error,
   input  logic             packet_error,
@@ -36,6 +37,22 @@
   logic [LANES-1:0] underrun_q;
   logic [LANES-1:0] lane_overflow_q;
 
+  logic             clear_strobe_error;
+  logic             clear_sample_error;
+  logic             clear_packet_error;
+  logic             clear_segment_dropped;
+  logic             clear_ingest_overflow;
+  logic [LANES-1:0] clear_underrun;
+  logic [LANES-1:0] clear_lane_overflow;
+
+  assign clear_strobe_error = clear & clear_mask[0];
+  assign clear_sample_error = clear & clear_mask[1];
+  assign clear_packet_error = clear & clear_mask[2];
+  assign clear_segment_dropped = clear & clear_mask[3];
+  assign clear_ingest_overflow = clear & clear_mask[4];
+  assign clear_underrun = {LANES{clear}} & clear_mask[4+LANES:5];
+  assign clear_lane_overflow = {LANES{clear}} & clear_mask[4+2*LANES:5+LANES];
+
   // An event in the cycle of a clear is kept.
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
@@ -49,13 +66,13 @@
       lane_overflow_q <= '0;
     end else begin
       ready_q <= in_copy_reset_n;
-      strobe_error_q <= (strobe_error_q & ~clear) | strobe_error;
-      sample_error_q <= (sample_error_q & ~clear) | sample_error;
-      packet_error_q <= (packet_error_q & ~clear) | packet_error;
-      segment_dropped_q <= (segment_dropped_q & ~clear) | segment_dropped;
-      ingest_overflow_q <= (ingest_overflow_q & ~clear) | ingest_overflow;
-      underrun_q <= (underrun_q & ~{LANES{clear}}) | underrun;
-      lane_overflow_q <= (lane_overflow_q & ~{LANES{clear}}) | lane_overflow;
+      strobe_error_q <= (strobe_error_q & ~clear_strobe_error) | strobe_error;
+      sample_error_q <= (sample_error_q & ~clear_sample_error) | sample_error;
+      packet_error_q <= (packet_error_q & ~clear_packet_error) | packet_error;
+      segment_dropped_q <= (segment_dropped_q & ~clear_segment_dropped) | segment_dropped;
+      ingest_overflow_q <= (ingest_overflow_q & ~clear_ingest_overflow) | ingest_overflow;
+      underrun_q <= (underrun_q & ~clear_underrun) | underrun;
+      lane_overflow_q <= (lane_overflow_q & ~clear_lane_overflow) | lane_overflow;
     end
   end
 
