// Start from a core reset

module survivor_reset_start (
  input logic clk,
  input logic core_rst_n
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Hold the core in reset in the first cycle, whatever the other registers hold
  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
    end
  end

endmodule

bind fofb_engine survivor_reset_start u_reset_start (
  .clk        (clk),
  .core_rst_n (core_rst_n)
);
