// Sample start against model issue

module survivor_check_23 (
  input logic sample_start,
  input logic model_issue
);

  // Keep the two apart in every reachable state
  always_comb begin
    assert (!(sample_start && model_issue));
  end

endmodule

bind fofb_sequencer survivor_check_23 u_check_23 (
  .sample_start (sample_start),
  .model_issue  (model_issue)
);
