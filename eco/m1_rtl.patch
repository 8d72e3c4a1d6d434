diff -ruN a/rtl/fofb_access_port.sv b/rtl/fofb_access_port.sv
--- a/rtl/fofb_access_port.sv
+++ b/rtl/fofb_access_port.sv
@@ -56,7 +56,7 @@
   localparam logic [3:0] INDEX_DISCARDED_WORDS = 4'h8;
   localparam logic [3:0] INDEX_SAMPLE_CYCLES   = 4'h9;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4642_4531;
+  localparam logic [31:0] BLOCK_ID = 32'h4642_4533;
 
   state_t state;
   logic   req_synced;
@@ -210,7 +210,9 @@
 `endif
       INDEX_CONTROL:         register_rdata = {29'd0, 1'b0, init_pending, ctrl_enable};
       INDEX_SHIFT:           register_rdata = {19'd0, model_shift, 3'd0, ctrl_shift};
-      INDEX_STATUS:          register_rdata = {29'd0, input_done, sample_busy, init_busy};
+      // Read a pending pass as busy, to avoid a cycle of idle between a sample's
+      // end and the start of a pass requested during it
+      INDEX_STATUS:          register_rdata = {29'd0, input_done, sample_busy, init_busy | init_pending};
       INDEX_SAMPLES:         register_rdata = sample_count;
       INDEX_OVERRUNS:        register_rdata = {16'd0, overrun_count};
       INDEX_ABANDONED:       register_rdata = {16'd0, abandon_count};
diff -ruN a/rtl/fofb_sequencer.sv b/rtl/fofb_sequencer.sv
--- a/rtl/fofb_sequencer.sv
+++ b/rtl/fofb_sequencer.sv
@@ -204,6 +204,12 @@
         sample_cycles <= cycle_count + 32'd1;
         sample_count  <= sample_count + 32'd1;
       end
+
+      // Clear the figure last, so that a clear in the cycle of a sample's end
+      // leaves 0 as it does for the event counters
+      if (clear_counters) begin
+        sample_cycles <= '0;
+      end
     end
   end
 
