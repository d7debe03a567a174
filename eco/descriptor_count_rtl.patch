diff -ruN a/rtl/chip/brx_chip.sv b/rtl/chip/brx_chip.sv
--- a/rtl/chip/brx_chip.sv
+++ b/rtl/chip/brx_chip.sv
@@ -176,6 +176,7 @@
   logic        crc_event;
   logic        malformed_event;
   logic        frame_event;
+  logic        dsc_lost_event;
 
   brx_smp_cdc u_smp_cdc (
     .smp_clk         (smp_clk_int),
@@ -201,7 +202,8 @@
     .dsc_pop         (fifo_dsc_pop),
     .crc_event       (crc_event),
     .malformed_event (malformed_event),
-    .frame_event     (frame_event)
+    .frame_event     (frame_event),
+    .dsc_lost_event  (dsc_lost_event)
   );
 
   // SAMPLE DISTRIBUTION
@@ -244,6 +246,7 @@
 
   // DESCRIPTOR QUEUE
   logic        overflow_event;
+  logic        queue_drop_event;
   logic [7:0]  queue_nonempty;
   logic        queue_rd_req;
   logic [2:0]  queue_rd_chan;
@@ -276,6 +279,10 @@
     .bist_wdata  (mem_bist_wdata[1:0])
   );
 
+  // A descriptor lost at the crossing FIFO counts as a queue overflow. Both
+  // in one cycle count once.
+  assign queue_drop_event = overflow_event || dsc_lost_event;
+
   assign mem_bist_rdata[0] = queue_rd_data[31:0];
   assign mem_bist_rdata[1] = queue_rd_data[63:32];
 
@@ -455,7 +462,7 @@
     .timestamp       (timestamp),
     .crc_event       (crc_event),
     .malformed_event (malformed_event),
-    .overflow_event  (overflow_event),
+    .overflow_event  (queue_drop_event),
     .late_event      (late_event),
     .frame_event     (frame_event),
     .burst_event     (burst_event),
diff -ruN a/rtl/chip/brx_smp_cdc.sv b/rtl/chip/brx_smp_cdc.sv
--- a/rtl/chip/brx_smp_cdc.sv
+++ b/rtl/chip/brx_smp_cdc.sv
@@ -26,13 +26,14 @@
   input  logic        dsc_pop,
   output logic        crc_event,
   output logic        malformed_event,
-  output logic        frame_event
+  output logic        frame_event,
+  output logic        dsc_lost_event
 );
 
   // The sample FIFO drops a sample only when full, which the core's steady
   // draining at one word a cycle never lets happen.
   logic sample_full;
-  logic unused_dsc_full;
+  logic dsc_full;
 
   // SAMPLE FIFO
   // A word written in one sample clock is read by the core within four core
@@ -104,7 +105,7 @@
     .wr_peer_alive (core_alive),
     .wr_push       (dsc_push),
     .wr_data       (dsc_word),
-    .wr_full       (unused_dsc_full),
+    .wr_full       (dsc_full),
     .rd_clk        (core_clk),
     .rd_rst_n      (core_rst_n),
     .rd_peer_alive (smp_alive),
@@ -117,11 +118,15 @@
   // One toggle per event kind. A toggle can change every sample clock, and
   // each of its levels lasts longer than a core clock, so no change is missed.
   // The toggles follow the FIFO pointers' reset rules: cleared while the core
-  // is in reset, and read one register after their synchronizer.
-  logic [2:0] event_toggle;
-  logic [2:0] event_sync;
-  logic [2:0] event_seen;
-  logic [2:0] event_prev;
+  // is in reset, and read one register after their synchronizer. The fourth
+  // marks a descriptor that found the descriptor FIFO full.
+  logic       dsc_lost;
+  logic [3:0] event_toggle;
+  logic [3:0] event_sync;
+  logic [3:0] event_seen;
+  logic [3:0] event_prev;
+
+  assign dsc_lost = dsc_push && dsc_full;
 
   always_ff @(posedge smp_clk or negedge smp_rst_n) begin
     if (!smp_rst_n) begin
@@ -129,11 +134,11 @@
     end else if (!core_alive) begin
       event_toggle <= '0;
     end else begin
-      event_toggle <= event_toggle ^ {frame_error, malformed, crc_error};
+      event_toggle <= event_toggle ^ {dsc_lost, frame_error, malformed, crc_error};
     end
   end
 
-  for (genvar k = 0; k < 3; k++) begin : g_event_sync
+  for (genvar k = 0; k < 4; k++) begin : g_event_sync
     brx_sync u_sync (
       .clk   (core_clk),
       .rst_n (core_rst_n),
@@ -156,4 +161,8 @@
   assign malformed_event = smp_alive && (event_seen[1] != event_prev[1]);
   assign frame_event     = smp_alive && (event_seen[2] != event_prev[2]);
 
+  // The lost-descriptor flops are not on the scan chains, so their event is
+  // held off in test mode and capture sees the counter as before.
+  assign dsc_lost_event  = smp_alive && !test_mode && (event_seen[3] != event_prev[3]);
+
 endmodule
