// State SRAM arbiter

module fofb_state_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        unit_valid,
  input  logic        unit_write,
  input  logic [7:0]  unit_address,
  input  logic [63:0] unit_wdata,
  input  logic        unit_owning,
  input  logic        model_read,
  input  logic [7:0]  model_entry,
  input  logic        init_write,
  input  logic [7:0]  init_entry,
  output logic [63:0] read_data,
  input  logic        host_request,
  input  logic        host_write,
  input  logic [7:0]  host_entry,
  input  logic        host_half,
  input  logic [31:0] host_wdata,
  output logic        host_grant,
  output logic        host_done,
  output logic [31:0] host_rdata
);

  logic        engine_access;
  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [63:0] wdata;
  logic [1:0]  mask;
  logic        read_done;
  logic        capture_clock;
  logic [63:0] macro_rdata;
  logic [2:0]  host_stage;
  logic        host_was_write;
  logic        host_read_half;

  // Grant the host only free cycles
  assign engine_access = unit_valid | model_read | init_write;
  assign host_grant    = host_request & ~engine_access & ~unit_owning;

  // Load the port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable    <= 1'b0;
      write     <= 1'b0;
      read_done <= 1'b0;
    end else begin
      enable    <= engine_access | host_grant;
      write     <= (unit_valid & unit_write) | init_write | (host_grant & host_write);
      read_done <= enable & ~write;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_valid) begin
      address <= unit_address;
      wdata   <= unit_wdata;
      mask    <= 2'b11;
    end else if (model_read) begin
      address <= model_entry;
    end else if (init_write || host_grant) begin
      address <= init_write ? init_entry : host_entry;
      wdata   <= init_write ? '0 : {host_wdata, host_wdata};
      mask    <= init_write ? 2'b11 : {host_half, ~host_half};
    end
  end

  // Capture the macro output at its pin edge
  fofb_sram_256x64 u_sram (
    .clk      (clk),
    .enable   (enable),
    .write    (write),
    .addr     (address),
    .wdata    (wdata),
    .bit_mask ({{32{mask[1]}}, {32{mask[0]}}}),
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

  // Finish a host write after one cycle and a read after three
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_stage <= '0;
    end else begin
      host_stage <= {host_stage[1:0], host_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (host_grant) begin
      host_was_write <= host_write;
      host_read_half <= host_half;
    end
  end

  assign host_done  = (host_stage[0] & host_was_write) | (host_stage[2] & ~host_was_write);
  assign host_rdata = host_read_half ? read_data[63:32] : read_data[31:0];

endmodule
