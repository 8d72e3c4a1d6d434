diff -ruN a/model/fofb_model_pkg.sv b/model/fofb_model_pkg.sv
--- a/model/fofb_model_pkg.sv
+++ b/model/fofb_model_pkg.sv
@@ -469,7 +469,8 @@
     endfunction
 
     function void tick();
-      if (!enable) return;
+      // End a sample that is still taking input even with ENABLE clear, but start one only with ENABLE set
+      if (!enable && phase != PHASE_INPUT) return;
       case (phase)
         PHASE_IDLE: begin
           phase = PHASE_INPUT;
@@ -481,6 +482,17 @@
         end
         default: count(overruns);
       endcase
+      if (!enable) stop_sample();
+    endfunction
+
+    // Leave an abandoned sample with no new one, and run a pass requested during it
+    function void stop_sample();
+      phase = PHASE_IDLE;
+      if (init_after_sample) begin
+        init_after_sample = 0;
+        init_pass();
+        phase = PHASE_INIT;
+      end
     endfunction
 
     // Judge a word taken in the cycle of a tick by the state before the tick. A tick that abandons the
@@ -488,7 +500,7 @@
     function void tick_with_word(logic [31:0] data);
       int plane;
       int index;
-      if (!(enable && phase == PHASE_INPUT)) begin
+      if (phase != PHASE_INPUT) begin
         bpm_word(data);
       end else begin
         plane = expected_word / PLANE_BPMS;
