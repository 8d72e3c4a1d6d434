// Matrix array

module fofb_matrix_array #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush,
  input  logic [LANES*24-1:0]     capture_words,
  input  logic [63:0]             hold_words,
  input  logic signed [17:0]      residual,
  input  logic signed [17:0]      store_x,
  input  logic signed [17:0]      store_y,
  input  logic signed [17:0]      state,
  input  logic                    take_valid,
  input  logic                    take_first,
  input  logic                    take_last,
  input  logic                    take_from_store,
  input  logic                    take_from_state,
  input  logic                    take_plane_y,
  input  logic [1:0]              take_phase,
  output logic [LANES*40-1:0]     accumulators,
  output logic                    pass_end
);

  localparam int ROW_LANES  = LANES / 2;
  localparam int ROW_MACROS = 3 * LANES / 8;
  localparam int ROW_SLOTS  = 2 * ROW_MACROS;

  logic signed [17:0] taken;
  logic               taken_valid;
  logic               taken_first;
  logic               taken_last;
  logic [1:0]         taken_phase;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic               product_last;

  // Register the operand between the lane rows
  always_ff @(posedge clk) begin
    if (take_valid) begin
      if (take_from_state) begin
        taken <= state;
      end else if (take_from_store) begin
        taken <= take_plane_y ? store_y : store_x;
      end else begin
        taken <= residual;
      end
      taken_phase <= take_phase;
    end
  end

`ifndef FOFB_GRADE_125
  // Copy the operand into each lane row
  // The copy waits for the lanes to register their coefficients, one cycle
  // after the capture of the coefficient row, and halves the operand's fan-out.
  for (genvar row = 0; row < 2; row++) begin : gen_row
    logic signed [17:0] operand;

    always_ff @(posedge clk) begin
      if (taken_valid) begin
        operand <= taken;
      end
    end
  end
`endif

  // Carry valid, first and last with the operand
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_valid   <= 1'b0;
      taken_first   <= 1'b0;
      taken_last    <= 1'b0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last  <= 1'b0;
      product_last  <= 1'b0;
      pass_end      <= 1'b0;
    end else begin
      taken_valid   <= take_valid;
      taken_first   <= take_valid & take_first;
      taken_last    <= take_valid & take_last;
      operand_valid <= taken_valid;
      operand_first <= taken_first;
      operand_last  <= taken_last & ~flush;
      product_last  <= operand_last & ~flush;
      pass_end      <= product_last & ~flush;
    end
  end

  // Instance the lanes
  // A lane at position r of its row takes slot p * ROW_LANES + r of the two
  // rows that three words fill. Slots past the first row come from the
  // capture registers, which then hold the second row, and slots of the first
  // row in phase 1 come from the hold register of the row's last macro.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    localparam int ROW      = lane / ROW_LANES;
    localparam int POSITION = lane % ROW_LANES;

    logic [47:0] slots;
`ifdef FOFB_GRADE_125
    logic signed [17:0] operand;

    // Copy the operand into the lane
    // Each lane takes its own copy in the cycle in which it registers its
    // coefficient, so that its multiplier starts from a register in its band.
    always_ff @(posedge clk) begin
      if (taken_valid) begin
        operand <= taken;
      end
    end
`endif

    for (genvar phase = 0; phase < 3; phase++) begin : gen_phase
      localparam int INDEX = phase * ROW_LANES + POSITION;
      localparam int SLOT  = INDEX % ROW_SLOTS;
      localparam int MACRO = ROW * ROW_MACROS + SLOT / 2;
      localparam bit HELD  = (INDEX < ROW_SLOTS) && (phase == 1);

      if (HELD) begin : gen_hold
        assign slots[phase*16 +: 16] = hold_words[ROW*32 + (SLOT % 2)*16 +: 16];
      end else begin : gen_capture
        assign slots[phase*16 +: 16] = capture_words[MACRO*32 + (SLOT % 2)*16 +: 16];
      end
    end

    fofb_mac_lane u_mac_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .slots         (slots),
      .phase         (taken_phase),
      .select        (taken_valid),
`ifdef FOFB_GRADE_125
      .operand       (operand),
`else
      .operand       (gen_row[ROW].operand),
`endif
      .operand_valid (operand_valid),
      .operand_first (operand_first),
      .accumulator   (accumulators[lane*40 +: 40])
    );
  end

endmodule
