// Facts of the sample sequence

module survivor_sequence_facts;

`ifdef FOFB_GRADE_125
  localparam int STAGES = 14;
`else
  localparam int STAGES = 11;
`endif

  logic [3:0] control_pass;
  logic       y_complete;
  logic       taking_input;
  logic       sample_busy;
  logic       input_done;
  logic       updates_done;
  logic       stage_busy;
  logic       pass_y_started;
  logic [2:0] final_word;
  logic [3:0] stages_in_flight;

  assign control_pass = u_sequencer.control_pass;
  assign y_complete   = u_sequencer.y_complete;
  assign taking_input = u_orbit_input.taking_input;
  assign sample_busy  = u_sequencer.sample_busy;
  assign input_done   = u_sequencer.input_done;
  assign updates_done = u_corrector_unit.updates_done;
  assign stage_busy   = u_corrector_unit.stage != '0;

  // Mark the first y pass as started and the last y word as in flight
  assign pass_y_started = (control_pass > 4'd5) || ((control_pass == 4'd5) && (u_sequencer.pass_index != 7'd0));
  assign final_word     = u_orbit_input.stage_valid & u_orbit_input.stage_final;

  // Count the correctors between start and write-back
  always_comb begin
    stages_in_flight = '0;
    for (int stage = 0; stage < STAGES; stage++) begin
      stages_in_flight += 4'(u_corrector_unit.stage[stage]);
    end
  end

  always_comb begin
    // Input closes before the y passes and the model sweep
    assert (!taking_input || sample_busy);
    assert (!y_complete || !taking_input);
    assert (!pass_y_started || y_complete);
    assert ((u_sequencer.model_pass == '0) || ((control_pass == 4'd10) && updates_done));
    assert (!(final_word != '0) || !taking_input);
    assert (!(u_orbit_input.residual_valid && u_orbit_input.residual_final) || !taking_input);
`ifdef FOFB_GRADE_125

    // Queue the last y word's read only after input closes
    assert (!((u_orbit_input.waiting_count != 2'd0) && u_orbit_input.waiting[0].last) || !taking_input);
    assert (!((u_orbit_input.waiting_count >= 2'd2) && u_orbit_input.waiting[1].last) || !taking_input);
`endif

    // Initialization and samples take turns
    assert (!(u_sequencer.init_busy && sample_busy));

    // Correctors run only after the input, and all are written back first
    assert (!input_done || (sample_busy && !taking_input));
    assert (!stage_busy || input_done);
    assert (u_corrector_unit.start_index <= 7'd80);
    assert (u_corrector_unit.start_index == u_corrector_unit.write_index + 7'(stages_in_flight));
    assert (updates_done == (u_corrector_unit.write_index == 7'd80));
  end

endmodule

bind fofb_engine survivor_sequence_facts u_sequence_facts ();
