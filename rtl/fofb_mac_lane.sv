// Multiply-accumulate lane

module fofb_mac_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [47:0]        slots,
  input  logic [1:0]         phase,
  input  logic               select,
  input  logic signed [17:0] operand,
  input  logic               operand_valid,
  input  logic               operand_first,
  output logic signed [39:0] accumulator
);

  logic signed [15:0] coefficient;
  logic signed [15:0] chosen;
  logic signed [33:0] product;
  logic               product_valid;
  logic               product_first;
  logic signed [39:0] accumulator_base;

  // Pick the slot of this word's phase
  always_comb begin
    chosen = slots[15:0];
    if (phase == 2'd1) begin
      chosen = slots[31:16];
    end
    if (phase == 2'd2) begin
      chosen = slots[47:32];
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      coefficient <= chosen;
    end
  end

  // Register the product
  always_ff @(posedge clk) begin
    product <= coefficient * operand;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_first <= operand_first;
    end
  end

  // Accumulate, restarting at the first product of a pass
  assign accumulator_base = product_first ? 40'sd0 : accumulator;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      accumulator <= accumulator_base + {{6{product[33]}}, product};
    end
  end

endmodule
