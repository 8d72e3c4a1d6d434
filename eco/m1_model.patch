diff -ruN a/model/fofb_model_pkg.sv b/model/fofb_model_pkg.sv
--- a/model/fofb_model_pkg.sv
+++ b/model/fofb_model_pkg.sv
@@ -20,7 +20,7 @@
   localparam int TARGET_BASE = 288;
   localparam int STATE_BASE = 128;
 
-  localparam logic [31:0] ID_VALUE = 32'h4642_4531;
+  localparam logic [31:0] ID_VALUE = 32'h4642_4533;
   localparam int COUNTER_MAX = 'hFFFF;
 
   // Register offsets
@@ -310,6 +310,7 @@
             abandoned = 0;
             bad_words = 0;
             discarded_words = 0;
+            clear_sample_cycles();
           end
           if (data[1]) request_init();
         end
@@ -416,8 +417,8 @@
       case (phase)
         PHASE_IDLE: fits = value == 0 || (init_requested && value == 1);
         PHASE_INIT: fits = value == 1 || value == 0;
-        PHASE_INPUT: fits = value == 2;
-        PHASE_RUNNING: fits = value == 6 || value == 0 || (init_requested && value == 1);
+        PHASE_INPUT: fits = value == 2 || (init_requested && value == 3);
+        PHASE_RUNNING: fits = value == 6 || value == 0 || (init_requested && (value == 1 || value == 7));
         default: fits = 0;
       endcase
       if (!fits) return 0;
@@ -425,7 +426,7 @@
         phase = PHASE_INIT;
         init_requested = 0;
       end
-      // A requested pass may follow the sample after a cycle of idle, so only a 1 settles the request
+      // A pending pass reads as busy, but a whole pass can fall between two reads, so only a 1 settles the request
       if (value == 0 && phase != PHASE_IDLE) phase = PHASE_IDLE;
       return 1;
     endfunction
@@ -435,6 +436,13 @@
       return phase == PHASE_IDLE && !init_requested;
     endfunction
 
+    // Zero SAMPLE_CYCLES on a clear. A sample in flight may end before or
+    // after the clear lands, so its figure stays unknown until the bench reads it.
+    function void clear_sample_cycles();
+      sample_cycles = 0;
+      sample_cycles_known = phase != PHASE_RUNNING;
+    endfunction
+
     // Keep the last SAMPLE_CYCLES once the bench has read it
     function void note_sample_cycles(logic [31:0] value);
       sample_cycles = value;
