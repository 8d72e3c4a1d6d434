diff -ruN a/tb/fofb_engine_tb.sv b/tb/fofb_engine_tb.sv
--- a/tb/fofb_engine_tb.sv
+++ b/tb/fofb_engine_tb.sv
@@ -1151,6 +1151,12 @@
       read_expect(REG_ID, ID_VALUE);
       check_counters();
 
+      // Read back the mask word and the unused offset, then clear the mask for the samples below
+      read_word(16'h0028, value);
+      read_expect(16'h003C, 32'h0);
+      write_word(16'h0028, 32'h0);
+      read_expect(16'h0028, 32'h0);
+
       // Write the writable fields
       announce("writable fields");
       repeat (8) begin
@@ -2716,6 +2722,255 @@
       read_orbit_and_states();
     endtask
 
+    //------------------------------------------------------------------
+    // Test: BPM disable mask
+
+    task write_mask(int word, logic [31:0] value);
+      write_word(mask_address(word), value);
+    endtask
+
+    // Read every mask word and the unused offset, each checked against the model
+    task read_masks();
+      logic [31:0] value;
+      for (int word = 0; word < MASK_WORDS; word++) read_word(mask_address(word), value);
+      read_expect(REG_UNUSED, 32'h0);
+    endtask
+
+    // Draw a mask word with each bit set at the given percentage
+    function logic [31:0] random_mask(int percent);
+      logic [31:0] value;
+      for (int position = 0; position < 32; position++) value[position] = chance(percent);
+      return value;
+    endfunction
+
+    task write_random_masks(int percent);
+      for (int word = 0; word < MASK_WORDS; word++) write_mask(word, random_mask(percent));
+    endtask
+
+    task clear_masks();
+      for (int word = 0; word < MASK_WORDS; word++) write_mask(word, 32'h0);
+    endtask
+
+    // Queue a sample whose every residual is off zero, so that each disable bit changes a result
+    function void push_moved_words(int bad_bpm = -1, logic [31:0] bad_word = '0);
+      for (int n = 0; n < BPMS; n++) push_word((n == bad_bpm) ? bad_word : position_word(n, 1));
+    endfunction
+
+    task run_moved_sample(string label);
+      int ticks_before;
+      ticks_before = ticks_seen;
+      ready_dropped = 0;
+      push_tick();
+      push_moved_words();
+      wait_tick(ticks_before);
+      finish_sample(last_tick_cycle, label);
+    endtask
+
+    // Write a mask word during input, and let the model flag a BPM that the write may meet
+    task write_mask_during_input(int word, logic [31:0] value);
+      model.mask_write_begin(mask_address(word), value);
+      write_mask(word, value);
+      model.mask_write_end();
+    endtask
+
+    // Write a mask word while words stream in. Only the bit of BPM racing can meet the write; the
+    // others that change belong to BPMs taken before it starts or well after it ends.
+    task race_mask_write(int racing, int taken);
+      int word;
+      logic [31:0] flips;
+      logic [31:0] value;
+      int n;
+      word = racing / 32;
+      flips = '0;
+      flips[racing % 32] = 1'b1;
+      for (int position = 0; position < 32; position++) begin
+        n = 32 * word + position;
+        if (n < BPMS && (n < taken || n > racing + 60) && chance(40)) flips[position] = 1'b1;
+      end
+      value = model.bpm_mask[word] ^ flips;
+      write_mask_during_input(word, value);
+    endtask
+
+    task test_mask();
+      int ticks_before;
+      int taken;
+      int racing;
+      int unsigned release_cycle;
+      logic [31:0] value;
+      logic [31:0] background[MASK_WORDS];
+      ahb_op_t op;
+      int ids[$];
+
+      bring_up();
+      read_masks();
+
+      // Walk a one through every mask bit
+      announce("every mask bit set alone and read back, over other words holding a pattern");
+      for (int word = 0; word < MASK_WORDS; word++) begin
+        background[word] = $urandom;
+        write_mask(word, background[word]);
+      end
+      for (int word = 0; word < MASK_WORDS; word++) begin
+        for (int position = 0; position < 32; position++) begin
+          if (word == MASK_WORDS - 1 && position >= 16) continue;
+          write_mask(word, 32'h1 << position);
+          read_expect(mask_address(word), 32'h1 << position);
+        end
+        write_mask(word, ~background[word]);
+        read_masks();
+      end
+
+      // Write every bit, the ignored ones and the unused offset
+      announce("all ones: BPM_DISABLE4 bits 31:16 and offset 0x3C ignore writes and read zero");
+      for (int word = 0; word < MASK_WORDS; word++) write_mask(word, 32'hFFFF_FFFF);
+      read_expect(mask_address(MASK_WORDS - 1), 32'h0000_FFFF);
+      write_word(REG_UNUSED, 32'hFFFF_FFFF);
+      read_masks();
+      write_mask(MASK_WORDS - 1, 32'hFFFF_0000);
+      read_expect(mask_address(MASK_WORDS - 1), 32'h0);
+      write_word(REG_UNUSED, $urandom);
+      read_masks();
+
+      // Set masks between samples
+      announce("masks written between samples: every BPM disabled, a single y BPM, then random");
+      write_random_masks(100);
+      run_moved_sample("every BPM disabled");
+      read_orbit_and_states();
+      clear_masks();
+      write_mask(2, 32'h1 << 10);
+      run_moved_sample("y BPM 2 disabled");
+      write_mask(2, 32'h0);
+      write_mask(0, 32'h8000_0001);
+      write_mask(4, 32'hFFFF_8000);
+      run_moved_sample("x BPMs 0 and 31 and y BPM 71 disabled");
+      write_random_masks(30);
+      run_moved_sample("random mask");
+      read_orbit_and_states();
+
+      // Write a mask word while words stream in, the racing BPM a little later each time
+      announce("mask writes during input: the racing BPM takes either bit, every other BPM a known one");
+      for (int trial = 0; trial < 8; trial++) begin
+        taken = random_range(8, 90);
+        racing = taken + 3 * trial;
+        ticks_before = ticks_seen;
+        ready_dropped = 0;
+        push_tick();
+        push_moved_words();
+        wait_tick(ticks_before);
+        while (words_since_tick < taken) @(posedge clk);
+        race_mask_write(racing, words_since_tick);
+        finish_sample(last_tick_cycle, $sformatf("with a mask write racing BPM %0d, %0d words in", racing, taken));
+        read_word(mask_address(racing / 32), value);
+      end
+      $display("[%0t] racing BPMs: %0d took the old bit, %0d the new one, %0d undecided", $time,
+               model.undecided_outcomes[0], model.undecided_outcomes[1], model.undecided_outcomes[2]);
+      if (model.undecided_outcomes[0] == 0 || model.undecided_outcomes[1] == 0)
+        fail("mask writes during input did not land on both sides of a racing word");
+
+      // Write the mask once the input is complete
+      announce("mask write after the input: the running sample keeps its residuals");
+      ticks_before = ticks_seen;
+      push_tick();
+      push_moved_words();
+      wait_tick(ticks_before);
+      wait_input_done();
+      write_random_masks(50);
+      finish_sample(last_tick_cycle, "with a mask write after the input");
+      read_masks();
+
+      // Disable y BPM 10 and misnumber its word
+      announce("disabled y BPM 10 sent with a wrong index: counted bad, dropped, and the sample is abandoned");
+      write_random_masks(20);
+      write_mask(2, model.bpm_mask[2] | (32'h1 << 10));
+      set_shifts(16, 14);
+      note_events();
+      push_tick();
+      push_moved_words(PLANE_BPMS + 10, {1'b1, 7'd11, 24'($urandom)});
+      wait_stream_drained();
+      read_status(value);
+      check_counters();
+      ticks_before = ticks_seen;
+      push_tick();
+      push_moved_words();
+      wait_tick(ticks_before);
+      finish_sample(last_tick_cycle, "after a misnumbered disabled word");
+      check_events("misnumbered disabled word", 1, 0, 1, PLANE_BPMS - 10, 0);
+
+      // Reset the fabric side alone during input, then access at once
+      announce("fabric reset during input leaves the mask, with an access in the first cycle that the slave takes");
+      write_random_masks(50);
+      ticks_before = ticks_seen;
+      push_tick();
+      push_moved_words();
+      wait_tick(ticks_before);
+      wait_clk(random_range(20, 60));
+      @(posedge hclk);
+      #(random_range(3, 17) * 1.0);
+      hresetn = 0;
+      #(RESET_MINIMUM_NS);
+      @(posedge hclk);
+      #1.0;
+      hresetn = 1;
+      read_word(mask_address(2), value);
+      write_mask_during_input(0, $urandom);
+      read_masks();
+      finish_sample(last_tick_cycle, "with a fabric reset during input");
+      run_moved_sample("after a fabric reset");
+
+      // Reset the core during input, with a read and a write meeting the release
+      announce("core reset during input clears the mask and ENABLE, with a read and a write at the release");
+      write_random_masks(50);
+      read_masks();
+      ticks_before = ticks_seen;
+      push_tick();
+      push_moved_words();
+      wait_tick(ticks_before);
+      wait_clk(random_range(30, 90));
+      ids.delete();
+      fork
+        pulse_core_reset(RESET_MINIMUM_NS);
+        begin
+          #(RESET_MINIMUM_NS - 1.0);
+          ids.push_back(ahb_push(mask_address(1), 0, '0));
+          ids.push_back(ahb_push(mask_address(3), 1, 32'hA5A5_5A5A));
+        end
+      join
+      stream_queue.delete();
+      ahb_wait(ids[0], op);
+      if (op.response == RESPONSE_OKAY && op.rdata !== 32'h0) fail($sformatf("mask read at the core reset's release gave %08h", op.rdata));
+      ahb_wait(ids[1], op);
+      if (op.response == RESPONSE_OKAY) model.write(mask_address(3), 32'hA5A5_5A5A);
+      $display("[%0t] access at the release answered %0d", $time, op.response);
+
+      // Read as soon as the core-reset status clears
+      wait_core_ready(release_cycle);
+      read_masks();
+      read_word(REG_CONTROL, value);
+
+      // Send ticks and words with ENABLE clear
+      announce("ticks with ENABLE clear after the core reset start no sample");
+      note_events();
+      push_tick();
+      push_moved_words();
+      push_tick(5);
+      wait_stream_drained();
+      wait_idle();
+      wait_clk(200);
+      check_events("ticks with ENABLE clear", 0, 0, 0, 0, BPMS);
+
+      // Write a new mask and run again
+      announce("a fresh mask, then ENABLE, then a checked sample");
+      write_random_masks(25);
+      set_shifts(17, 15);
+      read_orbit_and_states();
+      read_masks();
+      enable_engine();
+      run_moved_sample("after a core reset with a fresh mask");
+      clear_masks();
+      run_moved_sample("with the mask clear");
+      check_counters();
+    endtask
+
   endclass
 
   bench_tests tests;
@@ -2761,6 +3016,7 @@
       "random": tests.test_random();
       "coef_phases": tests.test_coef_phases();
       "packing": tests.test_packing();
+      "mask": tests.test_mask();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (20) @(posedge clk);
