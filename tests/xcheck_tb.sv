`timescale 1ns / 1ps

// Four-state run of car_top: control outputs must be known once reset has acted
module xcheck_tb;

  `include "car_top_stimulus.svh"

  localparam int TILE_CONTROL_BITS = 11;

  int run_cycles = 60000;
  bit checking = 1'b0;
  int unknown_count = 0;
  int out_beats = 0;

  // valid, ready, framing and status of every tile port, in and out
  logic [3:0][TILE_CONTROL_BITS-1:0] tile_controls;

  assign tile_controls[0] = {dut.u_tile0.stat_error, dut.u_tile0.stat_row_done,
                             dut.u_tile0.pix_in_valid, dut.u_tile0.pix_in_ready,
                             dut.u_tile0.pix_out_valid, dut.u_tile0.pix_out_ready,
                             dut.u_tile0.pix_out_sof, dut.u_tile0.pix_out_eol,
                             dut.u_tile0.map_req_valid, dut.u_tile0.map_rsp_valid, dut.u_tile0.cfg_valid};
  assign tile_controls[1] = {dut.u_tile1.stat_error, dut.u_tile1.stat_row_done,
                             dut.u_tile1.pix_in_valid, dut.u_tile1.pix_in_ready,
                             dut.u_tile1.pix_out_valid, dut.u_tile1.pix_out_ready,
                             dut.u_tile1.pix_out_sof, dut.u_tile1.pix_out_eol,
                             dut.u_tile1.map_req_valid, dut.u_tile1.map_rsp_valid, dut.u_tile1.cfg_valid};
  assign tile_controls[2] = {dut.u_tile2.stat_error, dut.u_tile2.stat_row_done,
                             dut.u_tile2.pix_in_valid, dut.u_tile2.pix_in_ready,
                             dut.u_tile2.pix_out_valid, dut.u_tile2.pix_out_ready,
                             dut.u_tile2.pix_out_sof, dut.u_tile2.pix_out_eol,
                             dut.u_tile2.map_req_valid, dut.u_tile2.map_rsp_valid, dut.u_tile2.cfg_valid};
  assign tile_controls[3] = {dut.u_tile3.stat_error, dut.u_tile3.stat_row_done,
                             dut.u_tile3.pix_in_valid, dut.u_tile3.pix_in_ready,
                             dut.u_tile3.pix_out_valid, dut.u_tile3.pix_out_ready,
                             dut.u_tile3.pix_out_sof, dut.u_tile3.pix_out_eol,
                             dut.u_tile3.map_req_valid, dut.u_tile3.map_rsp_valid, dut.u_tile3.cfg_valid};

  // Map response data of every tile changes only with a response
  logic [3:0]        map_rsp_valid;
  logic [3:0][127:0] map_rsp_data;
  logic [3:0][127:0] map_rsp_held;
  int reset_edges = 0;

  assign map_rsp_valid = {dut.u_tile3.map_rsp_valid, dut.u_tile2.map_rsp_valid,
                          dut.u_tile1.map_rsp_valid, dut.u_tile0.map_rsp_valid};
  assign map_rsp_data = {dut.u_tile3.map_rsp_data, dut.u_tile2.map_rsp_data,
                         dut.u_tile1.map_rsp_data, dut.u_tile0.map_rsp_data};

  // The third edge with rst_n low is the one at which the top enters reset,
  // and a word in flight may still reach a tile's port there.
  always @(posedge clk)
    reset_edges = (rst_n === 1'b0) ? reset_edges + 1 : 0;

  function automatic void unknown(input string what);
    unknown_count++;
    fail($sformatf("%s is unknown", what));
  endfunction

  // sampled on the falling edge, half a cycle after every register moved
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({pix_in_ready, side_ready}))
        unknown($sformatf("pix_in_ready %b side_ready %b", pix_in_ready, side_ready));
      if ($isunknown({pix_out_valid, pix_out_sof, pix_out_eol, pix_out_stripe}))
        unknown($sformatf("pix_out_valid %b sof %b eol %b stripe %b", pix_out_valid, pix_out_sof, pix_out_eol, pix_out_stripe));
      if (pix_out_valid === 1'b1 && $isunknown(pix_out_data))
        unknown($sformatf("pix_out_data %h of a valid beat", pix_out_data));
      if ($isunknown({axi_awready, axi_wready, axi_arready}))
        unknown($sformatf("axi_awready %b wready %b arready %b", axi_awready, axi_wready, axi_arready));
      if ($isunknown({axi_bvalid, axi_bresp, axi_rvalid, axi_rresp}))
        unknown($sformatf("axi_bvalid %b bresp %b rvalid %b rresp %b", axi_bvalid, axi_bresp, axi_rvalid, axi_rresp));
      if (axi_rvalid === 1'b1 && $isunknown(axi_rdata))
        unknown($sformatf("axi_rdata %h of a valid read", axi_rdata));
      for (int t = 0; t < 4; t++)
        if ($isunknown(tile_controls[t]))
          unknown($sformatf("a control pin of u_tile%0d (stat_error, stat_row_done, pix_in valid/ready, pix_out valid/ready/sof/eol, map_req_valid, map_rsp_valid, cfg_valid: %b)",
                            t, tile_controls[t]));
      for (int t = 0; t < 4; t++)
        if (reset_edges != 3 && map_rsp_valid[t] !== 1'b1 && map_rsp_data[t] !== map_rsp_held[t])
          fail($sformatf("map_rsp_data of u_tile%0d changed without map_rsp_valid", t));
    end
    map_rsp_held = map_rsp_data;
    if (pix_out_valid === 1'b1 && pix_out_ready)
      out_beats++;
  end

  task automatic check_status(input string when);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(12'h004, data, resp);
    $display("%s: STATUS %h (%b)", when, data, resp);
    for (int t = 0; t < 4; t++) begin
      axi_read(12'h400 + 12'(256 * t + 4 * CFG_TSTATUS), data, resp);
      if ($isunknown(data) || resp !== 2'b00)
        fail($sformatf("TSTATUS of tile %0d reads %h with %b", t, data, resp));
    end
  endtask

  task automatic resets_low();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
  endtask

  initial begin
    string folder;
    void'($value$plusargs("cycles=%d", run_cycles));
    if (!$value$plusargs("case=%s", folder))
      folder = "build/cases/workload/a";
    load_case(folder);

    // Both resets are low from the start. The check begins once the reset
    // has passed both synchronizers and the AXI domain's extra register.
    resets_low();
    wait_cycles(16);
    checking = 1'b1;
    wait_cycles(8);
    axi_tick();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // configuration, then traffic with gaps
    run_setup();
    gap_percent = 30;
    pix_run = 1'b1;
    side_run = 1'b1;
    wait_cycles(run_cycles / 2);
    check_status("mid-traffic");

    // A core reset in mid-traffic, then a fresh setup. The reset takes effect
    // while the word of a map read of tile 1 waits in the crossbar's return
    // register, and that word must not reach the tile's port.
    do
      clk_tick();
    while (dut.u_tile1.map_req_valid !== 1'b1);
    wait_cycles(2);
    rst_n = 1'b0;
    wait_cycles(20);
    axi_tick();
    rst_n = 1'b1;
    pix_run = 1'b0;
    side_run = 1'b0;
    wait_cycles(8);
    pix_in_valid = 1'b0;
    side_valid = 1'b0;
    pix_fire = 1'b0;
    side_fire = 1'b0;
    pix_sent = 0;
    side_sent = 0;
    run_setup();
    pix_run = 1'b1;
    side_run = 1'b1;

    // an AXI reset while the core runs on
    wait_cycles(run_cycles / 4);
    axi_tick();
    axi_rst_n = 1'b0;
    wait_cycles(12);
    axi_tick();
    axi_rst_n = 1'b1;
    wait_cycles(run_cycles / 4);
    check_status("end");

    $display("%0d cycles, %0d input beats, %0d records, %0d output beats, %0d unknown samples",
             cycle, pix_sent, side_sent, out_beats, unknown_count);
    if (error_count == 0 && pix_sent > 0 && side_sent > 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
    $finish;
  end

endmodule
