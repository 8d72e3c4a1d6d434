// Fabric side, cut at the crossing

module fofb_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        req,
  output logic [15:2] held_addr,
  output logic [31:0] held_wdata,
  output logic        held_write,
  input  logic        ack,
  input  logic [31:0] held_rdata
);

  // Drive the crossing from open wires
  // The proof script turns them into free inputs, so the core sees any
  // sequence that the fabric side could hand it, on any hclk.
  logic        fabric_req;
  logic [15:2] fabric_addr;
  logic [31:0] fabric_wdata;
  logic        fabric_write;

  assign req        = fabric_req;
  assign held_addr  = fabric_addr;
  assign held_wdata = fabric_wdata;
  assign held_write = fabric_write;

  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;
  assign hrdata    = '0;

endmodule
