diff -ruN a/rtl/fofb_access_port.sv b/rtl/fofb_access_port.sv
--- a/rtl/fofb_access_port.sv
+++ b/rtl/fofb_access_port.sv
@@ -11,6 +11,12 @@
   output logic        ack,
   output logic [31:0] held_rdata,
 
+  // Revision C: the state and request for the BPM disable mask, and its
+  // correction of the read data
+  output logic [2:0]  access_state,
+  output logic        access_request,
+  input  logic [31:0] read_correction,
+
   output logic        ctrl_enable,
   output logic        init_request,
   output logic        clear_counters,
@@ -162,6 +168,9 @@
 
   assign host_mem_req = (state == MEMORY_REQUEST) && req_synced;
 
+  assign access_state   = state;
+  assign access_request = req_synced;
+
   // Write the registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -205,11 +214,13 @@
   end
 
   // Load read data for the fabric side
+  // Revision C: the mask's correction is zero except on a register read, where
+  // it gives the mask words at 0x28 to 0x38 and revision C's ID.
   assign memory_read_done = (state == MEMORY_BUSY) && host_mem_done && req_synced && !host_mem_write;
 
   always_ff @(posedge clk) begin
     if (register_read || memory_read_done) begin
-      held_rdata <= register_read ? register_rdata : host_mem_rdata;
+      held_rdata <= (register_read ? register_rdata : host_mem_rdata) ^ read_correction;
     end
   end
 
diff -ruN a/rtl/fofb_bpm_mask.sv b/rtl/fofb_bpm_mask.sv
--- a/rtl/fofb_bpm_mask.sv
+++ b/rtl/fofb_bpm_mask.sv
@@ -0,0 +1,119 @@
+// BPM disable mask (revision C)
+//
+// Holds one disable bit for each of the 144 BPMs, numbered 72 * plane + index,
+// in five register words at offsets 0x28 to 0x38. The unit reads every input
+// from a register of the access port or the orbit input, so that its cells
+// can be added to a routed design as they are synthesized here.
+
+module fofb_bpm_mask (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+
+  // Access port registers: state, synchronized request and the held access
+  input  logic [2:0]  access_state,
+  input  logic        access_request,
+  input  logic [15:2] access_address,
+  input  logic        access_write,
+  input  logic [31:0] access_wdata,
+
+  // Orbit input registers of the word accepted in the cycle before
+  input  logic        word_plane,
+  input  logic [6:0]  word_index,
+
+  // Residual of the word three cycles after its acceptance is zero
+  output logic        residual_zero,
+  // Exclusive-or pattern for the access port's read data register
+  output logic [31:0] read_correction
+);
+
+  // The access port's DECODE state, in which it writes and reads registers
+  localparam logic [2:0] ACCESS_DECODE = 3'd1;
+
+  localparam logic [3:0] INDEX_ID       = 4'h0;
+  localparam logic [3:0] INDEX_DISABLE0 = 4'ha;
+  localparam int         WORDS          = 5;
+
+  // The ID of revisions A and B (0x46424531) reads 0x46424532
+  localparam logic [31:0] ID_CHANGE = 32'h4642_4531 ^ 32'h4642_4532;
+
+  logic              register_access;
+  logic              register_write;
+  logic              register_read;
+  logic [3:0]        register_index;
+  logic [WORDS-1:0]  word_write;
+  logic [143:0]      mask;
+  logic [71:0]       plane_mask;
+  logic              selected;
+  logic [1:0]        disable_stage;
+  logic [31:0]       word_rdata;
+
+  // Decode the access as the access port does
+  assign register_access = (access_state == ACCESS_DECODE) && access_request && (access_address[15:6] == 10'd0);
+  assign register_write  = register_access && access_write;
+  assign register_read   = register_access && !access_write;
+  assign register_index  = access_address[5:2];
+
+  // Write the mask words through gated clocks, eight bits to a gate, so that
+  // no gated clock net has more than eight loads. BPM_DISABLE4 has 16 bits.
+  for (genvar word = 0; word < WORDS; word++) begin : gen_word
+    localparam int BITS  = (word == WORDS - 1) ? 16 : 32;
+    localparam int BYTES = BITS / 8;
+
+    assign word_write[word] = register_write && (register_index == INDEX_DISABLE0 + 4'(word));
+
+    for (genvar part = 0; part < BYTES; part++) begin : gen_byte
+      logic word_clock;
+
+      fofb_clock_gate u_write_gate (
+        .clk     (clk),
+        .enable  (word_write[word]),
+        .scan_en (scan_en),
+        .gclk    (word_clock)
+      );
+
+      always_ff @(posedge word_clock or negedge rst_n) begin
+        if (!rst_n) begin
+          mask[32 * word + 8 * part +: 8] <= 8'd0;
+        end else begin
+          mask[32 * word + 8 * part +: 8] <= access_wdata[8 * part +: 8];
+        end
+      end
+    end
+  end
+
+  // Select the word's bit in the cycle after its acceptance
+  // x_word_index and the plane register hold the word accepted in the cycle
+  // before. An index over 71 belongs to no word and selects nothing.
+  assign plane_mask = word_plane ? mask[143:72] : mask[71:0];
+  assign selected   = (word_index < 7'd72) ? plane_mask[word_index] : 1'b0;
+
+  // Carry the bit to the cycle in which the residual is formed
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      disable_stage <= '0;
+    end else begin
+      disable_stage <= {disable_stage[0], selected};
+    end
+  end
+
+  assign residual_zero = disable_stage[1];
+
+  // Form the read correction
+  // Revision A reads zero at 0x28 to 0x3C, so the mask word is the pattern
+  // there. Bits 31:16 of BPM_DISABLE4 and offset 0x3C read zero.
+  always_comb begin
+    case (register_index)
+      4'ha:    word_rdata = mask[31:0];
+      4'hb:    word_rdata = mask[63:32];
+      4'hc:    word_rdata = mask[95:64];
+      4'hd:    word_rdata = mask[127:96];
+      4'he:    word_rdata = {16'd0, mask[143:128]};
+      INDEX_ID: word_rdata = ID_CHANGE;
+      default: word_rdata = 32'd0;
+    endcase
+  end
+
+  assign read_correction = register_read ? word_rdata : 32'd0;
+
+endmodule
diff -ruN a/rtl/fofb_engine.sv b/rtl/fofb_engine.sv
--- a/rtl/fofb_engine.sv
+++ b/rtl/fofb_engine.sv
@@ -104,6 +104,11 @@
   logic        residual_valid;
   logic        residual_plane;
   logic signed [17:0] residual;
+  logic [2:0]  access_state;
+  logic        access_request;
+  logic [31:0] read_correction;
+  logic        word_plane;
+  logic        residual_zero;
   logic        item_valid;
   logic [7:0]  item_number;
   logic [23:0] item_value;
@@ -206,6 +211,9 @@
     .held_write     (held_write),
     .ack            (acknowledge),
     .held_rdata     (held_rdata),
+    .access_state   (access_state),
+    .access_request (access_request),
+    .read_correction (read_correction),
     .ctrl_enable    (ctrl_enable),
     .init_request   (init_request),
     .clear_counters (clear_counters),
@@ -342,12 +350,30 @@
     .target         (orbit_target),
     .x_word_valid   (x_word_valid),
     .x_word_index   (x_word_index),
+    .word_plane     (word_plane),
+    .residual_zero  (residual_zero),
     .residual_valid (residual_valid),
     .residual_plane (residual_plane),
     .residual       (residual),
     .y_stored       (y_stored)
   );
 
+  // BPM disable mask (revision C)
+  fofb_bpm_mask u_bpm_mask (
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
+    .access_state    (access_state),
+    .access_request  (access_request),
+    .access_address  (host_mem_addr),
+    .access_write    (host_mem_write),
+    .access_wdata    (host_mem_wdata),
+    .word_plane      (word_plane),
+    .word_index      (x_word_index),
+    .residual_zero   (residual_zero),
+    .read_correction (read_correction)
+  );
+
   // Feed write-back with zero predictions during initialization
   assign item_valid  = init_busy ? init_item_valid : drain_item_valid;
   assign item_number = init_busy ? init_item_number : drain_item_number;
diff -ruN a/rtl/fofb_orbit_input.sv b/rtl/fofb_orbit_input.sv
--- a/rtl/fofb_orbit_input.sv
+++ b/rtl/fofb_orbit_input.sv
@@ -25,6 +25,10 @@
   input  logic [23:0]        target,
   output logic               x_word_valid,
   output logic [6:0]         x_word_index,
+  // Revision C: plane of the word accepted in the cycle before, and the
+  // BPM disable mask's bit for the residual formed in this cycle
+  output logic               word_plane,
+  input  logic               residual_zero,
   output logic               residual_valid,
   output logic               residual_plane,
   output logic signed [17:0] residual,
@@ -222,6 +226,7 @@
 `endif
 
   assign x_word_valid = stage_valid[0] & ~stage_plane[0];
+  assign word_plane   = stage_plane[0];
 
   // Form the saturated residual
   assign difference = 25'(stage_position[2]) - 25'(signed'(target));
@@ -237,7 +242,9 @@
   always_ff @(posedge clk) begin
     residual_plane <= stage_plane[2];
     residual_final <= stage_final[2];
-    if (difference[24:17] == {8{difference[17]}}) begin
+    if (residual_zero) begin
+      residual <= '0;
+    end else if (difference[24:17] == {8{difference[17]}}) begin
       residual <= difference[17:0];
     end else if (difference[24]) begin
       residual <= -18'sd131072;
