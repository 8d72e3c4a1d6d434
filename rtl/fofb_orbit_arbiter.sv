// Orbit SRAM arbiter and write-back

module fofb_orbit_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        target_read,
  input  logic [8:0]  target_address,
  output logic [23:0] target,
`ifdef FOFB_GRADE_125
  output logic        port_free,
  output logic        port_free_next,
`else
  output logic        bpm_ready,
`endif
  input  logic        item_valid,
  input  logic [7:0]  item_number,
  input  logic [23:0] item_value,
  output logic        item_take,
  output logic        writeback_idle,
  input  logic        host_request,
  input  logic        host_write,
  input  logic [8:0]  host_word,
  input  logic [31:0] host_wdata,
  output logic        host_grant,
  output logic        host_done,
  output logic [31:0] host_rdata
);

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_START,
    HOST_WAIT,
    HOST_REFERENCE,
`ifdef FOFB_GRADE_125
    HOST_SUM,
`endif
    HOST_TARGET,
    HOST_FINISH
  } host_step_t;

  host_step_t  host_step;
  host_step_t  host_next;
  logic        host_reserve;
  logic        reference_write;
  logic        hold;
  logic        hold_next;
  logic [1:0]  phase;
  logic        current_valid;
  logic [7:0]  current_number;
  logic [23:0] current_value;
  logic        pending_valid;
  logic [7:0]  pending_number;
  logic [23:0] pending_value;
  logic        read_reference;
  logic        write_prediction;
  logic        write_target;
  logic [23:0] target_addend;
  logic [24:0] target_sum;
  logic [23:0] target_value;
  logic        port_enable;
  logic        port_write;
  logic [8:0]  port_address;
  logic [31:0] port_wdata;
  logic        enable;
  logic        write;
  logic [8:0]  address;
  logic [31:0] wdata;
  logic        read_done;
  logic        capture_clock;
  logic [31:0] macro_rdata;
  logic [31:0] read_data;
`ifdef FOFB_GRADE_125
  logic [23:0] reference_target;
`endif

  // Sequence host accesses
  assign reference_write = host_write & (host_word < 9'd144);
  assign host_reserve    = host_request & writeback_idle & ~item_valid;
  assign host_grant      = (host_step == HOST_START) & host_request;

  always_comb begin
    host_next = host_step;
    case (host_step)
      HOST_IDLE: begin
        if (host_reserve) begin
          host_next = HOST_START;
        end
      end
      HOST_START: begin
        host_next = host_request ? HOST_WAIT : HOST_IDLE;
      end
      HOST_WAIT: begin
        host_next = (host_write & ~reference_write) ? HOST_IDLE : HOST_REFERENCE;
      end
`ifdef FOFB_GRADE_125
      HOST_REFERENCE: begin
        host_next = reference_write ? HOST_SUM : HOST_TARGET;
      end
      HOST_SUM: begin
        host_next = HOST_TARGET;
      end
`else
      HOST_REFERENCE: begin
        host_next = HOST_TARGET;
      end
`endif
      HOST_TARGET: begin
        host_next = reference_write ? HOST_FINISH : HOST_IDLE;
      end
      default: begin
        host_next = HOST_IDLE;
      end
    endcase
  end

  // Hold BPM words off in the host cycles
  assign hold_next = (host_next == HOST_START)
                   | (reference_write & ((host_next == HOST_REFERENCE) | (host_next == HOST_TARGET)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_step <= HOST_IDLE;
      hold      <= 1'b0;
    end else begin
      host_step <= host_next;
      hold      <= hold_next;
    end
  end

`ifdef FOFB_GRADE_125
  assign port_free      = ~hold;
  assign port_free_next = ~hold_next;
`else
  assign bpm_ready  = rst_n & ~hold;
`endif
  assign host_done  = ((host_step == HOST_WAIT) & host_write & ~reference_write)
                    | ((host_step == HOST_TARGET) & ~host_write)
                    | (host_step == HOST_FINISH);
  assign host_rdata = read_data;
  assign target     = read_data[23:0];

  // Schedule write-back slots
  // A reference read in slot 0 reaches the target write four cycles later,
  // in slot 1 after the prediction write, so the items overlap by one.
  assign item_take        = (phase == 2'd0) & item_valid & (host_step == HOST_IDLE);
  assign read_reference   = item_take;
  assign write_target     = (phase == 2'd1) & pending_valid;
  assign write_prediction = (phase == 2'd2) & current_valid;
  assign writeback_idle   = ~current_valid & ~pending_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= '0;
      current_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      if (item_take || write_prediction) begin
        current_valid <= item_take;
      end
      if (write_prediction || write_target) begin
        pending_valid <= write_prediction;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (item_take) begin
      current_number <= item_number;
      current_value  <= item_value;
    end
    if (write_prediction) begin
      pending_number <= current_number;
      pending_value  <= current_value;
    end
  end

  // Saturate reference plus prediction
`ifdef FOFB_GRADE_125
  assign target_addend = (host_step == HOST_SUM) ? host_wdata[23:0] : pending_value;
`else
  assign target_addend = (host_step == HOST_TARGET) ? host_wdata[23:0] : pending_value;
`endif
  assign target_sum    = 25'(signed'(read_data[23:0])) + 25'(signed'(target_addend));

  always_comb begin
    if (target_sum[24] == target_sum[23]) begin
      target_value = target_sum[23:0];
    end else if (target_sum[24]) begin
      target_value = 24'h800000;
    end else begin
      target_value = 24'h7fffff;
    end
  end

`ifdef FOFB_GRADE_125
  // Register the target of a reference write
  // The prediction that the write read at its grant stands in read_data in
  // the cycle after the reference write, so the sum is registered then and
  // written one cycle later.
  always_ff @(posedge clk) begin
    if (host_step == HOST_SUM) begin
      reference_target <= target_value;
    end
  end

  // Check that a reference write runs alone
  // A write-back of the same BPM between the prediction read and the target
  // write would leave a target made from the old prediction.
  reference_write_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (host_step != HOST_IDLE) && reference_write |-> !item_take && writeback_idle);

`endif
  // Select the port access
  always_comb begin
    port_enable  = 1'b1;
    port_write   = 1'b0;
    port_address = target_address;
    port_wdata   = {{8{target_value[23]}}, target_value};
    if (host_grant) begin
      port_write   = host_write & ~reference_write;
      port_address = reference_write ? host_word + 9'd144 : host_word;
      port_wdata   = host_wdata;
    end else if ((host_step == HOST_REFERENCE) & reference_write) begin
      port_write   = 1'b1;
      port_address = host_word;
      port_wdata   = host_wdata;
    end else if ((host_step == HOST_TARGET) & reference_write) begin
      port_write   = 1'b1;
      port_address = host_word + 9'd288;
`ifdef FOFB_GRADE_125
      port_wdata   = {{8{reference_target[23]}}, reference_target};
`endif
    end else if (read_reference) begin
      port_address = {1'b0, item_number};
    end else if (write_target) begin
      port_write   = 1'b1;
      port_address = {1'b0, pending_number} + 9'd288;
    end else if (write_prediction) begin
      port_write   = 1'b1;
      port_address = {1'b0, current_number} + 9'd144;
      port_wdata   = {{8{current_value[23]}}, current_value};
    end else if (!target_read) begin
      port_enable  = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable    <= 1'b0;
      write     <= 1'b0;
      read_done <= 1'b0;
    end else begin
      enable    <= port_enable;
      write     <= port_enable & port_write;
      read_done <= enable & ~write;
    end
  end

  always_ff @(posedge clk) begin
    if (port_enable) begin
      address <= port_address;
    end
    if (port_enable & port_write) begin
      wdata <= port_wdata;
    end
  end

  // Capture the macro output at its pin edge
  fofb_sram_512x32 u_sram (
    .clk      (clk),
    .enable   (enable),
    .write    (write),
    .addr     (address),
    .wdata    (wdata),
    .bit_mask ('1),
    .rdata    (macro_rdata)
  );

  fofb_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= macro_rdata;
  end

endmodule
