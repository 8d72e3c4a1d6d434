// Orbit input

module fofb_orbit_input (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bpm_valid,
`ifdef FOFB_GRADE_125
  output logic               bpm_ready,
  input  logic               port_free,
  input  logic               port_free_next,
`else
  input  logic               bpm_ready,
`endif
  input  logic [31:0]        bpm_data,
  input  logic               sample_start,
  output logic               taking_input,
  output logic               input_complete,
  output logic               word_bad,
  output logic               word_discarded,
  output logic               target_read,
  output logic [8:0]         target_address,
`ifdef FOFB_GRADE_125
  output logic [8:0]         read_address,
`endif
  input  logic [23:0]        target,
  output logic               x_word_valid,
  output logic [6:0]         x_word_index,
  output logic               residual_valid,
  output logic               residual_plane,
  output logic signed [17:0] residual,
  output logic               y_stored
);

  logic                      accept;
  logic                      match;
  logic                      word_good;
  logic                      expected_plane;
  logic [6:0]                expected_index;
  logic [2:0]                stage_valid;
  logic [2:0]                stage_plane;
  logic [2:0]                stage_final;
  logic signed [23:0]        stage_position [3];
  logic signed [24:0]        difference;
  logic                      residual_final;
`ifdef FOFB_GRADE_125

  // Target reads waiting for the orbit SRAM
  typedef struct packed {
    logic [8:0]  address;
    logic        plane;
    logic        last;
    logic [6:0]  index;
    logic [23:0] position;
  } read_t;

  logic                      pin_valid;
  logic [31:0]               pin_data;
  logic                      offered;
  read_t                     arriving;
  read_t                     waiting [2];
  read_t                     head;
  logic [1:0]                waiting_count;
  logic [1:0]                waiting_next;
  logic                      direct;
  logic                      push;
  logic                      pop;
  logic                      ready_next;

  // Register the stream at the pins
  always_ff @(posedge clk) begin
    pin_valid <= bpm_valid;
    pin_data  <= bpm_data;
  end

  // Check plane and index
  // A word in the pin register was taken if bpm_ready was high in its cycle.
  assign accept    = pin_valid & offered;
  assign match     = (pin_data[31] == expected_plane) & (pin_data[30:24] == expected_index);
  assign word_good = accept & taking_input & match;
`else

  // Check plane and index
  assign accept    = bpm_valid & bpm_ready;
  assign match     = (bpm_data[31] == expected_plane) & (bpm_data[30:24] == expected_index);
  assign word_good = accept & taking_input & match;
`endif

`ifdef FOFB_GRADE_125
  // Queue target reads behind host cycles
  // A word is judged as it leaves the pin register, so ticks and words keep
  // their order, and only its target read waits while the host holds the
  // orbit SRAM. The queue holds two reads, so that bpm_ready can come from a
  // register and still take a word every cycle.
  assign arriving = '{address:  target_address,
                      plane:    expected_plane,
                      last:     input_complete,
                      index:    expected_index,
                      position: pin_data[23:0]};

  assign head        = (waiting_count != 2'd0) ? waiting[0] : arriving;
  assign target_read = ((waiting_count != 2'd0) | word_good) & port_free;
  assign direct      = (waiting_count == 2'd0) & port_free;
  assign push        = word_good & ~sample_start & ~direct;
  assign pop         = (waiting_count != 2'd0) & port_free;
  assign waiting_next = sample_start ? 2'd0 : waiting_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (pop) begin
      waiting[0] <= waiting[1];
    end
    if (push) begin
      waiting[1'(waiting_count - 2'(pop))] <= arriving;
    end
  end

  // Offer a word only if the queue can take it
  // A word offered now reaches the queue two cycles later, in a cycle that the
  // host may hold. A word counts as arriving next cycle whenever one was offered.
  always_comb begin
    if (bpm_ready) begin
      ready_next = (waiting_next == 2'd0) | ((waiting_next == 2'd1) & port_free_next);
    end else begin
      ready_next = (waiting_next != 2'd2) | port_free_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_count <= '0;
      offered       <= 1'b0;
      bpm_ready     <= 1'b0;
    end else begin
      waiting_count <= waiting_next;
      offered       <= bpm_ready;
      bpm_ready     <= ready_next;
    end
  end

  // Check the queue bound
  // The check waits for a known core reset, so that a four-state run from an
  // unknown start does not fire it before the synchronizer has settled.
  queue_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !pop && waiting_count == 2'd2));

  assign read_address = head.address;
`else
  assign target_read    = word_good;
`endif
  assign input_complete = word_good & expected_plane & (expected_index == 7'd71) & ~sample_start;

  // Advance the expected word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taking_input   <= 1'b0;
      expected_plane <= 1'b0;
      expected_index <= '0;
      target_address <= 9'd288;
    end else if (sample_start) begin
      taking_input   <= 1'b1;
      expected_plane <= 1'b0;
      expected_index <= '0;
      target_address <= 9'd288;
    end else if (word_good) begin
      target_address <= target_address + 9'd1;
      if (expected_index == 7'd71) begin
        expected_index <= '0;
        expected_plane <= 1'b1;
        taking_input   <= ~expected_plane;
      end else begin
        expected_index <= expected_index + 7'd1;
      end
    end
  end

  // Flag bad and discarded words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_bad       <= 1'b0;
      word_discarded <= 1'b0;
    end else begin
      word_bad       <= accept & taking_input & ~match;
      word_discarded <= accept & ~taking_input;
    end
  end

  // Delay the position to the target read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (sample_start) begin
      stage_valid <= '0;
    end else begin
`ifdef FOFB_GRADE_125
      stage_valid <= {stage_valid[1:0], target_read};
`else
      stage_valid <= {stage_valid[1:0], word_good};
`endif
    end
  end

`ifdef FOFB_GRADE_125
  always_ff @(posedge clk) begin
    stage_plane       <= {stage_plane[1:0], head.plane};
    stage_final       <= {stage_final[1:0], head.last};
    stage_position[0] <= head.position;
    stage_position[1] <= stage_position[0];
    stage_position[2] <= stage_position[1];
    if (target_read) begin
      x_word_index <= head.index;
    end
  end
`else
  always_ff @(posedge clk) begin
    stage_plane       <= {stage_plane[1:0], expected_plane};
    stage_final       <= {stage_final[1:0], input_complete};
    stage_position[0] <= bpm_data[23:0];
    stage_position[1] <= stage_position[0];
    stage_position[2] <= stage_position[1];
    if (word_good) begin
      x_word_index <= expected_index;
    end
  end
`endif

  assign x_word_valid = stage_valid[0] & ~stage_plane[0];

  // Form the saturated residual
  assign difference = 25'(stage_position[2]) - 25'(signed'(target));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= stage_valid[2] & ~sample_start;
    end
  end

  always_ff @(posedge clk) begin
    residual_plane <= stage_plane[2];
    residual_final <= stage_final[2];
    if (difference[24:17] == {8{difference[17]}}) begin
      residual <= difference[17:0];
    end else if (difference[24]) begin
      residual <= -18'sd131072;
    end else begin
      residual <= 18'sd131071;
    end
  end

  assign y_stored = residual_valid & residual_final;

endmodule
