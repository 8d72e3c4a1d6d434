diff -ruN a/model/fofb_model_pkg.sv b/model/fofb_model_pkg.sv
--- a/model/fofb_model_pkg.sv
+++ b/model/fofb_model_pkg.sv
@@ -20,7 +20,7 @@
   localparam int TARGET_BASE = 288;
   localparam int STATE_BASE = 128;
 
-  localparam logic [31:0] ID_VALUE = 32'h4642_4531;
+  localparam logic [31:0] ID_VALUE = 32'h4642_4532;
   localparam int COUNTER_MAX = 'hFFFF;
 
   // Register offsets
@@ -34,6 +34,12 @@
   localparam logic [15:0] REG_BAD_WORDS = 16'h001C;
   localparam logic [15:0] REG_DISCARDED = 16'h0020;
   localparam logic [15:0] REG_SAMPLE_CYCLES = 16'h0024;
+  localparam logic [15:0] REG_BPM_DISABLE0 = 16'h0028;
+  localparam logic [15:0] REG_UNUSED = 16'h003C;
+
+  // BPM disable mask, five words, of which the last holds BPMs 128 to 143
+  localparam int MASK_WORDS = 5;
+  localparam logic [31:0] MASK_LAST_BITS = 32'h0000_FFFF;
 
   // Address map
   localparam logic [15:0] ORBIT_BASE = 16'h0800;
@@ -91,6 +97,21 @@
     return size == 3'd2 && address[1:0] == 2'b00 && region_of(address) != REGION_UNMAPPED;
   endfunction
 
+  // Give the mask word of a register offset, or -1
+  function automatic int mask_word_of(logic [15:0] address);
+    if (address >= REG_BPM_DISABLE0 && address < REG_BPM_DISABLE0 + 4 * MASK_WORDS && address[1:0] == 2'b00)
+      return (address - REG_BPM_DISABLE0) >> 2;
+    return -1;
+  endfunction
+
+  function automatic logic [15:0] mask_address(int word);
+    return REG_BPM_DISABLE0 + 16'(4 * word);
+  endfunction
+
+  function automatic logic [31:0] mask_writable(int word);
+    return (word == MASK_WORDS - 1) ? MASK_LAST_BITS : 32'hFFFF_FFFF;
+  endfunction
+
   function automatic logic [15:0] orbit_address(int word);
     return ORBIT_BASE + 16'(4 * word);
   endfunction
@@ -186,6 +207,19 @@
     int unsigned discarded_words;
     logic [31:0] sample_cycles;
     bit sample_cycles_known;
+    logic [31:0] bpm_mask[MASK_WORDS];
+
+    // Mask write in flight: a word taken meanwhile whose bit it changes may take either bit
+    bit mask_pending;
+    int mask_pending_word;
+    logic [31:0] mask_pending_value;
+    int undecided_bpm;
+    longint undecided_residual[2];
+    bit undecided_settled;
+    int undecided_outcomes[3];
+    logic [31:0] alternative_setpoints[$];
+    logic [31:0] alternative_orbit[512];
+    logic [63:0] alternative_state[256];
 
     // Sequencer as the ports show it
     phase_e phase;
@@ -222,6 +256,7 @@
       end
       errors = 0;
       race_branch = 0;
+      undecided_outcomes = '{0, 0, 0};
       core_reset();
     endfunction
 
@@ -247,6 +282,10 @@
       expected_word = 0;
       setpoints.delete();
       race_armed = 0;
+      foreach (bpm_mask[word]) bpm_mask[word] = '0;
+      mask_pending = 0;
+      undecided_bpm = -1;
+      alternative_setpoints.delete();
       phase = PHASE_INIT;
       init_pass();
     endfunction
@@ -317,10 +356,32 @@
           ctrl_shift = data[4:0];
           model_shift = data[12:8];
         end
-        default: ;
+        default: begin
+          if (mask_word_of(address) >= 0) begin
+            bpm_mask[mask_word_of(address)] = data & mask_writable(mask_word_of(address));
+            if (mask_pending && mask_pending_word == mask_word_of(address)) mask_pending = 0;
+          end
+        end
       endcase
     endfunction
 
+    function bit bpm_disabled(int n);
+      return bpm_mask[n / 32][n % 32];
+    endfunction
+
+    // Open a mask write before its address phase, to be closed by the write itself
+    function void mask_write_begin(logic [15:0] address, logic [31:0] data);
+      if (mask_word_of(address) < 0) return;
+      mask_pending = 1;
+      mask_pending_word = mask_word_of(address);
+      mask_pending_value = data & mask_writable(mask_pending_word);
+    endfunction
+
+    // Close a mask write that was not performed
+    function void mask_write_end();
+      mask_pending = 0;
+    endfunction
+
     // Start the pass at once on an idle engine, else after the running sample
     function void request_init();
       init_requested = 1;
@@ -385,7 +446,7 @@
               value = sample_cycles;
               if (!sample_cycles_known || phase == PHASE_RUNNING) return 0;
             end
-            default: value = '0;
+            default: if (mask_word_of(address) >= 0) value = bpm_mask[mask_word_of(address)];
           endcase
           return 1;
         end
@@ -456,7 +517,7 @@
         return;
       end
       if (!orbit_known[TARGET_BASE + expected_word]) fail($sformatf("target %0d is not known", expected_word));
-      residual[expected_word] = saturate(sign_extend(data, 24) - sign_extend(orbit[TARGET_BASE + expected_word], 24), 18);
+      residual[expected_word] = masked_residual(data, expected_word);
       expected_word++;
       if (expected_word == BPMS) begin
         phase = PHASE_RUNNING;
@@ -468,6 +529,25 @@
       end
     endfunction
 
+    // Form a residual with the BPM's disable bit, or both residuals where a write in flight changes the bit
+    function longint masked_residual(logic [31:0] data, int n);
+      longint error;
+      bit disabled;
+      bit pending_bit;
+      error = saturate(sign_extend(data, 24) - sign_extend(orbit[TARGET_BASE + n], 24), 18);
+      disabled = bpm_disabled(n);
+      pending_bit = mask_pending_value[n % 32];
+      if (mask_pending && mask_pending_word == n / 32 && pending_bit != disabled) begin
+        if (undecided_bpm >= 0) fail($sformatf("BPMs %0d and %0d both taken while a mask write changes their bits", undecided_bpm, n));
+        undecided_bpm = n;
+        undecided_settled = 0;
+        undecided_residual[0] = disabled ? 0 : error;
+        undecided_residual[1] = pending_bit ? 0 : error;
+        if (undecided_residual[0] == undecided_residual[1]) undecided_bpm = -1;
+      end
+      return disabled ? 0 : error;
+    endfunction
+
     function void tick();
       if (!enable) return;
       case (phase)
@@ -478,6 +558,7 @@
         PHASE_INPUT: begin
           count(abandoned);
           expected_word = 0;
+          undecided_bpm = -1;
         end
         default: count(overruns);
       endcase
@@ -510,13 +591,34 @@
       return sign_extend(data >> coefficient_bit(word, lane), 16);
     endfunction
 
-    // Run one sample after its 144th word
+    // Run one sample after its 144th word. With an undecided BPM, run it with the new bit first and
+    // keep that outcome aside, then with the old bit.
     function void run_sample();
+      logic [31:0] orbit_saved[512];
+      logic [63:0] state_saved[256];
+      int queued;
       sample_cycles_known = 0;
       samples++;
       state_before = state;
       race_armed = 0;
+      alternative_setpoints.delete();
+      if (undecided_bpm >= 0) begin
+        orbit_saved = orbit;
+        state_saved = state;
+        queued = setpoints.size();
+        residual[undecided_bpm] = undecided_residual[1];
+        compute_sample();
+        while (setpoints.size() > queued) alternative_setpoints.push_front(setpoints.pop_back());
+        alternative_orbit = orbit;
+        alternative_state = state;
+        orbit = orbit_saved;
+        state = state_saved;
+        residual[undecided_bpm] = undecided_residual[0];
+      end
+      compute_sample();
+    endfunction
 
+    function void compute_sample();
       // Controller passes and drain
       for (int k = 0; k < CORRECTORS; k++) begin
         longint accumulator;
@@ -654,10 +756,43 @@
       end
     endfunction
 
+    // Settle an undecided BPM: 0 took the old bit, 1 the new one, 2 both give the same setpoints
+    function void settle_undecided(int outcome);
+      undecided_settled = 1;
+      undecided_outcomes[outcome]++;
+      if (outcome == 1) begin
+        setpoints = alternative_setpoints;
+        orbit = alternative_orbit;
+        state = alternative_state;
+        residual[undecided_bpm] = undecided_residual[1];
+      end
+      alternative_setpoints.delete();
+      undecided_bpm = -1;
+    endfunction
+
     // Check setpoint words in order
     function bit check_setpoint(logic [31:0] data, output logic [31:0] expected);
+      logic [31:0] alternative;
       expected = '0;
       if (setpoints.size() == 0) return 0;
+      if (undecided_bpm >= 0 && phase != PHASE_INPUT && alternative_setpoints.size() == setpoints.size()) begin
+        expected = setpoints.pop_front();
+        alternative = alternative_setpoints.pop_front();
+        if (data == expected && data == alternative) begin
+          if (setpoints.size() == 0) settle_undecided(2);
+          return 1;
+        end
+        if (data == expected) begin
+          settle_undecided(0);
+          return 1;
+        end
+        if (data == alternative) begin
+          settle_undecided(1);
+          expected = alternative;
+          return 1;
+        end
+        return 0;
+      end
       expected = setpoints.pop_front();
       if (race_armed && !race_settled && expected[31:24] == 8'(race_corrector)) begin
         if (data == race_setpoint_old && data == race_setpoint_new) begin
