module car_tile
  import car_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // pixel input, ready latency two
  input  logic                     pix_in_valid,
  output logic                     pix_in_ready,
  input  logic [BEAT_BITS-1:0]     pix_in_data,
  input  logic                     pix_in_sof,
  input  logic                     pix_in_eol,

  // pixel output, ready latency two
  output logic                     pix_out_valid,
  input  logic                     pix_out_ready,
  output logic [BEAT_BITS-1:0]     pix_out_data,
  output logic                     pix_out_sof,
  output logic                     pix_out_eol,

  // map port
  output logic                     map_req_valid,
  output logic [MAP_ADDR_BITS-1:0] map_req_addr,
  input  logic                     map_rsp_valid,
  input  logic [MAP_WORD_BITS-1:0] map_rsp_data,

  // configuration
  input  logic                     cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic [31:0]              cfg_rdata,

  // status
  output logic                     stat_row_done,
  output logic                     stat_error,

  // scan
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [TILE_CHAINS-1:0]   scan_in,
  output logic [TILE_CHAINS-1:0]   scan_out
);

endmodule
