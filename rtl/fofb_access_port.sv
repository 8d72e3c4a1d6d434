// Access port, core side

module fofb_access_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic [15:2] held_addr,
  input  logic [31:0] held_wdata,
  input  logic        held_write,
  output logic        ack,
  output logic [31:0] held_rdata,

  output logic        ctrl_enable,
  output logic        init_request,
  output logic        clear_counters,
  output logic [4:0]  ctrl_shift,
  output logic [4:0]  model_shift,
  input  logic        init_pending,
  input  logic        init_busy,
  input  logic        sample_busy,
  input  logic        input_done,
  input  logic [31:0] sample_count,
  input  logic [15:0] overrun_count,
  input  logic [15:0] abandon_count,
  input  logic [15:0] bad_word_count,
  input  logic [15:0] discard_count,
  input  logic [31:0] sample_cycles,

  output logic        host_mem_req,
  output logic        host_mem_write,
  output logic [15:2] host_mem_addr,
  output logic [31:0] host_mem_wdata,
  input  logic        host_mem_grant,
  input  logic        host_mem_done,
  input  logic [31:0] host_mem_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    MEMORY_REQUEST,
    MEMORY_BUSY,
    MEMORY_DROPPED,
    ACKNOWLEDGE
  } state_t;

  localparam logic [3:0] INDEX_ID              = 4'h0;
  localparam logic [3:0] INDEX_CONTROL         = 4'h1;
  localparam logic [3:0] INDEX_SHIFT           = 4'h2;
  localparam logic [3:0] INDEX_STATUS          = 4'h3;
  localparam logic [3:0] INDEX_SAMPLES         = 4'h4;
  localparam logic [3:0] INDEX_OVERRUNS        = 4'h5;
  localparam logic [3:0] INDEX_ABANDONED       = 4'h6;
  localparam logic [3:0] INDEX_BAD_WORDS       = 4'h7;
  localparam logic [3:0] INDEX_DISCARDED_WORDS = 4'h8;
  localparam logic [3:0] INDEX_SAMPLE_CYCLES   = 4'h9;

  localparam logic [31:0] BLOCK_ID = 32'h4642_4531;

  state_t state;
  logic   req_synced;

  // Synchronize the request
  fofb_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_synced)
  );

  // Copy the held registers once the request is seen, so the engine and
  // the register file see only clk-domain flops. The copies are loaded only
  // then, because the fabric side may change the held registers at any
  // other time.
  always_ff @(posedge clk) begin
    if (state == IDLE && req_synced) begin
      host_mem_addr  <= held_addr;
      host_mem_wdata <= held_wdata;
      host_mem_write <= held_write;
    end
  end

  // Decode the access
  logic       register_access;
  logic       register_write;
  logic       register_read;
  logic       memory_read_done;
  logic [3:0] register_index;

  assign register_access = (state == DECODE) && req_synced && (host_mem_addr[15:6] == 10'd0);
  assign register_write  = register_access && host_mem_write;
  assign register_read   = register_access && !host_mem_write;
  assign register_index  = host_mem_addr[5:2];

  // Sequence the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_synced) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (!req_synced) begin
            state <= IDLE;
          end else if (register_access) begin
            state <= ACKNOWLEDGE;
            ack   <= 1'b1;
          end else begin
            state <= MEMORY_REQUEST;
          end
        end

        MEMORY_REQUEST: begin
          if (host_mem_grant) begin
            state <= MEMORY_BUSY;
          end else if (!req_synced) begin
            state <= IDLE;
          end
        end

        // A granted access always runs to its done pulse. If the request
        // falls meanwhile the access is dropped, so an acknowledge can never
        // answer a later request.
        MEMORY_BUSY: begin
          if (host_mem_done && req_synced) begin
            state <= ACKNOWLEDGE;
            ack   <= 1'b1;
          end else if (host_mem_done) begin
            state <= IDLE;
          end else if (!req_synced) begin
            state <= MEMORY_DROPPED;
          end
        end

        MEMORY_DROPPED: begin
          if (host_mem_done) begin
            state <= IDLE;
          end
        end

        ACKNOWLEDGE: begin
          if (!req_synced) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          ack   <= 1'b0;
        end
      endcase
    end
  end

  assign host_mem_req = (state == MEMORY_REQUEST) && req_synced;

  // Write the registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable    <= 1'b0;
      ctrl_shift     <= 5'd0;
      model_shift    <= 5'd0;
      init_request   <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      init_request   <= register_write && (register_index == INDEX_CONTROL) && host_mem_wdata[1];
      clear_counters <= register_write && (register_index == INDEX_CONTROL) && host_mem_wdata[2];

      if (register_write && register_index == INDEX_CONTROL) begin
        ctrl_enable <= host_mem_wdata[0];
      end

      if (register_write && register_index == INDEX_SHIFT) begin
        ctrl_shift  <= host_mem_wdata[4:0];
        model_shift <= host_mem_wdata[12:8];
      end
    end
  end

`ifdef FOFB_GRADE_125
  // Take ID bits 3:0 from tie cells, which a metal change can swap
  logic [3:0] revision_bits;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_revision_bit
    fofb_revision_bit #(
      .VALUE (BLOCK_ID[bit_index])
    ) u_bit (
      .value (revision_bits[bit_index])
    );
  end

`endif
  // Select register read data
  logic [31:0] register_rdata;

  always_comb begin
    case (register_index)
`ifdef FOFB_GRADE_125
      INDEX_ID:              register_rdata = {BLOCK_ID[31:4], revision_bits};
`else
      INDEX_ID:              register_rdata = BLOCK_ID;
`endif
      INDEX_CONTROL:         register_rdata = {29'd0, 1'b0, init_pending, ctrl_enable};
      INDEX_SHIFT:           register_rdata = {19'd0, model_shift, 3'd0, ctrl_shift};
      INDEX_STATUS:          register_rdata = {29'd0, input_done, sample_busy, init_busy};
      INDEX_SAMPLES:         register_rdata = sample_count;
      INDEX_OVERRUNS:        register_rdata = {16'd0, overrun_count};
      INDEX_ABANDONED:       register_rdata = {16'd0, abandon_count};
      INDEX_BAD_WORDS:       register_rdata = {16'd0, bad_word_count};
      INDEX_DISCARDED_WORDS: register_rdata = {16'd0, discard_count};
      INDEX_SAMPLE_CYCLES:   register_rdata = sample_cycles;
      default:               register_rdata = 32'd0;
    endcase
  end

  // Load read data for the fabric side
  assign memory_read_done = (state == MEMORY_BUSY) && host_mem_done && req_synced && !host_mem_write;

  always_ff @(posedge clk) begin
    if (register_read || memory_read_done) begin
      held_rdata <= register_read ? register_rdata : host_mem_rdata;
    end
  end

endmodule
