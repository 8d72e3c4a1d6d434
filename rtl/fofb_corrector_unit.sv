// Corrector unit

module fofb_corrector_unit #(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       sample_start,
  input  logic                       input_done,
  input  logic [$clog2(LANES+1)-1:0] kick_count,
  input  logic signed [17:0]         kick,
  output logic                       kick_take,
  input  logic                       setpoint_room,
  output logic                       setpoint_reserve,
  output logic                       setpoint_push,
  output logic [31:0]                setpoint_word,
  output logic                       state_valid,
  output logic                       state_write,
  output logic [7:0]                 state_address,
  output logic [63:0]                state_wdata,
  output logic                       state_owning,
  input  logic [63:0]                state_read,
  output logic                       updates_done
);

  localparam int CORRECTORS = 80;
`ifdef FOFB_GRADE_125
  localparam int STAGES     = 14;
`else
  localparam int STAGES     = 11;
`endif

  logic [1:0]          slot;
  logic                start;
  logic                kick_claimed;
  logic [STAGES-1:0]   stage;
  logic [6:0]          start_index;
  logic [6:0]          read_index;
  logic [6:0]          push_index;
  logic [6:0]          write_index;
  logic [63:0]         parameters;

  // Parameter and state fields
  logic [15:0]         pole;
  logic [15:0]         gain;
  logic [15:0]         clamp;
  logic [15:0]         limit;
  logic signed [17:0]  field_state;
  logic signed [17:0]  previous;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0]  lag_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [18:0]  lag_product;
  logic signed [17:0]  kick_1;
  logic [15:0]         gain_1;
  logic [15:0]         clamp_1;
  logic [15:0]         limit_1;
  logic [15:0]         pole_1;
  logic signed [17:0]  state_1;
  logic signed [17:0]  previous_1;

  logic signed [17:0]  lag;
  logic signed [18:0]  difference_2;
  logic [15:0]         gain_2;
  logic [15:0]         clamp_2;
  logic [15:0]         limit_2;
  logic [15:0]         pole_2;
  logic signed [17:0]  state_2;
  logic signed [17:0]  previous_2;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0]  filter_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [23:0]  filter_product_3;
  logic [15:0]         clamp_3;
  logic [15:0]         limit_3;
  logic [15:0]         pole_3;
  logic signed [17:0]  state_3;
  logic signed [17:0]  previous_3;

  logic signed [22:0]  filtered;
  logic signed [22:0]  clamp_high;
  logic signed [22:0]  clamp_low;
  logic signed [16:0]  clamped_4;
  logic signed [18:0]  low_4;
  logic signed [18:0]  high_4;
  logic [15:0]         pole_4;
  logic signed [17:0]  state_4;

  logic signed [17:0]  setpoint_5;
  logic [15:0]         pole_5;
  logic signed [17:0]  state_5;

  logic signed [18:0]  error_6;
  logic [16:0]         weight_6;
  logic signed [17:0]  setpoint_6;
  logic signed [17:0]  state_6;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0]  update_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [18:0]  update_product_7;
  logic signed [17:0]  setpoint_7;
  logic signed [17:0]  state_7;

  logic signed [17:0]  next_state;
`ifdef FOFB_GRADE_125

  logic [24:0]         filter_low_2b;
  logic signed [26:0]  filter_high_2b;
  logic [15:0]         clamp_2b;
  logic [15:0]         limit_2b;
  logic [15:0]         pole_2b;
  logic signed [17:0]  state_2b;
  logic signed [17:0]  previous_2b;

  logic [25:0]         update_low_6b;
  logic signed [27:0]  update_high_6b;
  logic signed [17:0]  setpoint_6b;
  logic signed [17:0]  state_6b;

  logic signed [17:0]  next_state_8;
  logic signed [17:0]  setpoint_8;
`endif

  // Step the three SRAM slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    end
  end

  // Claim a kick and a setpoint entry
  // Both are claimed before the parameter read, so a started corrector never
  // holds the state SRAM while it waits for the setpoint FIFO.
  assign kick_claimed = |stage[3:0];
  assign start = (slot == 2'd0) & input_done & (start_index != 7'(CORRECTORS)) & setpoint_room
               & (kick_count > $bits(kick_count)'(kick_claimed));

  assign setpoint_reserve = start;
  assign kick_take        = stage[3];
`ifdef FOFB_GRADE_125
  assign setpoint_push    = stage[9];
`else
  assign setpoint_push    = stage[8];
`endif
  assign state_owning     = |stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], start};
    end
  end

  // Count correctors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_index  <= '0;
      push_index   <= '0;
      write_index  <= '0;
      updates_done <= 1'b0;
    end else if (sample_start) begin
      start_index  <= '0;
      push_index   <= '0;
      write_index  <= '0;
      updates_done <= 1'b0;
    end else begin
      if (start) begin
        start_index <= start_index + 7'd1;
      end
      if (setpoint_push) begin
        push_index <= push_index + 7'd1;
      end
`ifdef FOFB_GRADE_125
      if (stage[STAGES-1]) begin
`else
      if (stage[10]) begin
`endif
        write_index <= write_index + 7'd1;
        if (write_index == 7'(CORRECTORS - 1)) begin
          updates_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_index <= start_index;
    end
  end

  // Request state SRAM slots
  always_comb begin
    state_valid   = 1'b0;
    state_write   = 1'b0;
    state_address = {1'b0, start_index};
    if (start) begin
      state_valid   = 1'b1;
    end else if (stage[0]) begin
      state_valid   = 1'b1;
      state_address = {1'b1, read_index};
`ifdef FOFB_GRADE_125
    end else if (stage[STAGES-1]) begin
`else
    end else if (stage[10]) begin
`endif
      state_valid   = 1'b1;
      state_write   = 1'b1;
      state_address = {1'b1, write_index};
    end
  end

`ifdef FOFB_GRADE_125
  assign state_wdata = {14'b0, setpoint_8, 14'b0, next_state_8};
`else
  assign state_wdata = {14'b0, setpoint_7, 14'b0, next_state};
`endif

  // Delay the parameter word to the state word
  always_ff @(posedge clk) begin
    parameters <= state_read;
  end

  assign pole        = parameters[15:0];
  assign gain        = parameters[31:16];
  assign clamp       = parameters[47:32];
  assign limit       = parameters[63:48];
  assign field_state = state_read[17:0];
  assign previous    = state_read[49:32];

  // Multiply pole and state
  assign lag_full = $signed({1'b0, pole}) * field_state;

  always_ff @(posedge clk) begin
    lag_product <= lag_full[33:15];
    kick_1      <= kick;
    gain_1      <= gain;
    clamp_1     <= clamp;
    limit_1     <= limit;
    pole_1      <= pole;
    state_1     <= field_state;
    previous_1  <= previous;
  end

  // Subtract the lag model
  assign lag = lag_product[18:1] + 18'(lag_product[0]);

  always_ff @(posedge clk) begin
    difference_2 <= 19'(kick_1) - 19'(lag);
    gain_2       <= gain_1;
    clamp_2      <= clamp_1;
    limit_2      <= limit_1;
    pole_2       <= pole_1;
    state_2      <= state_1;
    previous_2   <= previous_1;
  end

`ifdef FOFB_GRADE_125
  // Multiply by the inverse gain in two halves
  // The difference is split at bit 9, and the products of its halves are added
  // in the next stage, to the width of the full product.
  always_ff @(posedge clk) begin
    filter_low_2b  <= gain_2 * difference_2[8:0];
    filter_high_2b <= $signed({1'b0, gain_2}) * $signed(difference_2[18:9]);
    clamp_2b       <= clamp_2;
    limit_2b       <= limit_2;
    pole_2b        <= pole_2;
    state_2b       <= state_2;
    previous_2b    <= previous_2;
  end

  assign filter_full = 35'({filter_high_2b, 9'd0}) + 35'(filter_low_2b);

  always_ff @(posedge clk) begin
    filter_product_3 <= filter_full[34:11];
    clamp_3          <= clamp_2b;
    limit_3          <= limit_2b;
    pole_3           <= pole_2b;
    state_3          <= state_2b;
    previous_3       <= previous_2b;
  end
`else
  // Multiply by the inverse gain
  assign filter_full = $signed({1'b0, gain_2}) * difference_2;

  always_ff @(posedge clk) begin
    filter_product_3 <= filter_full[34:11];
    clamp_3          <= clamp_2;
    limit_3          <= limit_2;
    pole_3           <= pole_2;
    state_3          <= state_2;
    previous_3       <= previous_2;
  end
`endif

  // Round and clamp
  // The clamp lies inside the 18-bit range, so the saturation is left out.
  assign filtered   = filter_product_3[23:1] + 23'(filter_product_3[0]);
  assign clamp_high = 23'(clamp_3);
  assign clamp_low  = -clamp_high;

  always_ff @(posedge clk) begin
    if (filtered > clamp_high) begin
      clamped_4 <= 17'(clamp_high);
    end else if (filtered < clamp_low) begin
      clamped_4 <= 17'(clamp_low);
    end else begin
      clamped_4 <= 17'(filtered);
    end
    low_4   <= 19'(previous_3) - 19'(limit_3);
    high_4  <= 19'(previous_3) + 19'(limit_3);
    pole_4  <= pole_3;
    state_4 <= state_3;
  end

  // Limit the rate
  always_ff @(posedge clk) begin
    if (19'(clamped_4) > high_4) begin
      setpoint_5 <= 18'(high_4);
    end else if (19'(clamped_4) < low_4) begin
      setpoint_5 <= 18'(low_4);
    end else begin
      setpoint_5 <= 18'(clamped_4);
    end
    pole_5  <= pole_4;
    state_5 <= state_4;
  end

  // Form the setpoint word
  assign setpoint_word = {1'b0, push_index, {6{setpoint_5[17]}}, setpoint_5};

  // Update the state
  always_ff @(posedge clk) begin
    error_6    <= 19'(setpoint_5) - 19'(state_5);
    weight_6   <= 17'h10000 - 17'(pole_5);
    setpoint_6 <= setpoint_5;
    state_6    <= state_5;
  end

`ifdef FOFB_GRADE_125
  // Multiply by the weight in two halves, as the filter does
  always_ff @(posedge clk) begin
    update_low_6b  <= weight_6 * error_6[8:0];
    update_high_6b <= $signed({1'b0, weight_6}) * $signed(error_6[18:9]);
    setpoint_6b    <= setpoint_6;
    state_6b       <= state_6;
  end

  assign update_full = 34'({update_high_6b, 9'd0}) + 34'(update_low_6b);

  always_ff @(posedge clk) begin
    update_product_7 <= update_full[33:15];
    setpoint_7       <= setpoint_6b;
    state_7          <= state_6b;
  end

  assign next_state = state_7 + update_product_7[18:1] + 18'(update_product_7[0]);

  // Register the state word before its write
  always_ff @(posedge clk) begin
    next_state_8 <= next_state;
    setpoint_8   <= setpoint_7;
  end
`else
  assign update_full = $signed({1'b0, weight_6}) * error_6;

  always_ff @(posedge clk) begin
    update_product_7 <= update_full[33:15];
    setpoint_7       <= setpoint_6;
    state_7          <= state_6;
  end

  assign next_state = state_7 + update_product_7[18:1] + 18'(update_product_7[0]);
`endif

endmodule
