// Drain

module fofb_drain #(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       flush,
  input  logic                       pass_end,
  input  logic [LANES*40-1:0]        accumulators,
  input  logic [4:0]                 ctrl_shift,
  input  logic [4:0]                 model_shift,
  output logic [$clog2(LANES+1)-1:0] kick_count,
  output logic signed [17:0]         kick,
  input  logic                       kick_take,
  output logic                       item_valid,
  output logic [7:0]                 item_number,
  output logic [23:0]                item_value,
  input  logic                       item_take,
  output logic                       buffer_empty,
  output logic                       drain_finished
);

  localparam int KICK_DEPTH     = LANES;
  localparam int CONTROL_PASSES = 80 / LANES;
  localparam int TOTAL_PASSES   = CONTROL_PASSES + 144 / LANES;
  localparam int INDEX_BITS     = $clog2(LANES);
  localparam int COUNT_BITS     = $clog2(LANES + 1);
  localparam int PASS_BITS      = $clog2(TOTAL_PASSES + 1);

  logic                  complete;
  logic                  capture;
  logic                  capture_clock;
  logic signed [39:0]    buffer [LANES];
  logic [PASS_BITS-1:0]  passes_captured;
  logic [7:0]            model_base;
  logic [COUNT_BITS-1:0] buffer_count;
  logic [INDEX_BITS-1:0] read_index;
  logic                  buffer_model;
  logic [7:0]            buffer_base;
  logic                  take_entry;
  logic signed [39:0]    entry;
  logic [4:0]            entry_shift;
  logic [31:0]           entry_low;
  logic                  shifted_valid;
  logic                  shifted_model;
  logic [7:0]            shifted_number;
  logic signed [39:0]    shifted;
  logic                  shifted_round;
  logic                  shifted_leaving;
  logic signed [39:0]    rounded;
  logic [23:0]           saturated;
  logic                  result_valid;
  logic                  result_model;
  logic [7:0]            result_number;
  logic [23:0]           result;
  logic                  result_leaving;
  logic                  kick_push;
  logic signed [17:0]    kicks [KICK_DEPTH];
  logic [INDEX_BITS-1:0] write_pointer;
  logic [INDEX_BITS-1:0] read_pointer;

  // Capture the accumulators once the buffer is empty
  // A finished pass waits in the accumulators while the buffer still holds
  // the pass before. The sequencer starts no pass on a full buffer, so the
  // accumulators are not overwritten before the capture.
  assign capture = (pass_end | complete) & buffer_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else if (flush) begin
      complete <= 1'b0;
    end else begin
      complete <= (pass_end | complete) & ~buffer_empty;
    end
  end

  fofb_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      buffer[lane] <= accumulators[lane*40 +: 40];
    end
  end

  // Count passes and buffer entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passes_captured <= '0;
      model_base      <= '0;
      buffer_count    <= '0;
      read_index      <= '0;
      buffer_model    <= 1'b0;
      buffer_base     <= '0;
    end else if (flush) begin
      passes_captured <= '0;
      model_base      <= '0;
      buffer_count    <= '0;
      read_index      <= '0;
      buffer_model    <= 1'b0;
      buffer_base     <= '0;
    end else begin
      if (capture) begin
        passes_captured <= passes_captured + PASS_BITS'(1);
        buffer_model    <= passes_captured >= PASS_BITS'(CONTROL_PASSES);
        buffer_base     <= model_base;
        if (passes_captured >= PASS_BITS'(CONTROL_PASSES)) begin
          model_base <= model_base + 8'(LANES);
        end
      end
      // Fill on a capture and empty one entry a cycle, never both at once
      if (capture | take_entry) begin
        buffer_count <= capture ? COUNT_BITS'(LANES) : buffer_count - COUNT_BITS'(1);
        read_index   <= capture ? '0 : read_index + INDEX_BITS'(1);
      end
    end
  end

  assign buffer_empty   = buffer_count == '0;
  assign drain_finished = (passes_captured == PASS_BITS'(TOTAL_PASSES)) & buffer_empty & ~shifted_valid & ~result_valid;

  // Advance the drain stages
  assign result_leaving  = result_valid & (result_model ? item_take : (kick_count != COUNT_BITS'(KICK_DEPTH)));
  assign shifted_leaving = shifted_valid & (~result_valid | result_leaving);
  assign take_entry      = ~buffer_empty & (~shifted_valid | shifted_leaving);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
      result_valid  <= 1'b0;
    end else if (flush) begin
      shifted_valid <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      if (take_entry) begin
        shifted_valid <= 1'b1;
      end else if (shifted_leaving) begin
        shifted_valid <= 1'b0;
      end
      if (shifted_leaving) begin
        result_valid <= 1'b1;
      end else if (result_leaving) begin
        result_valid <= 1'b0;
      end
    end
  end

  // Shift and keep the rounding bit
  // The bit below the shifted entry is the rounding bit, and zero for no shift.
  always_comb begin
    entry = buffer[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (read_index == INDEX_BITS'(lane)) begin
        entry = buffer[lane];
      end
    end
  end

  assign entry_shift = buffer_model ? model_shift : ctrl_shift;
  assign entry_low   = {entry[30:0], 1'b0};

  always_ff @(posedge clk) begin
    if (take_entry) begin
      shifted_model  <= buffer_model;
      shifted_number <= buffer_base + 8'(read_index);
      shifted        <= entry >>> entry_shift;
      shifted_round  <= entry_low[entry_shift];
    end
  end

  // Round and saturate
  assign rounded = shifted + 40'(shifted_round);

  always_comb begin
    if (shifted_model) begin
      if (rounded[39:23] == {17{rounded[23]}}) begin
        saturated = rounded[23:0];
      end else if (rounded[39]) begin
        saturated = 24'h800000;
      end else begin
        saturated = 24'h7fffff;
      end
    end else begin
      if (rounded[39:17] == {23{rounded[17]}}) begin
        saturated = {{6{rounded[17]}}, rounded[17:0]};
      end else if (rounded[39]) begin
        saturated = 24'hfe0000;
      end else begin
        saturated = 24'h01ffff;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shifted_leaving) begin
      result_model  <= shifted_model;
      result_number <= shifted_number;
      result        <= saturated;
    end
  end

  assign item_valid  = result_valid & result_model;
  assign item_number = result_number;
  assign item_value  = result;

  // Queue kicks for the corrector unit
  assign kick_push = result_leaving & ~result_model;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick_count    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else if (flush) begin
      kick_count    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      kick_count <= kick_count + COUNT_BITS'(kick_push) - COUNT_BITS'(kick_take);
      if (kick_push) begin
        write_pointer <= (write_pointer == INDEX_BITS'(KICK_DEPTH - 1)) ? '0 : write_pointer + INDEX_BITS'(1);
      end
      if (kick_take) begin
        read_pointer <= (read_pointer == INDEX_BITS'(KICK_DEPTH - 1)) ? '0 : read_pointer + INDEX_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (kick_push) begin
      kicks[write_pointer] <= result[17:0];
    end
  end

  always_comb begin
    kick = kicks[0];
    for (int slot = 1; slot < KICK_DEPTH; slot++) begin
      if (read_pointer == INDEX_BITS'(slot)) begin
        kick = kicks[slot];
      end
    end
  end

endmodule
