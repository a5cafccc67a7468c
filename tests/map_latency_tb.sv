`timescale 1ns / 1ps

// Map read latency at every tile port to every bank, measured in simulation
module map_latency_tb;

  `include "car_top_stimulus.svh"

  localparam int LATENCY = 7;
  localparam int BANKS = MAP_BANKS;

  // Latency runs from the edge that launches the request at the tile's pins
  // to the edge at which the tile captures the response. The monitor reads
  // the pins as they were just before each rising edge, so a request seen at
  // edge e left the tile's register at edge e - 1.
  logic [3:0]                    request_valid;
  logic [3:0][MAP_ADDR_BITS-1:0] request_addr;
  logic [3:0]                    response_valid;

  assign request_valid = {dut.u_tile3.map_req_valid, dut.u_tile2.map_req_valid,
                          dut.u_tile1.map_req_valid, dut.u_tile0.map_req_valid};
  assign request_addr = {dut.u_tile3.map_req_addr, dut.u_tile2.map_req_addr,
                         dut.u_tile1.map_req_addr, dut.u_tile0.map_req_addr};
  assign response_valid = {dut.u_tile3.map_rsp_valid, dut.u_tile2.map_rsp_valid,
                           dut.u_tile1.map_rsp_valid, dut.u_tile0.map_rsp_valid};

  // open request of each tile
  bit [3:0] open_request;
  int       open_edge [4];
  int       open_bank [4];
  bit [3:0] open_shared;
  bit       measuring = 1'b0;

  // natural reads: worst latency of the uncontended ones and their count
  int natural_worst [4][BANKS];
  int natural_count [4][BANKS];
  int natural_contended = 0;
  int requests_seen [4];
  int responses_seen [4];
  int last_latency [4];

  // The crossbar adds 30 t to the word address of tile t, and the bank is
  // the word address modulo 8.
  function automatic int bank_of(input int tile, input int address);
    return (address + 30 * tile) % BANKS;
  endfunction

  int edge_count = 0;

  always @(posedge clk) begin
    edge_count++;
    for (int t = 0; t < 4; t++) begin
      if (response_valid[t] === 1'b1) begin
        responses_seen[t]++;
        if (!open_request[t]) begin
          fail($sformatf("tile %0d got a map response without a request", t));
        end else begin
          last_latency[t] = edge_count - open_edge[t];
          if (measuring) begin
            if (open_shared[t]) begin
              natural_contended++;
            end else begin
              natural_count[t][open_bank[t]]++;
              if (last_latency[t] > natural_worst[t][open_bank[t]])
                natural_worst[t][open_bank[t]] = last_latency[t];
            end
          end
          open_request[t] = 1'b0;
        end
      end
      if (request_valid[t] === 1'b1) begin
        requests_seen[t]++;
        if (open_request[t])
          fail($sformatf("tile %0d issued a map read with one still open", t));
        open_request[t] = 1'b1;
        open_edge[t] = edge_count - 1;
        open_bank[t] = bank_of(t, request_addr[t]);
        open_shared[t] = 1'b0;
      end
    end

    // reads of one bank that are open together may have met in arbitration
    for (int t = 0; t < 4; t++)
      for (int other = 0; other < 4; other++)
        if (other != t && open_request[t] && open_request[other] && open_bank[t] == open_bank[other])
          open_shared[t] = 1'b1;
  end

  // Forced reads stand in for the tile's request register for one cycle.
  task automatic force_request(input int tile, input logic [MAP_ADDR_BITS-1:0] address);
    case (tile)
      0: begin
        force dut.u_tile0.map_req_valid = 1'b1;
        force dut.u_tile0.map_req_addr = address;
      end
      1: begin
        force dut.u_tile1.map_req_valid = 1'b1;
        force dut.u_tile1.map_req_addr = address;
      end
      2: begin
        force dut.u_tile2.map_req_valid = 1'b1;
        force dut.u_tile2.map_req_addr = address;
      end
      default: begin
        force dut.u_tile3.map_req_valid = 1'b1;
        force dut.u_tile3.map_req_addr = address;
      end
    endcase
  endtask

  task automatic release_requests();
    force dut.u_tile0.map_req_valid = 1'b0;
    force dut.u_tile1.map_req_valid = 1'b0;
    force dut.u_tile2.map_req_valid = 1'b0;
    force dut.u_tile3.map_req_valid = 1'b0;
  endtask

  // a word of slot 0, block row 0, that tile t finds in bank k
  function automatic logic [MAP_ADDR_BITS-1:0] address_in_bank(input int tile, input int bank);
    for (int column = 0; column < STRIPE_WORDS; column++)
      if (bank_of(tile, column) == bank)
        return MAP_ADDR_BITS'(column);
    return '0;
  endfunction

  // Issue reads from the listed tiles in the same cycle and wait for all.
  task automatic forced_reads(input bit [3:0] tiles, input int bank, output int latency [4]);
    int waited;
    for (int t = 0; t < 4; t++)
      if (tiles[t])
        force_request(t, address_in_bank(t, bank));
    clk_tick();
    release_requests();
    waited = 0;
    while ((open_request != 4'b0000 || request_valid != 4'b0000) && waited < 100) begin
      clk_tick();
      waited++;
    end
    if (open_request != 4'b0000)
      fail($sformatf("forced reads of bank %0d from tiles %b not answered", bank, tiles));
    for (int t = 0; t < 4; t++)
      latency[t] = tiles[t] ? last_latency[t] : 0;
    wait_cycles(4);
  endtask

  task automatic wait_map_idle();
    int quiet;
    quiet = 0;
    while (quiet < 400) begin
      clk_tick();
      quiet = (request_valid == 4'b0000 && open_request == 4'b0000) ? quiet + 1 : 0;
    end
  endtask

  initial begin
    string folder;
    string line;
    int forced [4][BANKS];
    int latency [4];
    int sorted [4];
    int natural_total;

    if (!$value$plusargs("case=%s", folder))
      folder = "build/cases/workload/a";
    load_case(folder);
    for (int t = 0; t < 4; t++) begin
      requests_seen[t] = 0;
      responses_seen[t] = 0;
      for (int k = 0; k < BANKS; k++) begin
        natural_worst[t][k] = 0;
        natural_count[t][k] = 0;
      end
    end

    wait_cycles(20);
    axi_tick();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    run_setup();

    // The whole map goes in first, so the generator is idle while we measure.
    side_run = 1'b1;
    while (side_sent < side_count)
      clk_tick();
    wait_cycles(2000);

    // Natural reads while the tiles filter the first lines. Each tile walks
    // the 30 words of its stripe once an output line, and so every bank.
    measuring = 1'b1;
    pix_run = 1'b1;
    while (requests_seen[0] < 70 || requests_seen[1] < 70 || requests_seen[2] < 70 || requests_seen[3] < 70) begin
      clk_tick();
      if (cycle > 200000) begin
        fail("the tiles stopped reading the map");
        break;
      end
    end
    pix_run = 1'b0;
    measuring = 1'b0;
    wait_map_idle();

    // Forced reads from an idle map port. The tiles never asked for these
    // words, so their own check of responses is switched off.
    $assertoff(0, dut.u_tile0.u_map, dut.u_tile1.u_map, dut.u_tile2.u_map, dut.u_tile3.u_map);
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < BANKS; k++) begin
        forced_reads(4'b0001 << t, k, latency);
        forced[t][k] = latency[t];
      end

    $display("Map read latency in cycles without contention, natural reads (worst) / forced single reads");
    line = "tile";
    for (int k = 0; k < BANKS; k++)
      line = {line, $sformatf("  bank %0d", k)};
    $display("%s", line);
    natural_total = 0;
    for (int t = 0; t < 4; t++) begin
      line = $sformatf("%4d", t);
      for (int k = 0; k < BANKS; k++) begin
        natural_total += natural_count[t][k];
        if (natural_count[t][k] == 0)
          line = {line, $sformatf("    -/%2d", forced[t][k])};
        else
          line = {line, $sformatf("  %2d/%2d", natural_worst[t][k], forced[t][k])};
        if (natural_worst[t][k] > LATENCY || forced[t][k] > LATENCY)
          fail($sformatf("tile %0d reads bank %0d in %0d/%0d cycles, more than %0d",
                         t, k, natural_worst[t][k], forced[t][k], LATENCY));
        if (forced[t][k] < LATENCY)
          fail($sformatf("tile %0d reads bank %0d in %0d cycles, fewer than %0d", t, k, forced[t][k], LATENCY));
        if (natural_count[t][k] == 0)
          fail($sformatf("no uncontended natural read of bank %0d by tile %0d", k, t));
      end
      $display("%s", line);
    end
    $display("%0d uncontended natural reads, %0d left out because another tile had a read of the same bank open",
             natural_total, natural_contended);

    // Four tiles on one bank in one cycle: each lost round costs one cycle.
    $display("Four tiles reading one bank in the same cycle");
    for (int k = 0; k < BANKS; k++) begin
      forced_reads(4'b1111, k, latency);
      sorted = latency;
      sorted.sort();
      $display("  bank %0d: tiles 0 to 3 take %0d %0d %0d %0d cycles", k, latency[0], latency[1], latency[2], latency[3]);
      for (int i = 0; i < 4; i++)
        if (sorted[i] != LATENCY + i)
          fail($sformatf("bank %0d shared by four tiles: latencies %p, expected %0d to %0d", k, latency, LATENCY, LATENCY + 3));
    end

    if (error_count == 0)
      $display("MAP LATENCY PASS");
    else
      $error("MAP LATENCY FAIL");
    $finish;
  end

endmodule
