diff -ruN a/tb/fofb_engine_tb.sv b/tb/fofb_engine_tb.sv
--- a/tb/fofb_engine_tb.sv
+++ b/tb/fofb_engine_tb.sv
@@ -147,8 +147,10 @@
   int hreset_count = 0;
   logic [31:0] stale_setpoints[$];
 
-  // The slave takes transfers from the third rising edge of hclk after hresetn rises
+  // Rising edges of hclk after hresetn rises that the master leaves idle. The released parts need two,
+  // and the fabric reset run lowers it to start a transfer at the first or second edge.
   int fabric_run_edges = 0;
+  int fabric_idle_edges = 2;
 
   // Outputs mean nothing until the core reset has acted once
   bit core_was_reset = 0;
@@ -549,7 +551,7 @@
     other_ready = (owner == OWNER_OTHER) ? chance(40) : 1'b1;
     if (data_valid && data_op.write && !data_op.other) hwdata = data_op.data;
     else hwdata = $urandom;
-    if (!address_valid && hresetn && fabric_run_edges >= 2 && ahb_queue.size() > 0) begin
+    if (!address_valid && hresetn && fabric_run_edges >= fabric_idle_edges && ahb_queue.size() > 0) begin
       address_op = ahb_queue.pop_front();
       address_valid = 1;
       if (region_of(address_op.address) == REGION_ORBIT && address_op.trans[1] && !address_op.other) begin
@@ -1532,18 +1534,31 @@
       read_orbit_and_states();
 
       // Clear ENABLE during input
-      announce("ENABLE cleared during input: the sample goes on and ticks are ignored");
+      announce("ENABLE cleared during input: the sample goes on, and a tick after its input is ignored");
       ticks_before = ticks_seen;
       push_tick();
       for (int n = 0; n < 72; n++) push_word(position_word(n));
       wait_tick(ticks_before);
       write_word(REG_CONTROL, 32'h0);
-      push_tick(2);
       for (int n = 72; n < BPMS; n++) push_word(position_word(n));
+      push_tick(2);
       finish_sample(last_tick_cycle, "with ENABLE cleared during input");
       check_counters();
       enable_engine();
 
+      // End a sample that waits for a lost word with a tick while ENABLE is clear
+      announce("lost word, then ENABLE cleared: the next tick abandons the sample and its period's words are discarded");
+      stuck_sample(0);
+      enable_engine();
+      announce("lost word, ENABLE cleared and INIT written: the initialization pass runs after the next tick");
+      stuck_sample(1);
+      enable_engine();
+      announce("y word 71 in the cycle of a tick with ENABLE clear: the sample is still abandoned and sends no setpoint");
+      last_word_stop();
+      enable_engine();
+      run_sample("after samples ended with ENABLE clear");
+      check_counters();
+
       // Leave gaps in the stream
       announce("gaps in the stream");
       ticks_before = ticks_seen;
@@ -1577,6 +1592,125 @@
       finish_sample(last_tick_cycle, "with the y words 150 cycles late");
     endtask
 
+    // Cycles from the tick of a stuck sample: the ENABLE write starts so that it is answered near
+    // cycle 303, and the next period's tick comes at cycle 474
+    localparam int STUCK_WRITE_CYCLE = 282;
+    localparam int STUCK_TICK_CYCLE = 474;
+    localparam int LOST_WORD = PLANE_BPMS + 40;
+
+    // Run a sample that loses y word 40, clear ENABLE (and request a pass) while it waits for the
+    // word, then send the next period's tick and words
+    task stuck_sample(bit with_init);
+      int ticks_before;
+      int setpoints_before;
+      int unsigned tick_cycle;
+      int unsigned answer_cycle;
+      ahb_op_t op;
+      logic [31:0] value;
+      string label;
+
+      label = with_init ? "tick with ENABLE clear and INIT pending" : "tick with ENABLE clear";
+      note_events();
+      setpoints_before = setpoints_seen;
+
+      // Queue both periods
+      ticks_before = ticks_seen;
+      push_tick();
+      for (int n = 0; n < BPMS; n++) if (n != LOST_WORD) push_word(position_word(n));
+      push_tick(STUCK_TICK_CYCLE - BPMS);
+      push_sample_words();
+      wait_tick(ticks_before);
+      tick_cycle = last_tick_cycle;
+
+      // Clear ENABLE while the sample waits
+      while (cycle < tick_cycle + STUCK_WRITE_CYCLE) @(posedge clk);
+      write_word(REG_CONTROL, 32'h0);
+      answer_cycle = cycle - tick_cycle;
+      $display("[%0t] %s: ENABLE write answered at cycle %0d", $time, label, answer_cycle);
+      if (answer_cycle <= BPMS || answer_cycle >= STUCK_TICK_CYCLE)
+        fail($sformatf("%s: ENABLE write answered at cycle %0d, outside the wait for the lost word", label, answer_cycle));
+      if (with_init) begin
+        write_word(REG_CONTROL, 32'h2);
+        read_status(value);
+        if (cycle - tick_cycle >= STUCK_TICK_CYCLE) fail($sformatf("%s: INIT written after the tick", label));
+      end
+
+      // Check the tick's effect
+      wait_tick(ticks_before + 1);
+      if (last_tick_cycle - tick_cycle != STUCK_TICK_CYCLE)
+        fail($sformatf("%s: next tick at cycle %0d, expected %0d", label, last_tick_cycle - tick_cycle, STUCK_TICK_CYCLE));
+      if (with_init) begin
+        wait_pass_after_tick(label);
+      end else begin
+        ahb_transfer(REG_ABANDONED, 0, '0, op);
+        if (op.response != RESPONSE_OKAY || op.rdata != events_before[2] + 1)
+          fail($sformatf("%s: ABANDONED read %0d after the tick, expected %0d, so the sample waiting for y word 40 was not ended",
+                         label, op.rdata, events_before[2] + 1));
+      end
+
+      // Check that nothing ran
+      wait_stream_drained();
+      if (words_since_tick != BPMS || first_word_cycle != last_tick_cycle + 1)
+        fail($sformatf("%s: %0d words from cycle %0d after the tick, expected %0d from the next cycle", label,
+                       words_since_tick, first_word_cycle - last_tick_cycle, BPMS));
+      wait_clk(1200);
+      if (setpoints_seen != setpoints_before)
+        fail($sformatf("%s: %0d setpoints sent after the abandoned sample", label, setpoints_seen - setpoints_before));
+      wait_idle();
+      check_events(label, 0, 0, 1, PLANE_BPMS - 41, BPMS);
+      read_orbit_and_states();
+    endtask
+
+    // Clear ENABLE during input and send the 144th word with the next tick
+    task last_word_stop();
+      int ticks_before;
+      int setpoints_before;
+      int tick_words_before;
+      string label;
+
+      label = "y word 71 with a tick while ENABLE is clear";
+      note_events();
+      setpoints_before = setpoints_seen;
+      tick_words_before = tick_words_seen;
+      ticks_before = ticks_seen;
+      push_tick();
+      for (int n = 0; n < BPMS - 1; n++) push_word(position_word(n));
+      wait_tick(ticks_before);
+      write_word(REG_CONTROL, 32'h0);
+      push_tick_word(position_word(BPMS - 1));
+      wait_stream_drained();
+      if (tick_words_seen != tick_words_before + 1) fail($sformatf("%s: word not taken in the tick's cycle", label));
+      if (words_since_tick != 0) fail($sformatf("%s: %0d words taken after the tick", label, words_since_tick));
+
+      wait_clk(1200);
+      if (setpoints_seen != setpoints_before)
+        fail($sformatf("%s: %0d setpoints sent after the abandoned sample", label, setpoints_seen - setpoints_before));
+      wait_idle();
+      check_events(label, 0, 0, 1, 0, 0);
+      read_orbit_and_states();
+    endtask
+
+    // Poll STATUS from the tick until it shows the initialization pass. Give up after 100 cycles, before
+    // the next period's words could complete a sample that the tick left running.
+    task wait_pass_after_tick(string label);
+      ahb_op_t op;
+      int unsigned tick_cycle;
+      tick_cycle = last_tick_cycle;
+      while (1) begin
+        ahb_transfer(REG_STATUS, 0, '0, op);
+        if (op.response == RESPONSE_OKAY && op.rdata == 32'h1) begin
+          void'(model.check_status(op.rdata));
+          $display("[%0t] %s: initialization pass seen %0d cycles after the tick", $time, label, cycle - tick_cycle);
+          return;
+        end
+        if (cycle - tick_cycle > 100) begin
+          fail($sformatf("%s: STATUS %08h %0d cycles after the tick, expected the initialization pass requested during the sample",
+                         label, op.rdata, cycle - tick_cycle));
+          return;
+        end
+      end
+    endtask
+
     //------------------------------------------------------------------
     // Test: setpoint backpressure
 
@@ -2230,6 +2364,61 @@
         read_word(REG_SHIFT, value);
       end
       run_sample("after minimum fabric resets");
+
+      // Start transfers at the first and second edges after a release
+      announce("fabric reset of four hclk cycles, with a transfer at the first or second edge after the release");
+      wait_idle();
+      write_word(REG_SHIFT, 32'h0000_0909);
+      read_expect(REG_SHIFT, 32'h0000_0909);
+      for (int edge_number = 1; edge_number <= 2; edge_number++) begin
+        shift_at_release(edge_number, (edge_number == 1) ? 32'h0000_0809 : 32'h0000_0A0C);
+        id_at_release(edge_number);
+      end
+      set_shifts(17, 15);
+      run_sample("after transfers at the release");
+    endtask
+
+    // Hold hresetn low for four hclk cycles and release it just after an edge, with a transfer queued
+    // whose address phase the slave samples at the given edge after the release
+    task transfer_at_release(int edge_number, logic [15:0] address, bit write, logic [31:0] data, output ahb_op_t op);
+      int id;
+      @(posedge hclk);
+      #1.0;
+      hresetn = 0;
+      fabric_idle_edges = edge_number - 1;
+      id = ahb_push(address, write, data);
+      repeat (4) @(posedge hclk);
+      #1.0;
+      hresetn = 1;
+      ahb_wait(id, op);
+      fabric_idle_edges = 2;
+      if (op.response != RESPONSE_OKAY)
+        fail($sformatf("fabric reset: %s of %04h at edge %0d after the release answered %0d, expected OKAY",
+                       write ? "write" : "read", address, edge_number, op.response));
+    endtask
+
+    // Write SHIFT at the release, then read it back a few cycles later
+    task shift_at_release(int edge_number, logic [31:0] data);
+      ahb_op_t op;
+      transfer_at_release(edge_number, REG_SHIFT, 1, data, op);
+      repeat (4) @(posedge hclk);
+      ahb_transfer(REG_SHIFT, 0, '0, op);
+      if (op.response != RESPONSE_OKAY) begin
+        fail($sformatf("fabric reset: SHIFT read after the write at edge %0d answered %0d", edge_number, op.response));
+        return;
+      end
+      if (op.rdata !== data)
+        fail($sformatf("fabric reset: SHIFT read %08h after a write of %08h at edge %0d after the release, so the write was lost",
+                       op.rdata, data, edge_number));
+      model.write(REG_SHIFT, op.rdata);
+    endtask
+
+    task id_at_release(int edge_number);
+      ahb_op_t op;
+      transfer_at_release(edge_number, REG_ID, 0, '0, op);
+      if (op.response == RESPONSE_OKAY && op.rdata !== ID_VALUE)
+        fail($sformatf("fabric reset: ID read %08h at edge %0d after the release, expected %08h", op.rdata, edge_number,
+                       ID_VALUE));
     endtask
 
     //------------------------------------------------------------------
