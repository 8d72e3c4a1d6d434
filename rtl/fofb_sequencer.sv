// Engine sequencer

module fofb_sequencer #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctrl_enable,
  input  logic        init_request,
  input  logic        clear_counters,
  output logic        init_pending,
  output logic        init_busy,
  output logic        sample_busy,
  output logic        input_done,
  output logic [31:0] sample_count,
  output logic [15:0] overrun_count,
  output logic [15:0] abandon_count,
  output logic [15:0] bad_word_count,
  output logic [15:0] discard_count,
  output logic [31:0] sample_cycles,
  input  logic        sample_tick,
  input  logic        taking_input,
  input  logic        input_complete,
  input  logic        word_bad,
  input  logic        word_discarded,
  input  logic        x_word_valid,
  input  logic [6:0]  x_word_index,
  input  logic        y_stored,
  output logic        sample_start,
  output logic        flush,
  output logic        row_read,
  output logic        row_second,
  output logic [9:0]  row_address,
  output logic        take_valid,
  output logic        take_first,
  output logic        take_last,
  output logic        take_from_store,
  output logic        take_from_state,
  output logic        take_plane_y,
  output logic [1:0]  take_phase,
  output logic        take_rotate_x,
  output logic        take_rotate_y,
  output logic        model_read,
  output logic [7:0]  model_entry,
  input  logic        buffer_empty,
  input  logic        drain_finished,
  input  logic        updates_done,
  input  logic        writeback_idle,
  output logic        init_item_valid,
  output logic [7:0]  init_item_number,
  input  logic        init_item_take,
  output logic        init_state_write,
  output logic [7:0]  init_state_entry
);

  localparam int RESIDUALS      = 72;
  localparam int MODEL_LENGTH   = 40;
  localparam int BPMS           = 144;
  localparam int CORRECTORS     = 80;
  localparam int CONTROL_PASSES = CORRECTORS / LANES;
  localparam int X_PASSES       = CONTROL_PASSES / 2;
  localparam int MODEL_PASSES   = BPMS / LANES;
  localparam int CONTROL_BITS   = $clog2(CONTROL_PASSES + 1);
  localparam int MODEL_BITS     = $clog2(MODEL_PASSES + 1);

  // Operand flags from word issue to operand register
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       from_store;
    logic       from_state;
    logic       plane_y;
    logic [1:0] phase;
    logic       rotate_x;
    logic       rotate_y;
  } take_t;

  logic        idle;
  logic        tick_enabled;
  logic        init_start;
  logic        init_finish;
  logic        sample_finish;
  logic        overrun;
  logic        abandon;
  logic        overrun_event;
  logic        abandon_event;
  logic [31:0] cycle_count;

  logic        pass0_done;
  logic        y_complete;
  logic [CONTROL_BITS-1:0] control_pass;
  logic [MODEL_BITS-1:0]   model_pass;
  logic        model_plane;
  logic [6:0]  pass_index;
  logic [8:0]  word_group;
  logic [1:0]  word_phase;
  logic        y_pass;
  logic        control_active;
  logic        control_issue;
  logic        model_active;
  logic        model_issue;
  logic        pass_last;
  take_t       take_next;
  take_t       take_issue;
  take_t       take_row;
  take_t       take_operand;
  logic [9:0]  row_next;
  logic [9:0]  issue_row;

  logic [7:0]  init_number;
  logic [6:0]  init_state_count;

  // Decide on the tick
  assign idle         = ~init_busy & ~sample_busy;
  assign tick_enabled = sample_tick & ctrl_enable;
  assign init_start   = idle & init_pending;
  assign sample_start = tick_enabled & (taking_input | (idle & ~init_pending));
  assign abandon      = tick_enabled & taking_input;
  assign overrun      = tick_enabled & ~sample_start;

  // Hold initialization requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_pending <= 1'b0;
    end else if (init_request) begin
      init_pending <= 1'b1;
    end else if (init_start) begin
      init_pending <= 1'b0;
    end
  end

  // Run the initialization pass
  // The pass starts straight out of the core reset, so STATUS reads 0x1 at once.
  assign init_item_valid  = init_busy & (init_number != 8'(BPMS));
  assign init_item_number = init_number;
  assign init_state_write = init_busy & (init_state_count != 7'(CORRECTORS));
  assign init_state_entry = {1'b1, init_state_count};
  assign init_finish      = init_busy & ~init_item_valid & ~init_state_write & writeback_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy        <= 1'b1;
      init_number      <= '0;
      init_state_count <= '0;
    end else if (init_start) begin
      init_busy        <= 1'b1;
      init_number      <= '0;
      init_state_count <= '0;
    end else begin
      if (init_finish) begin
        init_busy <= 1'b0;
      end
      if (init_item_take) begin
        init_number <= init_number + 8'd1;
      end
      if (init_state_write) begin
        init_state_count <= init_state_count + 7'd1;
      end
    end
  end

  // Track the sample
  assign sample_finish = sample_busy & (model_pass == MODEL_BITS'(MODEL_PASSES)) & drain_finished & writeback_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_busy <= 1'b0;
      input_done  <= 1'b0;
      flush       <= 1'b0;
    end else begin
      flush <= sample_start;
      if (sample_start) begin
        sample_busy <= 1'b1;
        input_done  <= 1'b0;
      end else if (sample_finish) begin
        sample_busy <= 1'b0;
        input_done  <= 1'b0;
      end else if (input_complete) begin
        input_done  <= 1'b1;
      end
    end
  end

  // Measure from tick to idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count   <= '0;
      sample_cycles <= '0;
      sample_count  <= '0;
    end else begin
      if (sample_start) begin
`ifdef FOFB_GRADE_125
        // Count the cycle that the tick spends in its pin register, so that
        // the figure still runs from the tick at the pin
        cycle_count <= 32'd2;
`else
        cycle_count <= 32'd1;
`endif
      end else if (sample_busy) begin
        cycle_count <= cycle_count + 32'd1;
      end
      if (sample_finish) begin
        sample_cycles <= cycle_count + 32'd1;
        sample_count  <= sample_count + 32'd1;
      end
    end
  end

  // Count events, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_event <= 1'b0;
      abandon_event <= 1'b0;
    end else begin
      overrun_event <= overrun;
      abandon_event <= abandon;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count  <= '0;
      abandon_count  <= '0;
      bad_word_count <= '0;
      discard_count  <= '0;
    end else if (clear_counters) begin
      overrun_count  <= '0;
      abandon_count  <= '0;
      bad_word_count <= '0;
      discard_count  <= '0;
    end else begin
      if (overrun_event && (overrun_count != 16'hffff)) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if (abandon_event && (abandon_count != 16'hffff)) begin
        abandon_count <= abandon_count + 16'd1;
      end
      if (word_bad && (bad_word_count != 16'hffff)) begin
        bad_word_count <= bad_word_count + 16'd1;
      end
      if (word_discarded && (discard_count != 16'hffff)) begin
        discard_count <= discard_count + 16'd1;
      end
    end
  end

  // Issue sweep words
  // Pass 0 follows the x words. Passes 1 to 9 and the model sweep take one
  // word a cycle and start only on an empty result buffer. The first pass on
  // y residuals also waits until all of them are stored.
  assign y_pass         = control_pass >= CONTROL_BITS'(X_PASSES);
  assign control_active = sample_busy & pass0_done & (control_pass != CONTROL_BITS'(CONTROL_PASSES));
  assign control_issue  = control_active
                        & ((pass_index != 7'd0)
                           | (buffer_empty & ((control_pass != CONTROL_BITS'(X_PASSES)) | y_complete)));
  assign model_active   = sample_busy & (control_pass == CONTROL_BITS'(CONTROL_PASSES)) & updates_done
                        & (model_pass != MODEL_BITS'(MODEL_PASSES));
  assign model_issue    = model_active & ((pass_index != 7'd0) | buffer_empty);
  assign pass_last      = control_active ? (pass_index == 7'(RESIDUALS - 1))
                                         : (pass_index == 7'(MODEL_LENGTH - 1));

  always_comb begin
    take_next       = '0;
    take_next.phase = word_phase;
    if (x_word_valid) begin
      take_next.valid = 1'b1;
      take_next.first = x_word_index == 7'd0;
      take_next.last  = x_word_index == 7'(RESIDUALS - 1);
    end else if (control_issue) begin
      take_next.valid      = 1'b1;
      take_next.first      = pass_index == 7'd0;
      take_next.last       = pass_last;
      take_next.from_store = 1'b1;
      take_next.plane_y    = y_pass;
      take_next.rotate_x   = ~y_pass;
      take_next.rotate_y   = y_pass;
    end else if (model_issue) begin
      take_next.valid      = 1'b1;
      take_next.first      = pass_index == 7'd0;
      take_next.last       = pass_last;
      take_next.from_state = 1'b1;
    end
  end

  // Read row 2n on phase 0 and row 2n + 1 on phase 1 of word group n
  assign row_next = {word_group, word_phase == 2'd1};

  // Read the model states one cycle early
  // The state reaches the operand register through its own pin register, one
  // cycle later than a coefficient row issued in the same cycle.
  assign model_read  = model_issue & ~sample_start;
  assign model_entry = 8'd128 + (model_plane ? 8'd40 : 8'd0) + {2'b0, pass_index[5:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass0_done   <= 1'b0;
      y_complete   <= 1'b0;
      control_pass <= CONTROL_BITS'(1);
      model_pass   <= '0;
      model_plane  <= 1'b0;
      pass_index   <= '0;
    end else if (sample_start) begin
      pass0_done   <= 1'b0;
      y_complete   <= 1'b0;
      control_pass <= CONTROL_BITS'(1);
      model_pass   <= '0;
      model_plane  <= 1'b0;
      pass_index   <= '0;
    end else begin
      if (y_stored) begin
        y_complete <= 1'b1;
      end
      if (x_word_valid && (x_word_index == 7'(RESIDUALS - 1))) begin
        pass0_done <= 1'b1;
      end
      if (control_issue || model_issue) begin
        pass_index <= pass_last ? 7'd0 : pass_index + 7'd1;
      end
      if (control_issue && pass_last) begin
        control_pass <= control_pass + CONTROL_BITS'(1);
      end
      if (model_issue && pass_last) begin
        model_pass <= model_pass + MODEL_BITS'(1);
        if (model_pass == MODEL_BITS'(MODEL_PASSES / 2 - 1)) begin
          model_plane <= 1'b1;
        end
      end
    end
  end

  // Count the words of the sweep in groups of three
  // The controller sweep ends at word 720, the first word of the model sweep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_group <= '0;
      word_phase <= '0;
    end else if (sample_start) begin
      word_group <= '0;
      word_phase <= '0;
    end else if (take_next.valid) begin
      if (word_phase == 2'd2) begin
        word_group <= word_group + 9'd1;
        word_phase <= 2'd0;
      end else begin
        word_phase <= word_phase + 2'd1;
      end
    end
  end

  // Pipeline the flags to the operand register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_issue   <= '0;
      take_row     <= '0;
      take_operand <= '0;
    end else if (sample_start) begin
      take_issue   <= '0;
      take_row     <= '0;
      take_operand <= '0;
    end else begin
      take_issue   <= take_next;
      take_row     <= take_issue;
      take_operand <= take_row;
    end
  end

  always_ff @(posedge clk) begin
    if (take_next.valid) begin
      issue_row <= row_next;
    end
  end

  assign row_read        = take_issue.valid & (take_issue.phase != 2'd2);
  assign row_second      = take_issue.phase == 2'd1;
  assign row_address     = issue_row;
  assign take_valid      = take_operand.valid;
  assign take_first      = take_operand.first;
  assign take_last       = take_operand.last;
  assign take_from_store = take_operand.from_store;
  assign take_from_state = take_operand.from_state;
  assign take_plane_y    = take_operand.plane_y;
  assign take_phase      = take_operand.phase;
  assign take_rotate_x   = take_operand.valid & take_operand.rotate_x;
  assign take_rotate_y   = take_operand.valid & take_operand.rotate_y;

endmodule
