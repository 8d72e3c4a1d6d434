diff -ruN a/tb/fofb_engine_tb.sv b/tb/fofb_engine_tb.sv
--- a/tb/fofb_engine_tb.sv
+++ b/tb/fofb_engine_tb.sv
@@ -21,6 +21,19 @@
   localparam int SAMPLE_CYCLES_LIMIT = 1550;
   localparam int LATENCY_LIMIT = 850;
 
+  // Metal revision 1
+  // The clears fall from four cycles after a sample's end to five before it. The STATUS trials move
+  // the tick over more cycles than lie between two polls (at most 23).
+  localparam logic [31:0] METAL_REVISION_ID = 32'h4642_4533;
+  localparam int CLEAR_TRIALS = 10;
+  localparam int STATUS_TRIALS = 26;
+  localparam int TICK_LEAD = 2;
+  localparam int PROBE_WORDS = 48;
+  localparam int PROBE_LEAD = 20;
+  localparam int CLEAR_LEAD = 14;
+  localparam int INIT_POLL = 3;
+  localparam int STATUS_TRIAL_LIMIT = 4000;
+
   localparam int RESPONSE_OKAY = 0;
   localparam int RESPONSE_ERROR = 1;
   localparam int RESPONSE_CUT = 2;
@@ -722,7 +735,9 @@
         fail($sformatf("STATUS read answered %0d", op.response));
         return;
       end
-      if (phase_before == PHASE_INPUT && model.phase == PHASE_RUNNING && (value == 2 || value == 6)) return;
+      // A pending pass also sets INIT_BUSY
+      if (phase_before == PHASE_INPUT && model.phase == PHASE_RUNNING
+          && (value == 2 || value == 6 || (model.init_requested && (value == 3 || value == 7)))) return;
       if (phase_before == PHASE_IDLE && model.phase == PHASE_INPUT && (value == 0 || value == 2)) return;
       if (!model.check_status(value)) fail($sformatf("STATUS %08h in phase %s", value, model.phase.name()));
     endtask
@@ -2716,6 +2731,239 @@
       read_orbit_and_states();
     endtask
 
+    //------------------------------------------------------------------
+    // Test: metal revision 1
+
+    logic [31:0] trial_words[$];
+    int unsigned probe_takes[$];
+    int pending_polls = 0;
+    int hidden_polls = 0;
+    int longest_poll_gap = 0;
+
+    // Start a trial just after an hclk edge, so that every trial meets the bus in the same phase. A
+    // sample ends only in every third clk cycle of a fixed grid, so the start also steps back a cycle
+    // (modulo three) as the tick steps forward, and the sample's end then moves exactly one cycle a trial.
+    task align_to_clocks(int step);
+      realtime hclk_edge;
+      forever begin
+        @(posedge hclk);
+        hclk_edge = $realtime;
+        @(posedge clk);
+        if ($realtime - hclk_edge < clk_period_ns / 2.0 && (cycle + step) % 3 == 0) break;
+      end
+    endtask
+
+    // Run an initialization pass first, so that the same words give a sample of the same length
+    task start_fresh();
+      write_word(REG_CONTROL, 32'h3);
+      wait_idle();
+    endtask
+
+    task send_trial_sample(int step);
+      wait_clk(TICK_LEAD + step);
+      push_tick();
+      foreach (trial_words[n]) push_word(trial_words[n]);
+    endtask
+
+    // Look just after the edge, once the cycle count has moved on
+    task note_probe_takes(int count);
+      probe_takes.delete();
+      while (probe_takes.size() < count) begin
+        @(posedge clk);
+        #0.1;
+        if (bpm_take) probe_takes.push_back(cycle);
+      end
+    endtask
+
+    // Clear the counters at a fixed time while the tick moves one cycle later each trial. The words
+    // sent after the input are discarded, each counted two cycles after it is taken unless a clear
+    // falls in that cycle or later, so DISCARDED_WORDS places the clear's cycle.
+    task clear_trial(int step, int sample_cycles, output int offset);
+      int ticks_before;
+      int clear_at;
+      int unsigned end_cycle;
+      int unsigned clear_cycle;
+      ahb_op_t op;
+      logic [31:0] cycles_read;
+      logic [31:0] discarded;
+
+      offset = 0;
+      clear_at = TICK_LEAD + sample_cycles - CLEAR_LEAD + CLEAR_TRIALS / 2;
+      start_fresh();
+      align_to_clocks(step);
+      ticks_before = ticks_seen;
+      send_trial_sample(step);
+      wait_clk(clear_at - PROBE_LEAD - TICK_LEAD - step);
+      for (int n = 0; n < PROBE_WORDS; n++) push_word($urandom);
+      fork
+        note_probe_takes(PROBE_WORDS);
+        begin
+          wait_clk(PROBE_LEAD);
+          write_word(REG_CONTROL, 32'h5);
+        end
+      join
+      wait_stream_drained();
+      wait_clk(4);
+      wait_setpoints();
+      wait_idle();
+
+      // Read both registers
+      ahb_transfer(REG_SAMPLE_CYCLES, 0, '0, op);
+      cycles_read = op.rdata;
+      if (op.response != RESPONSE_OKAY) fail("metal revision: SAMPLE_CYCLES read not answered OKAY");
+      ahb_transfer(REG_DISCARDED, 0, '0, op);
+      discarded = op.rdata;
+      if (op.response != RESPONSE_OKAY) fail("metal revision: DISCARDED_WORDS read not answered OKAY");
+      model.note_sample_cycles(cycles_read);
+      model.discarded_words = discarded;
+
+      // Place the clear
+      if (ticks_seen != ticks_before + 1) begin
+        fail($sformatf("metal revision: clear trial %0d saw %0d ticks", step, ticks_seen - ticks_before));
+        return;
+      end
+      for (int n = 1; n < PROBE_WORDS; n++) begin
+        if (probe_takes[n] != probe_takes[n - 1] + 1) begin
+          fail($sformatf("metal revision: clear trial %0d took its probe words with a gap", step));
+          return;
+        end
+      end
+      if (discarded == 0 || discarded >= PROBE_WORDS) begin
+        fail($sformatf("metal revision: clear trial %0d counted %0d of %0d words, so the clear fell outside them",
+                       step, discarded, PROBE_WORDS));
+        return;
+      end
+      clear_cycle = probe_takes[PROBE_WORDS - 1] + 2 - discarded;
+      end_cycle = last_tick_cycle + sample_cycles - 1;
+      offset = int'(clear_cycle) - int'(end_cycle);
+      $display("[%0t] clear %0d cycles after the sample's end: SAMPLE_CYCLES %0d", $time, offset, cycles_read);
+
+      // Judge SAMPLE_CYCLES
+      if (offset >= 0 && cycles_read != 0)
+        fail($sformatf("metal revision: SAMPLE_CYCLES %0d after a clear %s, expected 0", cycles_read,
+                       (offset == 0) ? "in the cycle of the sample's end" : $sformatf("%0d cycles after the sample's end", offset)));
+      if (offset < 0 && cycles_read != sample_cycles)
+        fail($sformatf("metal revision: SAMPLE_CYCLES %0d after a clear %0d cycles before the sample's end, expected %0d",
+                       cycles_read, -offset, sample_cycles));
+    endtask
+
+    // Poll STATUS back to back from before the tick to the end of the requested pass. INIT is written
+    // in a fixed poll slot after the latest tick of the trials, during the sample's input.
+    task status_trial(int step, int sample_cycles);
+      int ticks_before;
+      int polls;
+      bit init_written;
+      bit pass_seen;
+      bit idle_seen;
+      int unsigned start;
+      int unsigned last_read;
+      int unsigned end_cycle;
+      logic [31:0] value;
+
+      align_to_clocks(step);
+      ticks_before = ticks_seen;
+      start = cycle;
+      polls = 0;
+      init_written = 0;
+      pass_seen = 0;
+      idle_seen = 0;
+      last_read = 0;
+      fork
+        send_trial_sample(step);
+        while (1) begin
+          if (polls == INIT_POLL) begin
+            if (ticks_seen == ticks_before) fail("metal revision: INIT written before the tick");
+            write_word(REG_CONTROL, 32'h3);
+            init_written = 1;
+            last_read = 0;
+          end else begin
+            read_status(value);
+            if (last_read != 0 && cycle - last_read > longest_poll_gap) longest_poll_gap = cycle - last_read;
+            last_read = cycle;
+            if (init_written) begin
+              if (value[1:0] == 2'b00 && pass_seen) break;
+              if (value[1:0] == 2'b00 && !idle_seen) begin
+                end_cycle = last_tick_cycle + sample_cycles - 1;
+                fail($sformatf("metal revision: STATUS read idle between the INIT write and the initialization pass, in a read that ended %0d cycles after the sample's end",
+                               int'(cycle) - int'(end_cycle)));
+                idle_seen = 1;
+              end
+              if (value[1] && !pass_seen) begin
+                pending_polls++;
+                if (!value[0]) hidden_polls++;
+              end
+              if (value == 1) pass_seen = 1;
+            end
+          end
+          polls++;
+          if (cycle - start > STATUS_TRIAL_LIMIT) begin
+            fail($sformatf("metal revision: STATUS trial %0d saw no end of the initialization pass in %0d cycles", step,
+                           STATUS_TRIAL_LIMIT));
+            break;
+          end
+        end
+      join
+      wait_setpoints();
+    endtask
+
+    task test_metal_revision();
+      ahb_op_t op;
+      int ticks_before;
+      int sample_cycles;
+      int offset;
+      int earliest;
+      int latest;
+      bit end_cycle_hit;
+
+      bring_up();
+
+      // Read the identifier
+      announce("metal revision: ID");
+      ahb_transfer(REG_ID, 0, '0, op);
+      if (op.response != RESPONSE_OKAY || op.rdata !== METAL_REVISION_ID)
+        fail($sformatf("metal revision: ID read %08h, expected %08h", op.rdata, METAL_REVISION_ID));
+
+      // Measure the trials' sample
+      announce("metal revision: the trials' sample, from a fresh initialization pass");
+      start_fresh();
+      for (int n = 0; n < BPMS; n++) trial_words.push_back(position_word(n));
+      align_to_clocks(0);
+      ticks_before = ticks_seen;
+      send_trial_sample(0);
+      wait_tick(ticks_before);
+      finish_sample(last_tick_cycle, "trial sample");
+      sample_cycles = last_sample.sample_cycles;
+
+      // Clear across the sample's end
+      announce("metal revision: CLEAR around a sample's end, the tick one cycle later each trial");
+      earliest = 1000;
+      latest = -1000;
+      end_cycle_hit = 0;
+      for (int step = 0; step < CLEAR_TRIALS; step++) begin
+        clear_trial(step, sample_cycles, offset);
+        if (offset < earliest) earliest = offset;
+        if (offset > latest) latest = offset;
+        if (offset == 0) end_cycle_hit = 1;
+      end
+      if (earliest >= 0 || latest <= 0 || !end_cycle_hit)
+        fail($sformatf("metal revision: clears fell %0d to %0d cycles after the sample's end, not before, in and after its cycle",
+                       earliest, latest));
+
+      // Poll STATUS across the sample's end
+      announce("metal revision: STATUS polled across a sample's end with INIT requested, the tick one cycle later each trial");
+      start_fresh();
+      for (int step = 0; step < STATUS_TRIALS; step++) status_trial(step, sample_cycles);
+      $display("[%0t] STATUS read %0d times with a pass pending, polls up to %0d cycles apart, the tick moved over %0d cycles",
+               $time, pending_polls, longest_poll_gap, STATUS_TRIALS);
+      if (hidden_polls > 0)
+        fail($sformatf("metal revision: STATUS.INIT_BUSY read 0 in %0d of %0d reads with a pass pending", hidden_polls,
+                       pending_polls));
+      // A read's decode may sit an hclk cycle from where its end suggests, so allow three cycles more
+      if (STATUS_TRIALS < longest_poll_gap + 3)
+        fail($sformatf("metal revision: the tick moved over %0d cycles, fewer than the %0d cycles between two polls and three more",
+                       STATUS_TRIALS, longest_poll_gap));
+      run_sample("after the trials");
+    endtask
   endclass
 
   bench_tests tests;
@@ -2761,6 +3009,7 @@
       "random": tests.test_random();
       "coef_phases": tests.test_coef_phases();
       "packing": tests.test_packing();
+      "metal_revision": tests.test_metal_revision();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (20) @(posedge clk);
