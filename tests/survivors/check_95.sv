// State read data with the capture always enabled

module survivor_check_95 (
  input logic               clk,
  input logic               core_rst_n,
  input logic               scan_en,
  input logic               sample_start,
  input logic               input_done,
  input logic [3:0]         kick_count,
  input logic signed [17:0] kick,
  input logic               setpoint_room,
  input logic               kick_take,
  input logic               setpoint_reserve,
  input logic               setpoint_push,
  input logic [31:0]        setpoint_word,
  input logic               unit_valid,
  input logic               unit_write,
  input logic [7:0]         unit_address,
  input logic [63:0]        unit_wdata,
  input logic               unit_owning,
  input logic               updates_done,
  input logic               init_state_write,
  input logic [63:0]        state_read_data,
  input logic               take_valid,
  input logic               take_from_state,
  input logic               state_done,
  input logic               orbit_done
);

  // Stages of products 3 and 7, one later in the grade's pipeline and with
  // the grade's stage 6b between 6 and 7
`ifdef FOFB_GRADE_125
  localparam int STAGE_3 = 7;
  localparam int STAGE_7 = 12;
`else
  localparam int STAGE_3 = 6;
  localparam int STAGE_7 = 10;
`endif

  logic        mutant_done;
  logic [63:0] mutant_data;
  logic [31:0] mutant_host_rdata;
  logic        mutant_kick_take;
  logic        mutant_reserve;
  logic        mutant_push;
  logic [31:0] mutant_setpoint_word;
  logic        mutant_valid;
  logic        mutant_write;
  logic [7:0]  mutant_address;
  logic [63:0] mutant_wdata;
  logic        mutant_owning;
  logic        mutant_updates_done;
  logic        port_enable;
  logic        port_write;
  logic [2:0]  host_stage;

  // Capture the macro output as the mutant does
  // A core reset between a read and its capture leaves read_data and this
  // copy apart until the next read, so the two are compared only where a
  // consumer loads them.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mutant_done <= 1'b0;
    end else begin
      mutant_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (mutant_done || scan_en) begin
      mutant_data <= u_state_arbiter.macro_rdata;
    end
  end

  assign port_enable = u_state_arbiter.enable;
  assign port_write  = u_state_arbiter.write;
  assign host_stage  = u_state_arbiter.host_stage;

  assign mutant_host_rdata = u_state_arbiter.host_read_half ? mutant_data[63:32] : mutant_data[31:0];

  // Run the mutant's corrector unit beside the engine's own
  // The unit loads state_read into its pipeline in every cycle, so its words
  // are compared where they leave it. Its products follow the engine's
  // unit wherever both take the same operands (share_products.py).
  fofb_corrector_unit #(
    .LANES (8)
  ) u_mutant_unit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sample_start     (sample_start),
    .input_done       (input_done),
    .kick_count       (kick_count),
    .kick             (kick),
    .kick_take        (mutant_kick_take),
    .setpoint_room    (setpoint_room),
    .setpoint_reserve (mutant_reserve),
    .setpoint_push    (mutant_push),
    .setpoint_word    (mutant_setpoint_word),
    .state_valid      (mutant_valid),
    .state_write      (mutant_write),
    .state_address    (mutant_address),
    .state_wdata      (mutant_wdata),
    .state_owning     (mutant_owning),
    .state_read       (mutant_data),
    .updates_done     (mutant_updates_done)
  );

  always_comb begin
    // Compare the data where it is loaded
    if (setpoint_push) begin
      assert (mutant_setpoint_word == setpoint_word);
    end
    if (unit_valid && (unit_write || init_state_write)) begin
      assert (mutant_wdata == unit_wdata);
    end
    if (take_valid && take_from_state) begin
      assert (mutant_data[17:0] == state_read_data[17:0]);
    end
    if (u_access_port.memory_read_done && state_done && !orbit_done) begin
      assert (mutant_host_rdata == u_state_arbiter.host_rdata);
    end

    // Compare the unit's control in every cycle
    assert (u_mutant_unit.slot == u_corrector_unit.slot);
    assert (u_mutant_unit.stage == u_corrector_unit.stage);
    assert (u_mutant_unit.start_index == u_corrector_unit.start_index);
    assert (!u_corrector_unit.stage[0] || (u_mutant_unit.read_index == u_corrector_unit.read_index));
    assert (u_mutant_unit.push_index == u_corrector_unit.push_index);
    assert (u_mutant_unit.write_index == u_corrector_unit.write_index);
    assert (mutant_kick_take == kick_take);
    assert (mutant_reserve == setpoint_reserve);
    assert (mutant_push == setpoint_push);
    assert (mutant_valid == unit_valid);
    assert (mutant_write == unit_write);
    assert (mutant_address == unit_address);
    assert (mutant_owning == unit_owning);
    assert (mutant_updates_done == updates_done);

    // Follow one corrector's words down both pipelines
    if (u_corrector_unit.stage[2] || u_corrector_unit.stage[3]) begin
      assert (mutant_data == state_read_data);
    end
    if (u_corrector_unit.stage[3]) begin
      assert (u_mutant_unit.parameters == u_corrector_unit.parameters);
    end
    if (u_corrector_unit.stage[4]) begin
      assert (u_mutant_unit.lag_product == u_corrector_unit.lag_product);
      assert (u_mutant_unit.gain_1 == u_corrector_unit.gain_1);
      assert (u_mutant_unit.clamp_1 == u_corrector_unit.clamp_1);
      assert (u_mutant_unit.limit_1 == u_corrector_unit.limit_1);
      assert (u_mutant_unit.pole_1 == u_corrector_unit.pole_1);
      assert (u_mutant_unit.state_1 == u_corrector_unit.state_1);
      assert (u_mutant_unit.previous_1 == u_corrector_unit.previous_1);
      assert (u_mutant_unit.kick_1 == u_corrector_unit.kick_1);
    end
    if (u_corrector_unit.stage[5]) begin
      assert (u_mutant_unit.difference_2 == u_corrector_unit.difference_2);
      assert (u_mutant_unit.gain_2 == u_corrector_unit.gain_2);
      assert (u_mutant_unit.clamp_2 == u_corrector_unit.clamp_2);
      assert (u_mutant_unit.limit_2 == u_corrector_unit.limit_2);
      assert (u_mutant_unit.pole_2 == u_corrector_unit.pole_2);
      assert (u_mutant_unit.state_2 == u_corrector_unit.state_2);
      assert (u_mutant_unit.previous_2 == u_corrector_unit.previous_2);
    end
`ifdef FOFB_GRADE_125
    // Follow the grade's split products and the registered write word
    if (u_corrector_unit.stage[6]) begin
      assert (u_mutant_unit.filter_low_2b == u_corrector_unit.filter_low_2b);
      assert (u_mutant_unit.filter_high_2b == u_corrector_unit.filter_high_2b);
      assert (u_mutant_unit.clamp_2b == u_corrector_unit.clamp_2b);
      assert (u_mutant_unit.limit_2b == u_corrector_unit.limit_2b);
      assert (u_mutant_unit.pole_2b == u_corrector_unit.pole_2b);
      assert (u_mutant_unit.state_2b == u_corrector_unit.state_2b);
      assert (u_mutant_unit.previous_2b == u_corrector_unit.previous_2b);
    end
    if (u_corrector_unit.stage[11]) begin
      assert (u_mutant_unit.update_low_6b == u_corrector_unit.update_low_6b);
      assert (u_mutant_unit.update_high_6b == u_corrector_unit.update_high_6b);
      assert (u_mutant_unit.setpoint_6b == u_corrector_unit.setpoint_6b);
      assert (u_mutant_unit.state_6b == u_corrector_unit.state_6b);
    end
    if (u_corrector_unit.stage[13]) begin
      assert (u_mutant_unit.next_state_8 == u_corrector_unit.next_state_8);
      assert (u_mutant_unit.setpoint_8 == u_corrector_unit.setpoint_8);
    end
`endif
    if (u_corrector_unit.stage[STAGE_3]) begin
      assert (u_mutant_unit.filter_product_3 == u_corrector_unit.filter_product_3);
      assert (u_mutant_unit.clamp_3 == u_corrector_unit.clamp_3);
      assert (u_mutant_unit.limit_3 == u_corrector_unit.limit_3);
      assert (u_mutant_unit.pole_3 == u_corrector_unit.pole_3);
      assert (u_mutant_unit.state_3 == u_corrector_unit.state_3);
      assert (u_mutant_unit.previous_3 == u_corrector_unit.previous_3);
    end
    if (u_corrector_unit.stage[STAGE_3 + 1]) begin
      assert (u_mutant_unit.clamped_4 == u_corrector_unit.clamped_4);
      assert (u_mutant_unit.low_4 == u_corrector_unit.low_4);
      assert (u_mutant_unit.high_4 == u_corrector_unit.high_4);
      assert (u_mutant_unit.pole_4 == u_corrector_unit.pole_4);
      assert (u_mutant_unit.state_4 == u_corrector_unit.state_4);
    end
    if (u_corrector_unit.stage[STAGE_3 + 2]) begin
      assert (u_mutant_unit.setpoint_5 == u_corrector_unit.setpoint_5);
      assert (u_mutant_unit.pole_5 == u_corrector_unit.pole_5);
      assert (u_mutant_unit.state_5 == u_corrector_unit.state_5);
    end
    if (u_corrector_unit.stage[STAGE_3 + 3]) begin
      assert (u_mutant_unit.error_6 == u_corrector_unit.error_6);
      assert (u_mutant_unit.weight_6 == u_corrector_unit.weight_6);
      assert (u_mutant_unit.setpoint_6 == u_corrector_unit.setpoint_6);
      assert (u_mutant_unit.state_6 == u_corrector_unit.state_6);
    end
    if (u_corrector_unit.stage[STAGE_7]) begin
      assert (u_mutant_unit.update_product_7 == u_corrector_unit.update_product_7);
      assert (u_mutant_unit.setpoint_7 == u_corrector_unit.setpoint_7);
      assert (u_mutant_unit.state_7 == u_corrector_unit.state_7);
    end

    // Capture the mutant's data whenever the engine's is captured
    assert (!u_state_arbiter.read_done || mutant_done);

    // Read the parameter and state words of a started corrector
    assert (!u_corrector_unit.stage[0] || (u_corrector_unit.slot == 2'd1));
    assert (!u_corrector_unit.stage[0] || (port_enable && !port_write));
    assert (!u_corrector_unit.stage[1] || (port_enable && !port_write && u_state_arbiter.read_done));
    assert (!u_corrector_unit.stage[2] || u_state_arbiter.read_done);

    // Read the model states ahead of their operands
    assert (!(u_sequencer.take_issue.valid && u_sequencer.take_issue.from_state) || (port_enable && !port_write));
    assert (!(u_sequencer.take_row.valid && u_sequencer.take_row.from_state) || u_state_arbiter.read_done);

    // Hold a host access in the access port until it is done
    assert (!host_stage[0] || (u_access_port.state == 3'd3));
    assert (!host_stage[0] || (port_enable && (port_write == u_state_arbiter.host_was_write)));
    assert (!host_stage[0] || (u_access_port.host_mem_write == u_state_arbiter.host_was_write));
    assert (!host_stage[1] || (u_access_port.state != 3'd2));
    assert (!(host_stage[1] && !u_state_arbiter.host_was_write) || u_state_arbiter.read_done);
  end

endmodule

bind fofb_engine survivor_check_95 u_check_95 (.*);
