`timescale 1ns / 1ps

// AXI slave of car_top across a core reset, at the pins
module axi_reset_tb;

  `include "car_top_stimulus.svh"

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_REVISION = 12'h014;
  localparam logic [11:0] ADDR_LUT14 = 12'h138;
  localparam logic [11:0] ADDR_TILE_CFG0 = 12'h200;
  localparam logic [31:0] REVISION = 32'h0106_0106;
  localparam logic [31:0] LUT_RESET = 32'h8080_8080;
  localparam logic [31:0] LUT_DATA = 32'h0383_5db9;
  localparam logic [31:0] LUT_BEFORE = 32'h5a5a_1234;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int N_FIRST = 5;
  localparam int N_LAST = 12;
  localparam int OFFSET_FIRST = 2;
  localparam int OFFSET_LAST = 7;
  localparam int ANSWER_EDGES = 8;
  localparam int LIMIT_EDGES = 24;

  // Handshakes and responses, stamped with the clk edge and the axi_clk edge
  // that complete them
  int edge_count = 0;
  int axi_edges = 0;
  int last_axi_edge = 0;
  bit axi_rises = 1'b0;
  int aw_count = 0;
  int w_count = 0;
  int ar_count = 0;
  int aw_edge = 0;
  int w_edge = 0;
  int ar_edge = 0;
  int aw_axi = 0;
  int w_axi = 0;
  int ar_axi = 0;
  logic [1:0] b_resp [$];
  int b_axi [$];
  logic [1:0] r_resp [$];
  logic [31:0] r_data [$];
  int r_axi [$];

  // A raised response must stay raised, unchanged, until it is taken
  bit b_owed = 1'b0;
  bit r_owed = 1'b0;
  logic [1:0] b_owed_resp;
  logic [1:0] r_owed_resp;
  logic [31:0] r_owed_data;
  int b_broken = 0;
  int r_broken = 0;

  // axi_clk edges at the core reset's pin changes, -1 outside a core reset
  int fall_axi = -1;
  int rise_axi = -1;
  int window_handshakes = 0;
  int low_edges = 0;
  int low_axi_edges = 0;

  always @(negedge clk)
    axi_rises = axi_clk === 1'b0;

  always @(posedge clk) begin
    bit window;
    edge_count++;
    low_edges += rst_n === 1'b0;
    if (axi_rises) begin
      axi_edges++;
      last_axi_edge = edge_count;
      low_axi_edges += rst_n === 1'b0;
      window = fall_axi >= 0 && axi_edges - fall_axi >= 4 && (rise_axi < 0 || axi_edges - rise_axi < 4);

      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        aw_count++;
        aw_edge = edge_count;
        aw_axi = axi_edges;
        window_handshakes += window;
      end
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        w_count++;
        w_edge = edge_count;
        w_axi = axi_edges;
        window_handshakes += window;
      end
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        ar_count++;
        ar_edge = edge_count;
        ar_axi = axi_edges;
        window_handshakes += window;
      end

      if (b_owed && (axi_bvalid !== 1'b1 || axi_bresp !== b_owed_resp))
        b_broken++;
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
        b_resp.push_back(axi_bresp);
        b_axi.push_back(axi_edges);
      end
      b_owed = axi_bvalid === 1'b1 && axi_bready !== 1'b1;
      b_owed_resp = axi_bresp;

      if (r_owed && (axi_rvalid !== 1'b1 || axi_rresp !== r_owed_resp || axi_rdata !== r_owed_data))
        r_broken++;
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        r_resp.push_back(axi_rresp);
        r_data.push_back(axi_rdata);
        r_axi.push_back(axi_edges);
      end
      r_owed = axi_rvalid === 1'b1 && axi_rready !== 1'b1;
      r_owed_resp = axi_rresp;
      r_owed_data = axi_rdata;
    end
  end

  // Checks and their failures, by trial and by case
  string case_name = "";
  int trial_n = 0;
  int trial_offset = 0;
  int trial_failures = 0;
  int checks = 0;
  int failures = 0;
  int case_checks = 0;
  int case_failures = 0;
  string summary [$];

  function automatic void check(input bit good, input string message);
    checks++;
    case_checks++;
    if (!good) begin
      failures++;
      case_failures++;
      trial_failures++;
      $display("ERROR: %s, N %0d, offset %0d: %s", case_name, trial_n, trial_offset, message);
    end
  endfunction

  function automatic string resp_name(input logic [1:0] resp);
    case (resp)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      2'b01: return "EXOKAY";
      2'b11: return "DECERR";
      default: return $sformatf("%b", resp);
    endcase
  endfunction

  task automatic begin_case(input string name);
    case_name = name;
    case_checks = 0;
    case_failures = 0;
  endtask

  task automatic end_case();
    summary.push_back($sformatf("%s: %0d checks, %0d failed", case_name, case_checks, case_failures));
  endtask

  task automatic forget_traffic();
    aw_count = 0;
    w_count = 0;
    ar_count = 0;
    b_resp.delete();
    b_axi.delete();
    r_resp.delete();
    r_data.delete();
    r_axi.delete();
    b_broken = 0;
    r_broken = 0;
    window_handshakes = 0;
  endtask

  // Both resets, idle pins, and nothing left from the trial before
  task automatic clean_start(input int n, input int offset);
    trial_n = n;
    trial_offset = offset;
    trial_failures = 0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    fall_axi = -1;
    rise_axi = -1;
    clk_tick();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(12);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(16);
    forget_traffic();
  endtask

  // Drivers that hold valid from the current falling edge of clk until the
  // handshake, or give up after limit edges of axi_clk
  task automatic send_aw(input logic [11:0] address, input int limit);
    int taken_so_far;
    int start;
    taken_so_far = aw_count;
    start = axi_edges;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    while (aw_count == taken_so_far && axi_edges - start < limit)
      clk_tick();
    axi_awvalid = 1'b0;
  endtask

  task automatic send_w(input logic [31:0] data, input int limit);
    int taken_so_far;
    int start;
    taken_so_far = w_count;
    start = axi_edges;
    axi_wdata = data;
    axi_wvalid = 1'b1;
    while (w_count == taken_so_far && axi_edges - start < limit)
      clk_tick();
    axi_wvalid = 1'b0;
  endtask

  task automatic send_ar(input logic [11:0] address, input int limit);
    int taken_so_far;
    int start;
    taken_so_far = ar_count;
    start = axi_edges;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (ar_count == taken_so_far && axi_edges - start < limit)
      clk_tick();
    axi_arvalid = 1'b0;
  endtask

  task automatic send_write(input logic [11:0] address, input logic [31:0] data, input int limit);
    fork
      send_aw(address, limit);
      send_w(data, limit);
    join
  endtask

  task automatic wait_bvalid(input int limit);
    int start;
    start = axi_edges;
    while (axi_bvalid !== 1'b1 && axi_edges - start < limit)
      clk_tick();
  endtask

  task automatic wait_rvalid(input int limit);
    int start;
    start = axi_edges;
    while (axi_rvalid !== 1'b1 && axi_edges - start < limit)
      clk_tick();
  endtask

  task automatic wait_b_count(input int count, input int limit);
    int start;
    start = axi_edges;
    while (b_resp.size() < count && axi_edges - start < limit)
      clk_tick();
  endtask

  task automatic wait_r_count(input int count, input int limit);
    int start;
    start = axi_edges;
    while (r_resp.size() < count && axi_edges - start < limit)
      clk_tick();
  endtask

  // rst_n falls just before clk edge taken + offset and stays low across n
  // rising edges of clk
  task automatic core_reset_after(input int taken, input int offset, input int n);
    int fall_edge;
    check(edge_count <= taken + offset - 1,
          $sformatf("bench came too late for the reset, at edge %0d after the handshake at %0d", edge_count, taken));
    while (edge_count < taken + offset - 1)
      clk_tick();
    rst_n = 1'b0;
    fall_edge = edge_count + 1;
    fall_axi = axi_edges;
    low_edges = 0;
    low_axi_edges = 0;
    while (edge_count < fall_edge + n - 1)
      clk_tick();
    rst_n = 1'b1;
    rise_axi = axi_edges;
    check(low_edges == n, $sformatf("rst_n was low across %0d rising edges of clk", low_edges));
  endtask

  // Past the fourth axi_clk edge after rst_n rose, when the readies may rise again
  task automatic wait_core_back();
    while (axi_edges < rise_axi + 4)
      clk_tick();
    check(window_handshakes == 0,
          $sformatf("%0d address or write-data handshakes while the AXI readies must be low", window_handshakes));
  endtask

  // Read CTRL until it is answered OKAY
  task automatic poll_ctrl();
    logic [31:0] data;
    logic [1:0] resp;
    int tries;
    tries = 0;
    do begin
      axi_read(ADDR_CTRL, data, resp);
      tries++;
    end while (resp !== OKAY && tries < 8);
    check(resp === OKAY, $sformatf("CTRL still answered %s after %0d reads", resp_name(resp), tries));
  endtask

  task automatic expect_lut14(input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(ADDR_LUT14, data, resp);
    check(resp === OKAY && data === value,
          $sformatf("LUT[14] reads %h (%s), expected %h (%s)", data, resp_name(resp), value, what));
  endtask

  // Case 1: write 2 taken while write 1's response is owed, then a core reset
  task automatic owed_write_trial(input int n, input int offset);
    int taken;
    clean_start(n, offset);
    axi_bready = 1'b0;

    send_write(ADDR_TILE_CFG0, 32'h1, LIMIT_EDGES);
    check(aw_count == 1 && w_count == 1, "write 1 not taken");
    wait_bvalid(LIMIT_EDGES);
    check(axi_bvalid === 1'b1 && axi_bresp === OKAY,
          $sformatf("write 1's response not raised OKAY with axi_bready low (bvalid %b, bresp %b)", axi_bvalid, axi_bresp));

    send_write(ADDR_LUT14, LUT_DATA, LIMIT_EDGES);
    check(aw_count == 2 && w_count == 2, "write 2 not taken while write 1's response is owed");
    if (trial_failures != 0)
      return;
    taken = aw_edge > w_edge ? aw_edge : w_edge;

    core_reset_after(taken, offset, n);
    wait_core_back();
    axi_bready = 1'b1;
    wait_b_count(2, 2 * ANSWER_EDGES + 4);
    check(b_broken == 0, "write 1's response dropped or changed before it was taken");
    check(b_resp.size() == 2, $sformatf("%0d write responses, expected 2", b_resp.size()));
    if (b_resp.size() >= 1) begin
      check(b_resp[0] === OKAY, $sformatf("write 1 answered %s, expected OKAY", resp_name(b_resp[0])));
      check(b_axi[0] == rise_axi + 5, "write 1's raised response not taken at the first edge with axi_bready high");
    end
    if (b_resp.size() >= 2) begin
      check(b_resp[1] === SLVERR, $sformatf("write 2 answered %s, expected SLVERR", resp_name(b_resp[1])));
      check(b_axi[1] - b_axi[0] <= ANSWER_EDGES,
            $sformatf("write 2 answered %0d axi_clk cycles after write 1's response", b_axi[1] - b_axi[0]));
    end

    poll_ctrl();
    expect_lut14(LUT_RESET, "reset value");
    check(b_resp.size() == 2, $sformatf("%0d write responses in all, expected 2", b_resp.size()));
  endtask

  // Case 2: read 2 taken while read 1's response is owed, then a core reset
  task automatic owed_read_trial(input int n, input int offset);
    clean_start(n, offset);
    axi_rready = 1'b0;

    send_ar(ADDR_REVISION, LIMIT_EDGES);
    check(ar_count == 1, "read 1 not taken");
    wait_rvalid(LIMIT_EDGES);
    check(axi_rvalid === 1'b1 && axi_rresp === OKAY && axi_rdata === REVISION,
          $sformatf("read 1's response not raised OKAY with REVISION and axi_rready low (rvalid %b, rresp %b, rdata %h)",
                    axi_rvalid, axi_rresp, axi_rdata));

    send_ar(ADDR_LUT14, LIMIT_EDGES);
    check(ar_count == 2, "read 2 not taken while read 1's response is owed");
    if (trial_failures != 0)
      return;

    core_reset_after(ar_edge, offset, n);
    wait_core_back();
    axi_rready = 1'b1;
    wait_r_count(2, 2 * ANSWER_EDGES + 4);
    check(r_broken == 0, "read 1's response dropped or changed before it was taken");
    check(r_resp.size() == 2, $sformatf("%0d read responses, expected 2", r_resp.size()));
    if (r_resp.size() >= 1) begin
      check(r_resp[0] === OKAY && r_data[0] === REVISION,
            $sformatf("read 1 answered %s with %h, expected OKAY with %h", resp_name(r_resp[0]), r_data[0], REVISION));
      check(r_axi[0] == rise_axi + 5, "read 1's raised response not taken at the first edge with axi_rready high");
    end
    if (r_resp.size() >= 2) begin
      check(r_resp[1] === SLVERR, $sformatf("read 2 answered %s, expected SLVERR", resp_name(r_resp[1])));
      check(r_axi[1] - r_axi[0] <= ANSWER_EDGES,
            $sformatf("read 2 answered %0d axi_clk cycles after read 1's response", r_axi[1] - r_axi[0]));
    end

    poll_ctrl();
    expect_lut14(LUT_RESET, "reset value");
    check(b_resp.size() == 0, $sformatf("%0d write responses, expected none", b_resp.size()));
  endtask

  // Case 3: one half of a write before the reset, the other after it
  task automatic half_write_trial(input bit address_first, input int n, input int offset);
    int taken;
    clean_start(n, offset);

    if (address_first) begin
      send_aw(ADDR_LUT14, LIMIT_EDGES);
      check(aw_count == 1 && w_count == 0, "write address not taken alone");
      taken = aw_edge;
    end else begin
      send_w(LUT_DATA, LIMIT_EDGES);
      check(w_count == 1 && aw_count == 0, "write data not taken alone");
      taken = w_edge;
    end
    if (trial_failures != 0)
      return;

    core_reset_after(taken, offset, n);
    wait_core_back();
    check(b_resp.size() == 0, $sformatf("%0d write responses to half a write", b_resp.size()));
    if (address_first) begin
      send_w(LUT_DATA, ANSWER_EDGES);
      check(w_count == 1, $sformatf("write data not taken within %0d axi_clk edges after the reset", ANSWER_EDGES));
    end else begin
      send_aw(ADDR_LUT14, ANSWER_EDGES);
      check(aw_count == 1, $sformatf("write address not taken within %0d axi_clk edges after the reset", ANSWER_EDGES));
    end

    wait_b_count(1, ANSWER_EDGES + 2);
    check(b_resp.size() == 1, $sformatf("%0d write responses, expected 1", b_resp.size()));
    if (b_resp.size() >= 1)
      check(b_resp[0] === OKAY, $sformatf("write answered %s, expected OKAY", resp_name(b_resp[0])));
    expect_lut14(LUT_DATA, "written across the reset");
  endtask

  // Case 4: an access presented as rst_n rises. Here rst_n falls just before
  // clk edge a + offset, with a the last axi_clk edge, so offset 1 puts the
  // fall before an edge on which axi_clk does not rise. A reset across fewer
  // than three axi_clk edges may or may not be seen by the slave before the
  // access, so both outcomes pass there.
  int early_writes = 0;
  int early_reads = 0;

  task automatic edge_access_trial(input bit is_write, input int n, input int offset);
    int first;
    int last;
    int after_rise;
    bit short_reset;
    bit early;
    clean_start(n, offset);
    write_reg(ADDR_LUT14, LUT_BEFORE);
    expect_lut14(LUT_BEFORE, "written before the reset");
    forget_traffic();

    axi_tick();
    clk_tick();
    core_reset_after(last_axi_edge, offset, n);
    if (is_write) begin
      send_write(ADDR_LUT14, LUT_DATA, LIMIT_EDGES);
      first = aw_axi < w_axi ? aw_axi : w_axi;
      last = aw_axi > w_axi ? aw_axi : w_axi;
      check(aw_count == 1 && w_count == 1, "write presented as rst_n rises not taken");
    end else begin
      send_ar(ADDR_LUT14, LIMIT_EDGES);
      first = ar_axi;
      last = ar_axi;
      check(ar_count == 1, "read presented as rst_n rises not taken");
    end
    if (trial_failures != 0)
      return;
    after_rise = first - rise_axi;
    short_reset = low_axi_edges < 3;

    // A handshake before the fourth axi_clk edge after the fall was taken
    // before the slave saw the reset
    early = first - fall_axi < 4;
    if (early) begin
      check(short_reset,
            $sformatf("access taken at axi_clk edge %0d after the fall, before the slave saw a reset across %0d axi_clk edges",
                      first - fall_axi, low_axi_edges));
      check(last - fall_axi < 4, "write split across the reset's window");
      early_writes += is_write;
      early_reads += !is_write;
    end else begin
      check(after_rise >= 4, $sformatf("access taken at axi_clk edge %0d after the rise", after_rise));
      check(after_rise <= ANSWER_EDGES,
            $sformatf("first handshake at axi_clk edge %0d after the rise, expected within %0d", after_rise, ANSWER_EDGES));
    end
    while (rise_axi >= 0 && axi_edges < rise_axi + 4)
      clk_tick();
    check(window_handshakes == 0,
          $sformatf("%0d handshakes while the AXI readies must be low", window_handshakes));

    if (is_write) begin
      wait_b_count(1, LIMIT_EDGES);
      check(b_resp.size() == 1, $sformatf("%0d write responses, expected 1", b_resp.size()));
      if (b_resp.size() >= 1)
        check(b_resp[0] === (early ? SLVERR : OKAY),
              $sformatf("write taken %s answered %s", early ? "before the reset was seen" : "after the reset",
                        resp_name(b_resp[0])));
      poll_ctrl();
      expect_lut14(early ? LUT_RESET : LUT_DATA, early ? "reset value, the write changes nothing" : "written");
    end else begin
      wait_r_count(1, LIMIT_EDGES);
      check(r_resp.size() == 1, $sformatf("%0d read responses, expected 1", r_resp.size()));
      if (r_resp.size() >= 1) begin
        if (early)
          check(r_resp[0] === SLVERR,
                $sformatf("read taken before the reset was seen answered %s", resp_name(r_resp[0])));
        else
          check(r_resp[0] === OKAY && r_data[0] === LUT_RESET,
                $sformatf("read answered %s with %h, expected OKAY with %h", resp_name(r_resp[0]), r_data[0], LUT_RESET));
      end
      poll_ctrl();
      expect_lut14(LUT_RESET, "reset value");
    end
    $display("%s, N %0d, offset %0d: rst_n low across %0d axi_clk edges%s, first handshake at axi_clk edge %0d after the fall, %0d after the rise, %s",
             case_name, n, offset, low_axi_edges, short_reset ? " (either outcome)" : "", first - fall_axi, after_rise,
             early ? "before the reset was seen" : "after the reset");
  endtask

  // One line per N, a dot for every offset that passed
  string grid [$];

  task automatic grid_row(input string row);
    grid.push_back($sformatf("%s  N %2d  %s", case_name, trial_n, row));
  endtask

  initial begin
    string row;

    begin_case("case 1, write behind an owed response");
    for (int n = N_FIRST; n <= N_LAST; n++) begin
      row = "";
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        owed_write_trial(n, offset);
        row = {row, trial_failures == 0 ? "." : "x"};
      end
      grid_row(row);
    end
    end_case();

    begin_case("case 2, read behind an owed response");
    for (int n = N_FIRST; n <= N_LAST; n++) begin
      row = "";
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        owed_read_trial(n, offset);
        row = {row, trial_failures == 0 ? "." : "x"};
      end
      grid_row(row);
    end
    end_case();

    begin_case("case 3, address before the reset, data after");
    for (int n = N_FIRST; n <= N_LAST; n++) begin
      row = "";
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        half_write_trial(1'b1, n, offset);
        row = {row, trial_failures == 0 ? "." : "x"};
      end
      grid_row(row);
    end
    end_case();

    begin_case("case 3, data before the reset, address after");
    for (int n = N_FIRST; n <= N_LAST; n++) begin
      row = "";
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        half_write_trial(1'b0, n, offset);
        row = {row, trial_failures == 0 ? "." : "x"};
      end
      grid_row(row);
    end
    end_case();

    begin_case("case 4, write as rst_n rises");
    for (int n = 4; n <= N_LAST; n++)
      for (int offset = 1; offset <= 2; offset++)
        edge_access_trial(1'b1, n, offset);
    end_case();

    begin_case("case 4, read as rst_n rises");
    for (int n = 4; n <= N_LAST; n++)
      for (int offset = 1; offset <= 2; offset++)
        edge_access_trial(1'b0, n, offset);
    trial_n = 0;
    trial_offset = 0;
    check(early_writes > 0, "no write was taken before the slave saw a short reset, so SLVERR went unchecked");
    check(early_reads > 0, "no read was taken before the slave saw a short reset, so SLVERR went unchecked");
    end_case();

    foreach (grid[i])
      $display("%s", grid[i]);
    foreach (summary[i])
      $display("%s", summary[i]);
    $display("%0d checks, %0d failed, %0d bench errors, %0d cycles", checks, failures, error_count, cycle);
    if (failures == 0 && error_count == 0)
      $display("AXI_RESET PASS");
    else
      $error("AXI_RESET FAIL");
    $finish;
  end

endmodule
