// Abstract SRAM macros

// Load a free value on every read and hold it otherwise
// The kit's model changes A_DOUT only at a clock edge with A_MEN and A_REN
// high while its BIST port is tied off, as the wrappers tie it. An array that
// knows nothing of what was written can therefore do all that the model does.
// fresh is left open here, and the proof script makes it a free input.
module survivor_sram #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             men,
  input  logic             ren,
  output logic [WIDTH-1:0] dout
);

  logic [WIDTH-1:0] fresh;

  always_ff @(posedge clk) begin
    if (men & ren) begin
      dout <= fresh;
    end
  end

endmodule

module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [9:0]       A_ADDR,
  input  logic [31:0]      A_DIN,
  input  logic             A_DLY,
  output logic [31:0]      A_DOUT,
  input  logic [31:0]      A_BM,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [9:0]       A_BIST_ADDR,
  input  logic [31:0]      A_BIST_DIN,
  input  logic [31:0]      A_BIST_BM
);

  survivor_sram #(
    .WIDTH (32)
  ) u_array (
    .clk  (A_CLK),
    .men  (A_MEN),
    .ren  (A_REN),
    .dout (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [8:0]       A_ADDR,
  input  logic [31:0]      A_DIN,
  input  logic             A_DLY,
  output logic [31:0]      A_DOUT,
  input  logic [31:0]      A_BM,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [8:0]       A_BIST_ADDR,
  input  logic [31:0]      A_BIST_DIN,
  input  logic [31:0]      A_BIST_BM
);

  survivor_sram #(
    .WIDTH (32)
  ) u_array (
    .clk  (A_CLK),
    .men  (A_MEN),
    .ren  (A_REN),
    .dout (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [7:0]       A_ADDR,
  input  logic [63:0]      A_DIN,
  input  logic             A_DLY,
  output logic [63:0]      A_DOUT,
  input  logic [63:0]      A_BM,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [7:0]       A_BIST_ADDR,
  input  logic [63:0]      A_BIST_DIN,
  input  logic [63:0]      A_BIST_BM
);

  survivor_sram #(
    .WIDTH (64)
  ) u_array (
    .clk  (A_CLK),
    .men  (A_MEN),
    .ren  (A_REN),
    .dout (A_DOUT)
  );

endmodule
