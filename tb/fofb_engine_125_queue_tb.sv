// Read queue testbench of the 125 MHz grade

module fofb_engine_125_queue_tb;

  import fofb_model_pkg::*;

  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real HCLK_PHASE_NS = 4.3;
  localparam real CLK_DRIVE_NS = 1.0;
  localparam real HCLK_DRIVE_NS = 2.0;
  localparam real RESET_NS = 200.0;
  // Four hclk cycles and a little more, since a reset with clk stopped has no clk cycles to count
  localparam real RESET_MINIMUM_NS = 80.2;
  localparam real WATCHDOG_US = 5000.0;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;

  // Host accesses are started only while fewer words than this are taken, so that every
  // one of them is granted while the sample's words still stream in
  localparam int ACCESS_WORD_LIMIT = 96;
  localparam int ACCESS_LIMIT = 12;

  // Ports
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic bpm_valid;
  logic bpm_ready;
  logic [31:0] bpm_data;
  logic sample_tick;
  logic setpoint_valid;
  logic setpoint_ready;
  logic [31:0] setpoint_data;
  logic hsel;
  logic [15:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  fofb_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .bpm_valid(bpm_valid),
    .bpm_ready(bpm_ready),
    .bpm_data(bpm_data),
    .sample_tick(sample_tick),
    .setpoint_valid(setpoint_valid),
    .setpoint_ready(setpoint_ready),
    .setpoint_data(setpoint_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The engine is the only slave on the bus
  assign hready = hreadyout;

  fofb_model model;
  int errors = 0;
  int seed = 1;
  real clk_period_ns = 8.0;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    if (errors >= 20) finish_bench();
  endfunction

  function automatic void finish_bench();
    if (errors == 0 && model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d bench errors, %0d model errors", errors, model.errors);
      $error("bench failed");
    end
    $finish;
  endfunction

  function automatic void announce(string what);
    $display("[%0t] %s", $time, what);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Clocks. clk_stopped holds clk low after its next falling edge.
  bit clk_stopped = 0;

  initial begin
    clk = 0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      if (clk || !clk_stopped) clk = ~clk;
    end
  end

  initial begin
    hclk = 0;
    #(HCLK_PHASE_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  //------------------------------------------------------------------
  // Port activity, sampled at the falling edge of clk and acted on at the rising edge

  int unsigned cycle = 0;
  int core_reset_cycles = 0;
  int core_run_cycles = 0;
  bit core_was_reset = 0;

  bit bpm_take = 0;
  logic [31:0] bpm_take_data = '0;
  bit tick_seen = 0;
  bit setpoint_take = 0;
  logic [31:0] setpoint_take_data = '0;

  // Current sample as the ports show it
  int ticks_seen = 0;
  int sample_words = 0;
  int sample_drops = 0;
  int unsigned first_word_cycle = 0;
  int unsigned input_done_cycle = 0;
  int unsigned window_until = 0;
  logic [31:0] received[CORRECTORS];
  bit received_valid[CORRECTORS];
  int setpoint_misses = 0;

  // Host accesses to the orbit SRAM that are open, and the last cycle that one may still hold it
  int orbit_open = 0;
  int unsigned orbit_quiet_after = 0;
  int ready_low_run = 0;

  always @(negedge clk) begin
    bpm_take = bpm_valid === 1'b1 && bpm_ready === 1'b1;
    bpm_take_data = bpm_data;
    tick_seen = sample_tick === 1'b1;
    setpoint_take = setpoint_valid === 1'b1 && setpoint_ready === 1'b1;
    setpoint_take_data = setpoint_data;
    check_ready();
  end

  always @(negedge rst_n) begin
    core_run_cycles = 0;
    if (model != null) model.core_reset();
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      core_reset_cycles++;
      core_run_cycles = 0;
      if (core_reset_cycles >= 3) core_was_reset = 1;
    end else begin
      core_reset_cycles = 0;
      core_run_cycles++;
    end
    // The stream never offers a word in a tick's cycle, so the word goes first
    if (rst_n && core_was_reset) begin
      if (bpm_take) on_word(bpm_take_data);
      if (tick_seen) on_tick();
      if (setpoint_take) on_setpoint(setpoint_take_data);
    end
  end

  // Check the rule for bpm_ready and count its drops during the input
  // A drop is allowed only while a host access may hold the orbit SRAM, and while a sample
  // takes input or within four cycles of its last word, while reads may still wait.
  function automatic void check_ready();
    if (!rst_n) begin
      if (core_reset_cycles >= 3 && bpm_ready !== 1'b0) fail("bpm_ready high while the core is in reset");
      if (core_reset_cycles >= 3 && setpoint_valid !== 1'b0) fail("setpoint_valid high while the core is in reset");
      ready_low_run = 0;
      return;
    end
    if (core_run_cycles < 4 || model == null) begin
      ready_low_run = 0;
      return;
    end
    if (bpm_ready === 1'b1) begin
      ready_low_run = 0;
      return;
    end
    ready_low_run++;
    if (bpm_ready !== 1'b0) fail("bpm_ready unknown");
    if (ready_low_run == 2) fail("bpm_ready low two cycles in a row");
    if (orbit_open == 0 && cycle > orbit_quiet_after) fail("bpm_ready low with no host access to the orbit SRAM");
    else if (model.phase != PHASE_INPUT && cycle > window_until) fail("bpm_ready low while no sample takes input");
    if (model.phase == PHASE_INPUT && sample_words > 0) sample_drops++;
  endfunction

  function automatic void start_sample_record();
    sample_words = 0;
    sample_drops = 0;
    foreach (received_valid[k]) received_valid[k] = 0;
  endfunction

  function automatic void on_word(logic [31:0] data);
    phase_e phase_before;
    phase_before = model.phase;
    if (phase_before == PHASE_INPUT) begin
      if (sample_words == 0) first_word_cycle = cycle;
      sample_words++;
    end
    model.bpm_word(data);
    if (phase_before == PHASE_INPUT && model.phase != PHASE_INPUT) begin
      input_done_cycle = cycle;
      window_until = cycle + 4;
    end
  endfunction

  function automatic void on_tick();
    phase_e phase_before;
    phase_before = model.phase;
    ticks_seen++;
    model.tick();
    if (model.phase == PHASE_INPUT) start_sample_record();
    if (phase_before == PHASE_INPUT) window_until = cycle + 4;
  endfunction

  function automatic void on_setpoint(logic [31:0] data);
    logic [31:0] expected;
    if (data[31:24] < CORRECTORS) begin
      received[data[31:24]] = data;
      received_valid[data[31:24]] = 1;
    end
    if (model.pending_setpoints() == 0) begin
      fail($sformatf("unexpected setpoint word %08h", data));
      return;
    end
    if (!model.check_setpoint(data, expected)) begin
      setpoint_misses++;
      if (setpoint_misses <= 4) fail($sformatf("setpoint word %08h, expected %08h", data, expected));
    end
  endfunction

  //------------------------------------------------------------------
  // BPM stream, driven after the rising edge of clk

  typedef struct {
    bit tick;
    logic [31:0] data;
    int gap;
  } stream_item_t;

  stream_item_t stream[$];

  initial begin
    bpm_valid = 0;
    bpm_data = '0;
    sample_tick = 0;
    setpoint_ready = 1;
    forever begin
      @(posedge clk);
      #(CLK_DRIVE_NS);
      drive_stream();
    end
  end

  function automatic void drive_stream();
    stream_item_t item;
    if (bpm_valid && bpm_take) bpm_valid = 0;
    sample_tick = 0;
    if (bpm_valid) return;
    bpm_data = $urandom;
    if (stream.size() == 0) return;
    if (stream[0].gap > 0) begin
      stream[0].gap--;
      return;
    end
    item = stream.pop_front();
    if (item.tick) begin
      sample_tick = 1;
    end else begin
      bpm_valid = 1;
      bpm_data = item.data;
    end
  endfunction

  function automatic void push_tick();
    stream_item_t item;
    item.tick = 1;
    item.data = '0;
    item.gap = 0;
    stream.push_back(item);
  endfunction

  function automatic void push_word(logic [31:0] data, int gap = 0);
    stream_item_t item;
    item.tick = 0;
    item.data = data;
    item.gap = gap;
    stream.push_back(item);
  endfunction

  function automatic bit stream_idle();
    return stream.size() == 0 && !bpm_valid && !sample_tick;
  endfunction

  //------------------------------------------------------------------
  // AHB-Lite master, one transfer in its data phase and the next in its address phase

  typedef struct {
    logic [15:0] address;
    bit write;
    logic [31:0] data;
    bit check;
    bit may_fail;
    int response;
    logic [31:0] rdata;
    int unsigned start_cycle;
    int unsigned end_cycle;
  } ahb_op_t;

  typedef ahb_op_t ahb_ops_t[$];

  int hcycles_after_reset = 0;

  always @(posedge hclk) begin
    if (hresetn) hcycles_after_reset++;
    else hcycles_after_reset = 0;
  end

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hburst = '0;
    hprot = '0;
    hwdata = '0;
  end

  function automatic ahb_op_t new_op(logic [15:0] address, bit write, logic [31:0] data, bit check = 1);
    ahb_op_t op;
    op.address = address;
    op.write = write;
    op.data = data;
    op.check = check;
    op.may_fail = 0;
    op.response = -1;
    op.rdata = '0;
    op.start_cycle = 0;
    op.end_cycle = 0;
    return op;
  endfunction

  function automatic void drive_address(ahb_op_t op);
    hsel = 1;
    haddr = op.address;
    htrans = 2'b10;
    hwrite = op.write;
    hsize = 3'd2;
    if (region_of(op.address) == REGION_ORBIT) orbit_open++;
  endfunction

  function automatic void drive_idle();
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
  endfunction

  // Check a read where the model knows the word
  function automatic void check_read(logic [15:0] address, logic [31:0] data);
    logic [31:0] expected;
    logic [31:0] mask;
    if (!model.read(address, expected, mask)) return;
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %04h gave %08h, expected %08h", address, data, expected));
  endfunction

  function automatic void complete(inout ahb_op_t op, input bit error, input logic [31:0] data);
    op.response = error ? RESPONSE_ERROR : RESPONSE_OKAY;
    op.rdata = data;
    op.end_cycle = cycle;
    if (region_of(op.address) == REGION_ORBIT) begin
      orbit_open--;
      orbit_quiet_after = cycle + 3;
    end
    if (op.response != RESPONSE_OKAY) begin
      if (!op.may_fail) fail($sformatf("%s of %04h answered ERROR", op.write ? "write" : "read", op.address));
    end else if (op.write) begin
      model.write(op.address, op.data);
    end else if (op.check) begin
      check_read(op.address, op.rdata);
    end
  endfunction

  task automatic ahb_run(ref ahb_op_t ops[$]);
    bit ready;
    bit error;
    logic [31:0] data;
    if (ops.size() == 0) return;
    while (!hresetn || hcycles_after_reset < 4) @(posedge hclk);
    @(posedge hclk);
    #(HCLK_DRIVE_NS);
    drive_address(ops[0]);
    do begin
      @(negedge hclk);
      ready = hready;
      @(posedge hclk);
    end while (!ready);
    ops[0].start_cycle = cycle;
    for (int position = 0; position < ops.size(); position++) begin
      #(HCLK_DRIVE_NS);
      hwdata = ops[position].write ? ops[position].data : $urandom;
      if (position + 1 < ops.size()) drive_address(ops[position + 1]);
      else drive_idle();
      do begin
        @(negedge hclk);
        ready = hready;
        error = hresp;
        data = hrdata;
        @(posedge hclk);
      end while (!ready);
      complete(ops[position], error, data);
      if (position + 1 < ops.size()) ops[position + 1].start_cycle = cycle;
    end
  endtask

  task automatic access(logic [15:0] address, bit write, logic [31:0] data, output ahb_op_t op,
                        input bit check = 1, input bit may_fail = 0);
    ahb_ops_t ops;
    op = new_op(address, write, data, check);
    op.may_fail = may_fail;
    ops.push_back(op);
    ahb_run(ops);
    op = ops[0];
  endtask

  task automatic write_words(logic [15:0] addresses[$], logic [31:0] values[$]);
    ahb_ops_t ops;
    foreach (addresses[position]) ops.push_back(new_op(addresses[position], 1, values[position]));
    ahb_run(ops);
  endtask

  task automatic read_words(logic [15:0] addresses[$]);
    ahb_ops_t ops;
    foreach (addresses[position]) ops.push_back(new_op(addresses[position], 0, '0));
    ahb_run(ops);
  endtask

  // Read STATUS, and accept the values of a phase that moved while the read was in flight
  task automatic read_status(output logic [31:0] value);
    ahb_op_t op;
    phase_e phase_before;
    phase_before = model.phase;
    access(REG_STATUS, 0, '0, op, 0);
    value = op.rdata;
    if (op.response != RESPONSE_OKAY) return;
    if (phase_before == PHASE_INPUT && model.phase == PHASE_RUNNING && (value == 2 || value == 6)) return;
    if (phase_before == PHASE_IDLE && model.phase == PHASE_INPUT && (value == 0 || value == 2)) return;
    if (!model.check_status(value)) fail($sformatf("STATUS %08h in phase %s", value, model.phase.name()));
  endtask

  task automatic wait_idle(int limit = 40000);
    logic [31:0] value;
    int unsigned start;
    start = cycle;
    do begin
      read_status(value);
      if (cycle - start > limit) begin
        fail($sformatf("engine not idle %0d cycles on, STATUS %08h", limit, value));
        return;
      end
    end while (!(value == 0 && model.idle()));
  endtask

  // Read ID until the core-reset status clears
  task automatic wait_core_ready();
    ahb_op_t op;
    for (int tries = 0; tries < 200; tries++) begin
      access(REG_ID, 0, '0, op, 1, 1);
      if (op.response == RESPONSE_OKAY) return;
    end
    fail("core-reset status never cleared");
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  //------------------------------------------------------------------
  // Contents
  // Each controller row has 1 at one BPM and 256 at a second one, so that each setpoint
  // carries two residuals of 8 bits. With every residual below 256, the setpoints give
  // back each word's residual, and with it which word reached which place.

  logic [31:0] coef_image[COEF_MACROS][USED_ROWS];
  int tag[BPMS];

  // Give the BPM of the plane whose residual reaches corrector j's low and high byte
  function automatic int low_bpm(int j);
    return j;
  endfunction

  function automatic int high_bpm(int j);
    return (j < PLANE_BPMS - PLANE_CORRECTORS) ? j + PLANE_CORRECTORS : -1;
  endfunction

  function automatic void place_coefficient(int word, int lane, logic [15:0] value);
    int macro;
    int row;
    macro = coefficient_macro(word, lane);
    row = coefficient_row(word, lane);
    coef_image[macro][row][coefficient_bit(word, lane) +: 16] = value;
  endfunction

  function automatic void build_coefficients();
    int pass;
    int lane;
    int j;
    foreach (coef_image[macro, row]) coef_image[macro][row] = '0;
    for (int k = 0; k < CORRECTORS; k++) begin
      pass = k / LANES;
      lane = k % LANES;
      j = k % PLANE_CORRECTORS;
      place_coefficient(controller_word(pass, low_bpm(j)), lane, 16'd1);
      if (high_bpm(j) >= 0) place_coefficient(controller_word(pass, high_bpm(j)), lane, 16'd256);
    end
  endfunction

  task automatic load_memories();
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    announce("loading references, scratch words, parameters and coefficients");
    for (int n = 0; n < BPMS; n++) begin
      addresses.push_back(orbit_address(n));
      values.push_back(word_of(longint'($urandom % (1 << 21)) - (1 << 20)));
    end
    for (int word = 432; word < 512; word++) begin
      addresses.push_back(orbit_address(word));
      values.push_back($urandom);
    end
    // Pole 0, gain 1.0, clamp and rate limit at full scale: the setpoint is the kick
    for (int k = 0; k < CORRECTORS; k++) begin
      addresses.push_back(state_address(k, 0));
      values.push_back(32'h1000_0000);
      addresses.push_back(state_address(k, 1));
      values.push_back(32'hFFFF_FFFF);
    end
    addresses.push_back(REG_SHIFT);
    values.push_back(32'h0);
    write_words(addresses, values);
    build_coefficients();
    for (int macro = 0; macro < COEF_MACROS; macro++) begin
      addresses.delete();
      values.delete();
      for (int row = 0; row < USED_ROWS; row++) begin
        addresses.push_back(coef_address(macro, row));
        values.push_back(coef_image[macro][row]);
      end
      write_words(addresses, values);
    end
    announce("loaded");
  endtask

  //------------------------------------------------------------------
  // Samples

  // Draw 72 distinct tags a plane, x below 128 and y from 128, for the residuals
  function automatic void draw_tags();
    int pool[128];
    int other;
    int swap;
    for (int plane = 0; plane < 2; plane++) begin
      foreach (pool[value]) pool[value] = value + 128 * plane;
      for (int position = 0; position < PLANE_BPMS; position++) begin
        other = random_range(position, 127);
        swap = pool[position];
        pool[position] = pool[other];
        pool[other] = swap;
        tag[PLANE_BPMS * plane + position] = pool[position];
      end
    end
  endfunction

  // Give BPM n's word, its position its target plus its tag
  function automatic logic [31:0] bpm_word(int n);
    longint target;
    target = sign_extend(model.orbit[TARGET_BASE + n], 24);
    return {n >= PLANE_BPMS, 7'(n % PLANE_BPMS), 24'(target + tag[n])};
  endfunction

  function automatic void push_words(int first, int count, int gap_percent = 0);
    for (int n = first; n < first + count; n++)
      push_word(bpm_word(n), (gap_percent > 0 && random_range(0, 99) < gap_percent) ? random_range(1, 3) : 0);
  endfunction

  task automatic wait_for(string what, ref int counter, input int target, input int limit = 20000);
    int waited;
    waited = 0;
    while (counter < target) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: waited %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_input_done(string label);
    int waited;
    waited = 0;
    while (model.phase == PHASE_INPUT) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: input not complete after %0d words", label, sample_words));
        return;
      end
    end
  endtask

  task automatic wait_setpoints(string label);
    int waited;
    waited = 0;
    while (model.pending_setpoints() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("%s: %0d setpoints missing", label, model.pending_setpoints()));
        model.setpoints.delete();
        return;
      end
    end
  endtask

  function automatic string join_list(int values[$]);
    string text;
    text = "";
    foreach (values[position]) text = {text, $sformatf(" %0d", values[position])};
    return (values.size() == 0) ? " none" : text;
  endfunction

  // Read each residual back from the setpoints, and name the words that were lost,
  // repeated or moved to another place
  function automatic void check_word_order(string label);
    string plane_name;
    int j;
    int found;
    int residual;
    longint value;
    int uses[PLANE_BPMS];
    int lost[$];
    int repeated[$];
    int moved[$];
    int unreadable;
    for (int plane = 0; plane < 2; plane++) begin
      plane_name = plane ? "y" : "x";
      foreach (uses[word]) uses[word] = 0;
      lost.delete();
      repeated.delete();
      moved.delete();
      unreadable = 0;
      for (int position = 0; position < PLANE_BPMS; position++) begin
        j = (position < PLANE_CORRECTORS) ? position : position - PLANE_CORRECTORS;
        if (!received_valid[PLANE_CORRECTORS * plane + j]) begin
          unreadable++;
          continue;
        end
        value = sign_extend(received[PLANE_CORRECTORS * plane + j], 24);
        if (value < 0 || value > 65535 || (high_bpm(j) < 0 && value > 255)) begin
          unreadable++;
          continue;
        end
        residual = (position < PLANE_CORRECTORS) ? int'(value % 256) : int'(value / 256);
        found = -1;
        for (int word = 0; word < PLANE_BPMS; word++)
          if (tag[PLANE_BPMS * plane + word] == residual) found = word;
        if (found < 0) begin
          unreadable++;
          continue;
        end
        uses[found]++;
        if (found != position) moved.push_back(position);
      end
      foreach (uses[word]) begin
        if (uses[word] == 0) lost.push_back(word);
        if (uses[word] > 1) repeated.push_back(word);
      end
      if (unreadable == 0 && moved.size() == 0) continue;
      if (lost.size() == 0 && repeated.size() == 0 && unreadable == 0)
        fail($sformatf("%s: %s words reordered, places%s hold other words", label, plane_name, join_list(moved)));
      else
        fail($sformatf("%s: %s words lost%s, repeated%s, out of place%s, %0d places unreadable", label, plane_name,
                       join_list(lost), join_list(repeated), join_list(moved), unreadable));
    end
  endfunction

  // Finish a sample whose input is under way, and check its setpoints, word order and counts
  task automatic finish_sample(string label);
    logic [31:0] value;
    ahb_op_t op;
    wait_input_done(label);
    wait_setpoints(label);
    wait_idle();
    check_word_order(label);
    access(REG_SAMPLE_CYCLES, 0, '0, op, 0);
    model.note_sample_cycles(op.rdata);
    $display("[%0t] %s: %0d words, bpm_ready low in %0d cycles of the input, SAMPLE_CYCLES %0d", $time, label,
             sample_words, sample_drops, op.rdata);
  endtask

  // Host accesses during the input
  typedef enum int {
    PLAN_NONE, PLAN_ONE_READ, PLAN_ONE_REFERENCE, PLAN_READS, PLAN_MIXED
  } plan_e;

  // Give the orbit SRAM cycles that an access holds: a reference write holds three
  function automatic int orbit_holds(ahb_op_t op);
    int word;
    if (region_of(op.address) != REGION_ORBIT) return 0;
    word = (op.address - ORBIT_BASE) >> 2;
    return (op.write && word < BPMS) ? 3 : 1;
  endfunction

  // Mixed accesses take turns on and off the orbit SRAM, so that any four in a row hold it twice
  function automatic ahb_op_t planned_access(plan_e plan, int number);
    int n;
    int kind;
    n = random_range(0, BPMS - 1);
    kind = (plan == PLAN_ONE_REFERENCE) ? 2 : (plan == PLAN_MIXED) ? number % 7 : 0;
    case (kind)
      0: return new_op(orbit_address(random_range(0, 1) ? n : TARGET_BASE + n), 0, '0);
      1: return new_op(REG_ID, 0, '0);
      2: return new_op(orbit_address(n), 1, model.orbit[n]);
      3: return new_op(coef_address(random_range(0, COEF_MACROS - 1), random_range(0, USED_ROWS - 1)), 0, '0);
      4: return new_op(orbit_address(random_range(432, 511)), 1, $urandom);
      5: return new_op(state_address(random_range(0, CORRECTORS - 1), random_range(0, 1)), 0, '0);
      default: return new_op(orbit_address(random_range(432, 511)), 0, '0);
    endcase
  endfunction

  // Run a sample at one word a cycle with host accesses after its first word
  // With the stream unbroken and the queue empty at the tick, the first orbit SRAM cycle
  // of the host queues one read, and every later one finds a read waiting, so bpm_ready
  // is low exactly once for each host cycle after the first.
  task automatic run_sample(string label, plan_e plan, int gap_percent = 0, int extra_words = 0, int first_access = 0);
    int ticks_before;
    int holds;
    int expected;
    bit in_window;
    ahb_ops_t ops;
    ahb_op_t op;
    ticks_before = ticks_seen;
    draw_tags();
    push_tick();
    push_words(0, BPMS, gap_percent);
    for (int n = 0; n < extra_words; n++) push_word({1'b0, 7'(n % PLANE_BPMS), 24'($urandom)}, 5);
    wait_for({label, ": tick"}, ticks_seen, ticks_before + 1);
    wait_for({label, ": first word"}, sample_words, 1);
    holds = 0;
    in_window = 1;
    for (int number = 0; plan != PLAN_NONE && number < ACCESS_LIMIT && sample_words < ACCESS_WORD_LIMIT; number++) begin
      ops.delete();
      ops.push_back(planned_access(plan, first_access + number));
      ahb_run(ops);
      holds += orbit_holds(ops[0]);
      if (ops[0].start_cycle <= first_word_cycle) in_window = 0;
      if (plan == PLAN_ONE_READ || plan == PLAN_ONE_REFERENCE) break;
    end
    wait_input_done(label);
    if (ops.size() > 0 && ops[0].end_cycle >= input_done_cycle) in_window = 0;

    // Read while the extra words are discarded, so that bpm_ready must stay high
    repeat (extra_words / 4) access(orbit_address(random_range(432, 511)), 0, '0, op);
    expected = (holds > 0) ? holds - 1 : 0;
    if (gap_percent == 0 && !in_window)
      fail($sformatf("%s: a host access ran outside the input, so bpm_ready's drops were not counted", label));
    if (gap_percent == 0 && in_window) begin
      if (sample_drops != expected)
        fail($sformatf("%s: bpm_ready low in %0d cycles of the input, expected %0d for %0d host cycles on the orbit SRAM",
                       label, sample_drops, expected, holds));
    end else if (sample_drops > holds) begin
      fail($sformatf("%s: bpm_ready low in %0d cycles of the input, more than the %0d host cycles on the orbit SRAM",
                     label, sample_drops, holds));
    end
    if ((plan == PLAN_READS || plan == PLAN_MIXED) && holds < 2)
      fail($sformatf("%s: %0d host cycles on the orbit SRAM during the input, too few to fill the read queue", label, holds));
    finish_sample(label);
  endtask

  //------------------------------------------------------------------
  // Registers

  task automatic check_registers();
    logic [15:0] addresses[$];
    addresses = '{REG_ID, REG_CONTROL, REG_SHIFT, REG_SAMPLES, REG_OVERRUNS, REG_ABANDONED, REG_BAD_WORDS,
                  REG_DISCARDED, REG_SAMPLE_CYCLES};
    read_words(addresses);
  endtask

  task automatic enable_engine();
    ahb_op_t op;
    access(REG_CONTROL, 1, 32'h1, op);
  endtask

  task automatic power_on();
    rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    #(RESET_NS);
    @(posedge hclk);
    #1.0;
    hresetn = 1;
    #(RESET_NS / 2.0);
    rst_n = 1;
    wait_core_ready();
    check_registers();
  endtask

  // Reset the core in test mode with clk stopped, a given number of clk edges after the
  // tick that abandons a sample. The reset alone must then clear what the tick has set,
  // and the event counters must read zero after it.
  task automatic abandon_and_reset(int edges);
    string label;
    int ticks_before;
    ahb_op_t op;
    label = $sformatf("core reset with clk stopped %0d edges after an abandoning tick", edges);
    announce(label);
    ticks_before = ticks_seen;
    draw_tags();
    push_tick();
    push_words(0, 40);
    wait_for({label, ": tick"}, ticks_seen, ticks_before + 1);
    wait_for({label, ": words"}, sample_words, 40);
    wait_clk(4);
    #(CLK_DRIVE_NS + 2.0);
    test_mode = 1;
    push_tick();
    do begin
      @(posedge clk);
      #(CLK_DRIVE_NS + 0.5);
    end while (sample_tick !== 1'b1);
    repeat (edges) @(posedge clk);
    #0.5;
    clk_stopped = 1;
    #(clk_period_ns);
    rst_n = 0;
    #(RESET_MINIMUM_NS);
    rst_n = 1;
    #(clk_period_ns);
    clk_stopped = 0;
    repeat (4) @(posedge clk);
    #(CLK_DRIVE_NS);
    test_mode = 0;
    wait_core_ready();
    access(REG_ABANDONED, 0, '0, op, 0);
    if (op.response == RESPONSE_OKAY && op.rdata !== 32'h0)
      fail($sformatf("%s: ABANDONED reads %0d after the reset", label, op.rdata));
    check_registers();
    wait_idle();
    enable_engine();
  endtask

  //------------------------------------------------------------------
  // Run

  task automatic run_bench();
    int ticks_before;
    ahb_op_t op;
    logic [15:0] addresses[$];

    power_on();
    load_memories();
    wait_idle();
    enable_engine();

    announce("samples at one word a cycle: no host access, one read, one reference write");
    run_sample("no host access", PLAN_NONE);
    run_sample("one read", PLAN_ONE_READ);
    run_sample("one reference write", PLAN_ONE_REFERENCE);

    announce("read queue filled by host reads during the input");
    for (int trial = 0; trial < 3; trial++) run_sample($sformatf("reads %0d", trial), PLAN_READS);

    announce("read queue filled by reads, writes and reference writes, with register, coefficient and state reads between");
    for (int trial = 0; trial < 3; trial++) run_sample($sformatf("mixed %0d", trial), PLAN_MIXED, 0, trial * 10, trial * 3);

    announce("gaps in the stream with host reads");
    for (int trial = 0; trial < 2; trial++) run_sample($sformatf("gaps %0d", trial), PLAN_READS, 8);

    announce("host reads while no sample takes input: bpm_ready stays high and words are discarded");
    for (int n = 0; n < 30; n++) push_word(bpm_word(n), 7);
    for (int n = 0; n < 12; n++) addresses.push_back(orbit_address(random_range(0, 511)));
    read_words(addresses);
    while (!stream_idle()) @(posedge clk);
    check_registers();

    announce("a tick during the input while reads wait, then a whole sample");
    ticks_before = ticks_seen;
    draw_tags();
    push_tick();
    push_words(0, 60);
    draw_tags();
    push_tick();
    push_words(0, BPMS);
    wait_for("abandoned sample: tick", ticks_seen, ticks_before + 1);
    wait_for("abandoned sample: first word", sample_words, 1);
    while (ticks_seen < ticks_before + 2 || sample_words < 40) begin
      access(orbit_address(random_range(432, 511)), 0, '0, op);
      if (sample_words >= ACCESS_WORD_LIMIT) break;
    end
    finish_sample("after an abandoned sample");
    check_registers();

    for (int edges = 1; edges <= 3; edges++) abandon_and_reset(edges);
    run_sample("after the core resets", PLAN_MIXED);
    check_registers();
  endtask

  initial begin
    model = new();
    rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!layout_is_complete()) fail("model's coefficient layout leaves a slot empty or fills one twice");
    $display("[%0t] read queue bench, seed %0d, clk %0.3f ns", $time, seed, clk_period_ns);
    fork
      begin
        #(WATCHDOG_US * 1000.0);
        fail($sformatf("watchdog: no verdict after %0.0f us", WATCHDOG_US));
        finish_bench();
      end
    join_none
    run_bench();
    repeat (20) @(posedge clk);
    if (model.pending_setpoints() != 0) fail($sformatf("%0d setpoints never sent", model.pending_setpoints()));
    finish_bench();
  end

endmodule
