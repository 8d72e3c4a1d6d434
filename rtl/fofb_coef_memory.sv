// Coefficient memory

module fofb_coef_memory #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   row_read,
  input  logic                   row_second,
  input  logic [9:0]             row_address,
  input  logic                   host_request,
  input  logic                   host_write,
  input  logic [2:0]             host_macro,
  input  logic [9:0]             host_row,
  input  logic [31:0]            host_wdata,
  output logic                   host_grant,
  output logic                   host_done,
  output logic [31:0]            host_rdata,
  output logic [LANES*24-1:0]    capture_words,
  output logic [63:0]            hold_words
);

  localparam int MACROS     = 3 * LANES / 4;
  localparam int ROW_MACROS = MACROS / 2;

  logic [9:0]        address;
  logic [31:0]       wdata;
  logic [MACROS-1:0] enable;
  logic [MACROS-1:0] write;
  logic              engine_read;
  logic              engine_second;
  logic              capture_load;
  logic              hold_load;
  logic [MACROS-1:0] host_load;
`ifndef FOFB_GRADE_125
  logic [MACROS-1:0] capture_clock;
  logic [MACROS-1:0] host_clock;
  logic [1:0]        hold_clock;
`endif
  logic [31:0]       host_words [MACROS];
  logic [2:0]        host_stage;
  logic              host_was_write;
  logic [2:0]        host_read_macro;

  // Grant the host only cycles without a row read
  assign host_grant = host_request & ~row_read;

  // Load the port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable        <= '0;
      write         <= '0;
      engine_read   <= 1'b0;
      engine_second <= 1'b0;
      capture_load  <= 1'b0;
      hold_load     <= 1'b0;
      host_load     <= '0;
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        enable[macro] <= row_read | (host_grant & (host_macro == 3'(macro)));
        write[macro]  <= host_grant & host_write & (host_macro == 3'(macro));
      end
      engine_read   <= row_read;
      engine_second <= row_read & row_second;
      capture_load  <= engine_read;
      hold_load     <= engine_second;
      host_load     <= enable & ~write & {MACROS{~engine_read}};
    end
  end

  always_ff @(posedge clk) begin
    if (row_read | host_grant) begin
      address <= row_read ? row_address : host_row;
    end
    if (host_grant & host_write) begin
      wdata <= host_wdata;
    end
  end

  // Capture each macro output at its pin edge
  // The engine's reads and the host's reads land in separate registers, so a
  // host read between two rows of a word group leaves the engine's row intact.
  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_macro
    logic [31:0] macro_rdata;
    logic [31:0] captured;
    logic [31:0] host_word;

    fofb_sram_1024x32 u_sram (
      .clk      (clk),
      .enable   (enable[macro]),
      .write    (write[macro]),
      .addr     (address),
      .wdata    (wdata),
      .bit_mask ('1),
      .rdata    (macro_rdata)
    );

`ifdef FOFB_GRADE_125
    // Clone each gate for every eight registers
    // The flow places each clone at the centre of its registers, so that its
    // branch needs no buffer and its registers come in time with the plain
    // ones. The clones share their gate's enable.
    for (genvar clone = 0; clone < 4; clone++) begin : gen_clone
      logic       capture_clone;
      logic       host_clone;
      logic [7:0] captured_bits;
      logic [7:0] host_bits;

      fofb_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (capture_load),
        .scan_en (scan_en),
        .gclk    (capture_clone)
      );

      always_ff @(posedge capture_clone) begin
        captured_bits <= macro_rdata[clone*8 +: 8];
      end

      fofb_clock_gate u_host_gate (
        .clk     (clk),
        .enable  (host_load[macro]),
        .scan_en (scan_en),
        .gclk    (host_clone)
      );

      always_ff @(posedge host_clone) begin
        host_bits <= macro_rdata[clone*8 +: 8];
      end

      assign captured[clone*8 +: 8]  = captured_bits;
      assign host_word[clone*8 +: 8] = host_bits;
    end
`else
    fofb_clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (capture_load),
      .scan_en (scan_en),
      .gclk    (capture_clock[macro])
    );

    always_ff @(posedge capture_clock[macro]) begin
      captured <= macro_rdata;
    end

    fofb_clock_gate u_host_gate (
      .clk     (clk),
      .enable  (host_load[macro]),
      .scan_en (scan_en),
      .gclk    (host_clock[macro])
    );

    always_ff @(posedge host_clock[macro]) begin
      host_word <= macro_rdata;
    end
`endif

    assign host_words[macro]             = host_word;
    assign capture_words[macro*32 +: 32] = captured;
  end

  // Keep the last macro of each row through the second row's capture
  for (genvar row = 0; row < 2; row++) begin : gen_row
    logic [31:0] held;

`ifdef FOFB_GRADE_125
    for (genvar clone = 0; clone < 4; clone++) begin : gen_clone
      logic       hold_clone;
      logic [7:0] held_bits;

      fofb_clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (hold_load),
        .scan_en (scan_en),
        .gclk    (hold_clone)
      );

      always_ff @(posedge hold_clone) begin
        held_bits <= capture_words[(row*ROW_MACROS + ROW_MACROS - 1)*32 + clone*8 +: 8];
      end

      assign held[clone*8 +: 8] = held_bits;
    end
`else
    fofb_clock_gate u_hold_gate (
      .clk     (clk),
      .enable  (hold_load),
      .scan_en (scan_en),
      .gclk    (hold_clock[row])
    );

    always_ff @(posedge hold_clock[row]) begin
      held <= capture_words[(row*ROW_MACROS + ROW_MACROS - 1)*32 +: 32];
    end
`endif

    assign hold_words[row*32 +: 32] = held;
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
      host_was_write  <= host_write;
      host_read_macro <= host_macro;
    end
  end

  assign host_done = (host_stage[0] & host_was_write) | (host_stage[2] & ~host_was_write);

  always_comb begin
    host_rdata = host_words[0];
    for (int macro = 1; macro < MACROS; macro++) begin
      if (host_read_macro == 3'(macro)) begin
        host_rdata = host_words[macro];
      end
    end
  end

endmodule
