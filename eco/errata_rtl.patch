diff -ruN a/rtl/fofb_ahb_slave.sv b/rtl/fofb_ahb_slave.sv
--- a/rtl/fofb_ahb_slave.sv	2026-12-25 22:58:10.132280091 +0000
+++ b/rtl/fofb_ahb_slave.sv	2026-12-25 22:58:20.400622241 +0000
@@ -42,25 +42,18 @@
 
   state_t state;
 
-  logic fabric_rst_n;
   logic ack_synced;
   logic core_released;
   logic core_in_reset;
 
-  // Synchronize fabric reset and acknowledge
-  // A transfer whose address phase ends in the first two hclk cycles after
-  // hresetn rises is not seen, because the slave is still held by the
-  // synchronizer. The master must leave the slave idle for those cycles.
-  fofb_reset_sync u_fabric_reset_sync (
-    .clk       (hclk),
-    .rst_n_in  (hresetn),
-    .test_mode (test_mode),
-    .rst_n_out (fabric_rst_n)
-  );
-
+  // Synchronize the acknowledge
+  // The slave takes hresetn as it comes, since AHB-Lite releases it on an
+  // hclk edge and lets a master start a transfer in the next cycle. A
+  // synchronizer here would hold the slave for two more cycles and lose that
+  // transfer.
   fofb_sync u_ack_sync (
     .clk   (hclk),
-    .rst_n (fabric_rst_n),
+    .rst_n (hresetn),
     .d     (ack),
     .q     (ack_synced)
   );
@@ -69,8 +62,8 @@
   // rst_n sets the first pair of stages asynchronously. The second pair is
   // cleared only by the fabric reset, so both edges of the status arrive on
   // hclk. After a fabric reset the status reads clear for the two cycles in
-  // which it refills. No request can be raised in that time, because the
-  // first transfer reaches LAUNCH only after the status is valid.
+  // which it refills. No request can be raised in that time, because a
+  // transfer taken at the first edge leaves LAUNCH no sooner than the third.
   fofb_reset_sync u_core_reset_set (
     .clk       (hclk),
     .rst_n_in  (rst_n),
@@ -80,7 +73,7 @@
 
   fofb_sync u_core_reset_status (
     .clk   (hclk),
-    .rst_n (fabric_rst_n),
+    .rst_n (hresetn),
     .d     (~core_released),
     .q     (core_in_reset)
   );
@@ -102,8 +95,8 @@
   assign legal = ~core_in_reset & mapped & (hsize == 3'b010) & (haddr[1:0] == 2'b00);
 
   // Run the data phase
-  always_ff @(posedge hclk or negedge fabric_rst_n) begin
-    if (!fabric_rst_n) begin
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
       state     <= IDLE;
       hreadyout <= 1'b1;
       hresp     <= 1'b0;
@@ -189,8 +182,8 @@
   end
 
   // Return read data
-  always_ff @(posedge hclk or negedge fabric_rst_n) begin
-    if (!fabric_rst_n) begin
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
       hrdata <= 32'd0;
     end else if (state == WAIT && !core_in_reset && ack_synced && !held_write) begin
       hrdata <= held_rdata;
diff -ruN a/rtl/fofb_engine.sv b/rtl/fofb_engine.sv
--- a/rtl/fofb_engine.sv	2026-12-25 22:58:10.132704986 +0000
+++ b/rtl/fofb_engine.sv	2026-12-25 22:58:27.280709292 +0000
@@ -85,6 +85,7 @@
 
   // Sample control
   logic        sample_start;
+  logic        sample_stop;
   logic        flush;
   logic        taking_input;
   logic        input_complete;
@@ -285,6 +286,7 @@
     .x_word_index     (x_word_index),
     .y_stored         (y_stored),
     .sample_start     (sample_start),
+    .sample_stop      (sample_stop),
     .flush            (flush),
     .row_read         (row_read),
     .row_second       (row_second),
@@ -330,6 +332,7 @@
 `endif
     .bpm_data       (bpm_data),
     .sample_start   (sample_start),
+    .sample_stop    (sample_stop),
     .taking_input   (taking_input),
     .input_complete (input_complete),
     .word_bad       (word_bad),
diff -ruN a/rtl/fofb_orbit_input.sv b/rtl/fofb_orbit_input.sv
--- a/rtl/fofb_orbit_input.sv	2026-12-25 22:58:10.133006170 +0000
+++ b/rtl/fofb_orbit_input.sv	2026-12-25 22:58:27.280186774 +0000
@@ -13,6 +13,7 @@
 `endif
   input  logic [31:0]        bpm_data,
   input  logic               sample_start,
+  input  logic               sample_stop,
   output logic               taking_input,
   output logic               input_complete,
   output logic               word_bad,
@@ -159,14 +160,19 @@
       expected_plane <= 1'b0;
       expected_index <= '0;
       target_address <= 9'd288;
-    end else if (word_good) begin
-      target_address <= target_address + 9'd1;
-      if (expected_index == 7'd71) begin
-        expected_index <= '0;
-        expected_plane <= 1'b1;
-        taking_input   <= ~expected_plane;
-      end else begin
-        expected_index <= expected_index + 7'd1;
+    end else begin
+      if (word_good) begin
+        target_address <= target_address + 9'd1;
+        if (expected_index == 7'd71) begin
+          expected_index <= '0;
+          expected_plane <= 1'b1;
+          taking_input   <= ~expected_plane;
+        end else begin
+          expected_index <= expected_index + 7'd1;
+        end
+      end
+      if (sample_stop) begin
+        taking_input <= 1'b0;
       end
     end
   end
diff -ruN a/rtl/fofb_sequencer.sv b/rtl/fofb_sequencer.sv
--- a/rtl/fofb_sequencer.sv	2026-12-25 22:58:10.133179695 +0000
+++ b/rtl/fofb_sequencer.sv	2026-12-25 22:58:27.279819026 +0000
@@ -27,6 +27,7 @@
   input  logic [6:0]  x_word_index,
   input  logic        y_stored,
   output logic        sample_start,
+  output logic        sample_stop,
   output logic        flush,
   output logic        row_read,
   output logic        row_second,
@@ -116,9 +117,13 @@
   assign tick_enabled = sample_tick & ctrl_enable;
   assign init_start   = idle & init_pending;
   assign sample_start = tick_enabled & (taking_input | (idle & ~init_pending));
-  assign abandon      = tick_enabled & taking_input;
+  assign abandon      = sample_tick & taking_input;
   assign overrun      = tick_enabled & ~sample_start;
 
+  // End a sample that is still taking input at a tick with ENABLE clear
+  // Its words would otherwise be completed by those of a later period.
+  assign sample_stop  = abandon & ~ctrl_enable;
+
   // Hold initialization requests
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -169,7 +174,7 @@
       input_done  <= 1'b0;
       flush       <= 1'b0;
     end else begin
-      flush <= sample_start;
+      flush <= sample_start | sample_stop;
       if (sample_start) begin
         sample_busy <= 1'b1;
         input_done  <= 1'b0;
@@ -179,6 +184,10 @@
       end else if (input_complete) begin
         input_done  <= 1'b1;
       end
+      if (sample_stop) begin
+        sample_busy <= 1'b0;
+        input_done  <= 1'b0;
+      end
     end
   end
 
