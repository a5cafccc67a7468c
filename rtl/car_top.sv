module car_top
  import car_pkg::*;
(
  input  logic                   clk,
  input  logic                   axi_clk,
  input  logic                   rst_n,
  input  logic                   axi_rst_n,

  // pixel input
  input  logic                   pix_in_valid,
  output logic                   pix_in_ready,
  input  logic [BEAT_BITS-1:0]   pix_in_data,
  input  logic [1:0]             pix_in_stripe,
  input  logic                   pix_in_sof,
  input  logic                   pix_in_eol,

  // pixel output
  output logic                   pix_out_valid,
  input  logic                   pix_out_ready,
  output logic [BEAT_BITS-1:0]   pix_out_data,
  output logic [1:0]             pix_out_stripe,
  output logic                   pix_out_sof,
  output logic                   pix_out_eol,

  // side information
  input  logic                   side_valid,
  output logic                   side_ready,
  input  logic [63:0]            side_data,

  // AXI4-Lite
  input  logic [11:0]            axi_awaddr,
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  output logic [1:0]             axi_bresp,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  input  logic [11:0]            axi_araddr,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out
);

endmodule
