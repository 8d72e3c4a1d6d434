// Host read half at the read data load

module survivor_check_100 (
  input logic clk,
  input logic state_done,
  input logic orbit_done
);

  logic mutant_half;

  // Load the half as the mutant does
  always_ff @(posedge clk) begin
    if (!u_state_arbiter.host_grant) begin
      mutant_half <= u_state_arbiter.host_half;
    end
  end

  // Compare where the access port takes the state SRAM's read data
  always_comb begin
    if (u_access_port.memory_read_done && state_done && !orbit_done) begin
      assert (mutant_half == u_state_arbiter.host_read_half);
    end
  end

endmodule

bind fofb_engine survivor_check_100 u_check_100 (
  .clk        (clk),
  .state_done (state_done),
  .orbit_done (orbit_done)
);
