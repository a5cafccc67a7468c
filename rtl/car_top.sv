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

  // Clocks and resets
  logic       core_reset;
  logic       axi_reset;
  logic       core_reset_axi;
  logic       axi_reset_core;
  logic [3:0] tile_rst_n;

  car_top_reset u_reset (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .core_reset(core_reset),
    .axi_reset(axi_reset),
    .core_reset_axi(core_reset_axi),
    .axi_reset_core(axi_reset_core),
    .tile_rst_n(tile_rst_n)
  );

  // Register access
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic [31:0] core_rdata;
  logic        core_done;

  car_top_axi u_axi (
    .axi_clk(axi_clk),
    .axi_reset(axi_reset),
    .core_reset_axi(core_reset_axi),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .core_rdata(core_rdata),
    .core_done(core_done)
  );

  logic                          enable;
  logic [HEIGHT_BITS-1:0]        height_minus_one;
  logic [31:0]                   neutral;
  logic [31:0][31:0]             lut;
  logic                          record_dropped;
  logic                          frame_error;
  logic [3:0]                    tile_cfg_valid;
  logic [3:0][CFG_ADDR_BITS-1:0] tile_cfg_addr;
  logic [3:0][31:0]              tile_cfg_wdata;
  logic [3:0][31:0]              tile_cfg_rdata;
  logic [3:0]                    tile_stat_error;

  car_top_regs u_regs (
    .clk(clk),
    .core_reset(core_reset),
    .axi_reset_core(axi_reset_core),
    .test_mode(test_mode),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .core_rdata(core_rdata),
    .core_done(core_done),
    .record_dropped(record_dropped),
    .frame_error(frame_error),
    .enable(enable),
    .height_minus_one(height_minus_one),
    .neutral(neutral),
    .lut(lut),
    .tile_cfg_valid(tile_cfg_valid),
    .tile_cfg_addr(tile_cfg_addr),
    .tile_cfg_wdata(tile_cfg_wdata),
    .tile_cfg_rdata(tile_cfg_rdata),
    .tile_stat_error(tile_stat_error)
  );

  // Pixel input
  logic [3:0]                 tile_in_valid;
  logic [3:0]                 tile_in_ready;
  logic [3:0][BEAT_BITS-1:0]  tile_in_data;
  logic [3:0]                 tile_in_sof;
  logic [3:0]                 tile_in_eol;

  car_top_distributor u_distributor (
    .clk(clk),
    .core_reset(core_reset),
    .enable(enable),
    .height_minus_one(height_minus_one),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .pix_in_data(pix_in_data),
    .pix_in_stripe(pix_in_stripe),
    .pix_in_sof(pix_in_sof),
    .pix_in_eol(pix_in_eol),
    .tile_valid(tile_in_valid),
    .tile_ready(tile_in_ready),
    .tile_data(tile_in_data),
    .tile_sof(tile_in_sof),
    .tile_eol(tile_in_eol),
    .frame_error(frame_error)
  );

  // Side records
  logic        record_valid;
  logic        record_ready;
  logic [63:0] record_data;

  car_top_side_input u_side_input (
    .clk(clk),
    .core_reset(core_reset),
    .enable(enable),
    .side_valid(side_valid),
    .side_ready(side_ready),
    .side_data(side_data),
    .hold_valid(record_valid),
    .generator_ready(record_ready),
    .hold_data(record_data)
  );

  // Parameter map
  logic                      generator_valid;
  logic [2:0]                generator_bank;
  logic [7:0]                generator_row;
  logic [MAP_WORD_BITS-1:0]  generator_data;
  logic                      generator_grant;
  logic [1:0]                slot_free;
  logic                      acquire;
  logic                      acquire_slot;
  logic                      complete;
  logic                      complete_slot;
  logic [1:0]                complete_stripe;

  car_top_generator u_generator (
    .clk(clk),
    .core_reset(core_reset),
    .height_minus_one(height_minus_one),
    .neutral(neutral),
    .lut(lut),
    .side_valid(record_valid),
    .side_ready(record_ready),
    .side_data(record_data),
    .record_dropped(record_dropped),
    .generator_valid(generator_valid),
    .generator_bank(generator_bank),
    .generator_row(generator_row),
    .generator_data(generator_data),
    .generator_grant(generator_grant),
    .slot_free(slot_free),
    .acquire(acquire),
    .acquire_slot(acquire_slot),
    .complete(complete),
    .complete_slot(complete_slot),
    .complete_stripe(complete_stripe)
  );

  logic [3:0]                     tile_req_valid;
  logic [3:0][MAP_ADDR_BITS-1:0]  tile_req_addr;
  logic [3:0]                     tile_rsp_valid;
  logic [3:0][MAP_WORD_BITS-1:0]  tile_rsp_data;
  logic [3:0]                     tile_row_done;

  car_top_crossbar u_crossbar (
    .clk(clk),
    .core_reset(core_reset),
    .test_mode(test_mode),
    .tile_req_valid(tile_req_valid),
    .tile_req_addr(tile_req_addr),
    .tile_rsp_valid(tile_rsp_valid),
    .tile_rsp_data(tile_rsp_data),
    .tile_row_done(tile_row_done),
    .generator_valid(generator_valid),
    .generator_bank(generator_bank),
    .generator_row(generator_row),
    .generator_data(generator_data),
    .generator_grant(generator_grant),
    .acquire(acquire),
    .acquire_slot(acquire_slot),
    .complete(complete),
    .complete_slot(complete_slot),
    .complete_stripe(complete_stripe),
    .slot_free(slot_free)
  );

  // Pixel output
  logic [3:0]                 tile_out_valid;
  logic [3:0]                 tile_out_ready;
  logic [3:0][BEAT_BITS-1:0]  tile_out_data;
  logic [3:0]                 tile_out_sof;
  logic [3:0]                 tile_out_eol;

  car_top_merger u_merger (
    .clk(clk),
    .core_reset(core_reset),
    .tile_valid(tile_out_valid),
    .tile_ready(tile_out_ready),
    .tile_data(tile_out_data),
    .tile_sof(tile_out_sof),
    .tile_eol(tile_out_eol),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_data(pix_out_data),
    .pix_out_stripe(pix_out_stripe),
    .pix_out_sof(pix_out_sof),
    .pix_out_eol(pix_out_eol)
  );

  // Tiles, stripe t in u_tile<t>
  car_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .pix_in_valid(tile_in_valid[0]),
    .pix_in_ready(tile_in_ready[0]),
    .pix_in_data(tile_in_data[0]),
    .pix_in_sof(tile_in_sof[0]),
    .pix_in_eol(tile_in_eol[0]),
    .pix_out_valid(tile_out_valid[0]),
    .pix_out_ready(tile_out_ready[0]),
    .pix_out_data(tile_out_data[0]),
    .pix_out_sof(tile_out_sof[0]),
    .pix_out_eol(tile_out_eol[0]),
    .map_req_valid(tile_req_valid[0]),
    .map_req_addr(tile_req_addr[0]),
    .map_rsp_valid(tile_rsp_valid[0]),
    .map_rsp_data(tile_rsp_data[0]),
    .cfg_valid(tile_cfg_valid[0]),
    .cfg_addr(tile_cfg_addr[0]),
    .cfg_wdata(tile_cfg_wdata[0]),
    .cfg_rdata(tile_cfg_rdata[0]),
    .stat_row_done(tile_row_done[0]),
    .stat_error(tile_stat_error[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  car_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .pix_in_valid(tile_in_valid[1]),
    .pix_in_ready(tile_in_ready[1]),
    .pix_in_data(tile_in_data[1]),
    .pix_in_sof(tile_in_sof[1]),
    .pix_in_eol(tile_in_eol[1]),
    .pix_out_valid(tile_out_valid[1]),
    .pix_out_ready(tile_out_ready[1]),
    .pix_out_data(tile_out_data[1]),
    .pix_out_sof(tile_out_sof[1]),
    .pix_out_eol(tile_out_eol[1]),
    .map_req_valid(tile_req_valid[1]),
    .map_req_addr(tile_req_addr[1]),
    .map_rsp_valid(tile_rsp_valid[1]),
    .map_rsp_data(tile_rsp_data[1]),
    .cfg_valid(tile_cfg_valid[1]),
    .cfg_addr(tile_cfg_addr[1]),
    .cfg_wdata(tile_cfg_wdata[1]),
    .cfg_rdata(tile_cfg_rdata[1]),
    .stat_row_done(tile_row_done[1]),
    .stat_error(tile_stat_error[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  car_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .pix_in_valid(tile_in_valid[2]),
    .pix_in_ready(tile_in_ready[2]),
    .pix_in_data(tile_in_data[2]),
    .pix_in_sof(tile_in_sof[2]),
    .pix_in_eol(tile_in_eol[2]),
    .pix_out_valid(tile_out_valid[2]),
    .pix_out_ready(tile_out_ready[2]),
    .pix_out_data(tile_out_data[2]),
    .pix_out_sof(tile_out_sof[2]),
    .pix_out_eol(tile_out_eol[2]),
    .map_req_valid(tile_req_valid[2]),
    .map_req_addr(tile_req_addr[2]),
    .map_rsp_valid(tile_rsp_valid[2]),
    .map_rsp_data(tile_rsp_data[2]),
    .cfg_valid(tile_cfg_valid[2]),
    .cfg_addr(tile_cfg_addr[2]),
    .cfg_wdata(tile_cfg_wdata[2]),
    .cfg_rdata(tile_cfg_rdata[2]),
    .stat_row_done(tile_row_done[2]),
    .stat_error(tile_stat_error[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  car_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .pix_in_valid(tile_in_valid[3]),
    .pix_in_ready(tile_in_ready[3]),
    .pix_in_data(tile_in_data[3]),
    .pix_in_sof(tile_in_sof[3]),
    .pix_in_eol(tile_in_eol[3]),
    .pix_out_valid(tile_out_valid[3]),
    .pix_out_ready(tile_out_ready[3]),
    .pix_out_data(tile_out_data[3]),
    .pix_out_sof(tile_out_sof[3]),
    .pix_out_eol(tile_out_eol[3]),
    .map_req_valid(tile_req_valid[3]),
    .map_req_addr(tile_req_addr[3]),
    .map_rsp_valid(tile_rsp_valid[3]),
    .map_rsp_data(tile_rsp_data[3]),
    .cfg_valid(tile_cfg_valid[3]),
    .cfg_addr(tile_cfg_addr[3]),
    .cfg_wdata(tile_cfg_wdata[3]),
    .cfg_rdata(tile_cfg_rdata[3]),
    .stat_row_done(tile_row_done[3]),
    .stat_error(tile_stat_error[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // The top's own chains are stitched in layout
  assign scan_out[19:16] = '0;

endmodule
