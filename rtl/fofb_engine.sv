// Fast orbit feedback engine

module fofb_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        bpm_valid,
  output logic        bpm_ready,
  input  logic [31:0] bpm_data,
  input  logic        sample_tick,
  output logic        setpoint_valid,
  input  logic        setpoint_ready,
  output logic [31:0] setpoint_data,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int LANES = 8;

  // Core reset
  logic core_rst_n;

  // Crossing between the clocks
  logic        request;
  logic [15:2] held_addr;
  logic [31:0] held_wdata;
  logic        held_write;
  logic        acknowledge;
  logic [31:0] held_rdata;

  // Registers
  logic        ctrl_enable;
  logic        init_request;
  logic        clear_counters;
  logic [4:0]  ctrl_shift;
  logic [4:0]  model_shift;
  logic        init_pending;
  logic        init_busy;
  logic        sample_busy;
  logic        input_done;
  logic [31:0] sample_count;
  logic [15:0] overrun_count;
  logic [15:0] abandon_count;
  logic [15:0] bad_word_count;
  logic [15:0] discard_count;
  logic [31:0] sample_cycles;

  // Host memory accesses
  logic        host_mem_req;
  logic        host_mem_write;
  logic [15:2] host_mem_addr;
  logic [31:0] host_mem_wdata;
  logic        host_mem_grant;
  logic        host_mem_done;
  logic [31:0] host_mem_rdata;
  logic        orbit_request;
  logic        state_request;
  logic        coef_request;
  logic        orbit_grant;
  logic        state_grant;
  logic        coef_grant;
  logic        orbit_done;
  logic        state_done;
  logic        coef_done;
  logic [31:0] orbit_host_rdata;
  logic [31:0] state_host_rdata;
  logic [31:0] coef_host_rdata;

  // Sample control
  logic        sample_start;
  logic        flush;
  logic        taking_input;
  logic        input_complete;
  logic        word_bad;
  logic        word_discarded;
  logic        x_word_valid;
  logic [6:0]  x_word_index;
  logic        y_stored;
`ifdef FOFB_GRADE_125
  logic        sample_tick_pin;
`endif

  // Orbit input and orbit SRAM
  logic        target_read;
  logic [8:0]  target_address;
  logic [23:0] orbit_target;
  logic        residual_valid;
  logic        residual_plane;
  logic signed [17:0] residual;
  logic        item_valid;
  logic [7:0]  item_number;
  logic [23:0] item_value;
  logic        item_take;
  logic        drain_item_valid;
  logic [7:0]  drain_item_number;
  logic [23:0] drain_item_value;
  logic        init_item_valid;
  logic [7:0]  init_item_number;
  logic        writeback_idle;
`ifdef FOFB_GRADE_125
  logic [8:0]  read_address;
  logic        port_free;
  logic        port_free_next;
`endif

  // Sweeps
  logic        row_read;
  logic        row_second;
  logic [9:0]  row_address;
  logic        take_valid;
  logic        take_first;
  logic        take_last;
  logic        take_from_store;
  logic        take_from_state;
  logic        take_plane_y;
  logic [1:0]  take_phase;
  logic        take_rotate_x;
  logic        take_rotate_y;
  logic [LANES*24-1:0] capture_words;
  logic [63:0] hold_words;
  logic signed [17:0] head_x;
  logic signed [17:0] head_y;
  logic [LANES*40-1:0] accumulators;
  logic        pass_end;
  logic        buffer_empty;
  logic        drain_finished;

  // Corrector unit and state SRAM
  logic [$clog2(LANES+1)-1:0] kick_count;
  logic signed [17:0] kick;
  logic        kick_take;
  logic        setpoint_room;
  logic        setpoint_reserve;
  logic        setpoint_push;
  logic [31:0] setpoint_word;
  logic        unit_valid;
  logic        unit_write;
  logic [7:0]  unit_address;
  logic [63:0] unit_wdata;
  logic        unit_owning;
  logic        model_read;
  logic [7:0]  model_entry;
  logic        init_state_write;
  logic [7:0]  init_state_entry;
  logic [63:0] state_read_data;
  logic        updates_done;

  assign scan_out = 8'b0;

  fofb_core_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // AHB-Lite slave and access port
  fofb_ahb_slave u_ahb_slave (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .req        (request),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .held_write (held_write),
    .ack        (acknowledge),
    .held_rdata (held_rdata)
  );

  fofb_access_port u_access_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req            (request),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .held_write     (held_write),
    .ack            (acknowledge),
    .held_rdata     (held_rdata),
    .ctrl_enable    (ctrl_enable),
    .init_request   (init_request),
    .clear_counters (clear_counters),
    .ctrl_shift     (ctrl_shift),
    .model_shift    (model_shift),
    .init_pending   (init_pending),
    .init_busy      (init_busy),
    .sample_busy    (sample_busy),
    .input_done     (input_done),
    .sample_count   (sample_count),
    .overrun_count  (overrun_count),
    .abandon_count  (abandon_count),
    .bad_word_count (bad_word_count),
    .discard_count  (discard_count),
    .sample_cycles  (sample_cycles),
    .host_mem_req   (host_mem_req),
    .host_mem_write (host_mem_write),
    .host_mem_addr  (host_mem_addr),
    .host_mem_wdata (host_mem_wdata),
    .host_mem_grant (host_mem_grant),
    .host_mem_done  (host_mem_done),
    .host_mem_rdata (host_mem_rdata)
  );

  fofb_host_memory u_host_memory (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .host_mem_req   (host_mem_req),
    .coef_select    (host_mem_addr[15]),
    .state_select   (host_mem_addr[12]),
    .host_mem_grant (host_mem_grant),
    .host_mem_done  (host_mem_done),
    .host_mem_rdata (host_mem_rdata),
    .orbit_request  (orbit_request),
    .state_request  (state_request),
    .coef_request   (coef_request),
    .orbit_grant    (orbit_grant),
    .state_grant    (state_grant),
    .coef_grant     (coef_grant),
    .orbit_done     (orbit_done),
    .state_done     (state_done),
    .coef_done      (coef_done),
    .orbit_rdata    (orbit_host_rdata),
    .state_rdata    (state_host_rdata),
    .coef_rdata     (coef_host_rdata)
  );

  // Sequencer
  fofb_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ctrl_enable      (ctrl_enable),
    .init_request     (init_request),
    .clear_counters   (clear_counters),
    .init_pending     (init_pending),
    .init_busy        (init_busy),
    .sample_busy      (sample_busy),
    .input_done       (input_done),
    .sample_count     (sample_count),
    .overrun_count    (overrun_count),
    .abandon_count    (abandon_count),
    .bad_word_count   (bad_word_count),
    .discard_count    (discard_count),
    .sample_cycles    (sample_cycles),
`ifdef FOFB_GRADE_125
    .sample_tick      (sample_tick_pin),
`else
    .sample_tick      (sample_tick),
`endif
    .taking_input     (taking_input),
    .input_complete   (input_complete),
    .word_bad         (word_bad),
    .word_discarded   (word_discarded),
    .x_word_valid     (x_word_valid),
    .x_word_index     (x_word_index),
    .y_stored         (y_stored),
    .sample_start     (sample_start),
    .flush            (flush),
    .row_read         (row_read),
    .row_second       (row_second),
    .row_address      (row_address),
    .take_valid       (take_valid),
    .take_first       (take_first),
    .take_last        (take_last),
    .take_from_store  (take_from_store),
    .take_from_state  (take_from_state),
    .take_plane_y     (take_plane_y),
    .take_phase       (take_phase),
    .take_rotate_x    (take_rotate_x),
    .take_rotate_y    (take_rotate_y),
    .model_read       (model_read),
    .model_entry      (model_entry),
    .buffer_empty     (buffer_empty),
    .drain_finished   (drain_finished),
    .updates_done     (updates_done),
    .writeback_idle   (writeback_idle),
    .init_item_valid  (init_item_valid),
    .init_item_number (init_item_number),
    .init_item_take   (item_take & init_busy),
    .init_state_write (init_state_write),
    .init_state_entry (init_state_entry)
  );

  // Orbit input and orbit SRAM
`ifdef FOFB_GRADE_125
  // Register the tick at its pin, as the orbit input does the BPM stream
  always_ff @(posedge clk) begin
    sample_tick_pin <= sample_tick;
  end

`endif
  fofb_orbit_input u_orbit_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bpm_valid      (bpm_valid),
    .bpm_ready      (bpm_ready),
`ifdef FOFB_GRADE_125
    .port_free      (port_free),
    .port_free_next (port_free_next),
`endif
    .bpm_data       (bpm_data),
    .sample_start   (sample_start),
    .taking_input   (taking_input),
    .input_complete (input_complete),
    .word_bad       (word_bad),
    .word_discarded (word_discarded),
    .target_read    (target_read),
    .target_address (target_address),
`ifdef FOFB_GRADE_125
    .read_address   (read_address),
`endif
    .target         (orbit_target),
    .x_word_valid   (x_word_valid),
    .x_word_index   (x_word_index),
    .residual_valid (residual_valid),
    .residual_plane (residual_plane),
    .residual       (residual),
    .y_stored       (y_stored)
  );

  // Feed write-back with zero predictions during initialization
  assign item_valid  = init_busy ? init_item_valid : drain_item_valid;
  assign item_number = init_busy ? init_item_number : drain_item_number;
  assign item_value  = init_busy ? 24'd0 : drain_item_value;

  fofb_orbit_arbiter u_orbit_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .target_read    (target_read),
`ifdef FOFB_GRADE_125
    .target_address (read_address),
    .target         (orbit_target),
    .port_free      (port_free),
    .port_free_next (port_free_next),
`else
    .target_address (target_address),
    .target         (orbit_target),
    .bpm_ready      (bpm_ready),
`endif
    .item_valid     (item_valid),
    .item_number    (item_number),
    .item_value     (item_value),
    .item_take      (item_take),
    .writeback_idle (writeback_idle),
    .host_request   (orbit_request),
    .host_write     (host_mem_write),
    .host_word      (host_mem_addr[10:2]),
    .host_wdata     (host_mem_wdata),
    .host_grant     (orbit_grant),
    .host_done      (orbit_done),
    .host_rdata     (orbit_host_rdata)
  );

  // Residual store
  fofb_residual_store u_residual_store (
    .clk            (clk),
    .scan_en        (scan_en),
    .residual_valid (residual_valid),
    .residual_plane (residual_plane),
    .residual       (residual),
    .rotate_x       (take_rotate_x),
    .rotate_y       (take_rotate_y),
    .head_x         (head_x),
    .head_y         (head_y)
  );

  // Coefficient memory and matrix array
  fofb_coef_memory #(
    .LANES (LANES)
  ) u_coef_memory (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .row_read      (row_read),
    .row_second    (row_second),
    .row_address   (row_address),
    .host_request  (coef_request),
    .host_write    (host_mem_write),
    .host_macro    (host_mem_addr[14:12]),
    .host_row      (host_mem_addr[11:2]),
    .host_wdata    (host_mem_wdata),
    .host_grant    (coef_grant),
    .host_done     (coef_done),
    .host_rdata    (coef_host_rdata),
    .capture_words (capture_words),
    .hold_words    (hold_words)
  );

  fofb_matrix_array #(
    .LANES (LANES)
  ) u_matrix_array (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .flush           (flush),
    .capture_words   (capture_words),
    .hold_words      (hold_words),
    .residual        (residual),
    .store_x         (head_x),
    .store_y         (head_y),
    .state           (state_read_data[17:0]),
    .take_valid      (take_valid),
    .take_first      (take_first),
    .take_last       (take_last),
    .take_from_store (take_from_store),
    .take_from_state (take_from_state),
    .take_plane_y    (take_plane_y),
    .take_phase      (take_phase),
    .accumulators    (accumulators),
    .pass_end        (pass_end)
  );

  // Drain
  fofb_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .pass_end       (pass_end),
    .accumulators   (accumulators),
    .ctrl_shift     (ctrl_shift),
    .model_shift    (model_shift),
    .kick_count     (kick_count),
    .kick           (kick),
    .kick_take      (kick_take),
    .item_valid     (drain_item_valid),
    .item_number    (drain_item_number),
    .item_value     (drain_item_value),
    .item_take      (item_take & ~init_busy),
    .buffer_empty   (buffer_empty),
    .drain_finished (drain_finished)
  );

  // Corrector unit, state SRAM and setpoint output
  fofb_corrector_unit #(
    .LANES (LANES)
  ) u_corrector_unit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sample_start     (sample_start),
    .input_done       (input_done),
    .kick_count       (kick_count),
    .kick             (kick),
    .kick_take        (kick_take),
    .setpoint_room    (setpoint_room),
    .setpoint_reserve (setpoint_reserve),
    .setpoint_push    (setpoint_push),
    .setpoint_word    (setpoint_word),
    .state_valid      (unit_valid),
    .state_write      (unit_write),
    .state_address    (unit_address),
    .state_wdata      (unit_wdata),
    .state_owning     (unit_owning),
    .state_read       (state_read_data),
    .updates_done     (updates_done)
  );

  fofb_state_arbiter u_state_arbiter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .unit_valid   (unit_valid),
    .unit_write   (unit_write),
    .unit_address (unit_address),
    .unit_wdata   (unit_wdata),
    .unit_owning  (unit_owning),
    .model_read   (model_read),
    .model_entry  (model_entry),
    .init_write   (init_state_write),
    .init_entry   (init_state_entry),
    .read_data    (state_read_data),
    .host_request (state_request),
    .host_write   (host_mem_write),
    .host_entry   (host_mem_addr[10:3]),
    .host_half    (host_mem_addr[2]),
    .host_wdata   (host_mem_wdata),
    .host_grant   (state_grant),
    .host_done    (state_done),
    .host_rdata   (state_host_rdata)
  );

  fofb_setpoint_output u_setpoint_output (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reserve        (setpoint_reserve),
    .push           (setpoint_push),
    .push_word      (setpoint_word),
    .room           (setpoint_room),
    .setpoint_valid (setpoint_valid),
    .setpoint_ready (setpoint_ready),
    .setpoint_data  (setpoint_data)
  );

endmodule
