`timescale 1ns / 1ps

// Self-checking testbench of car_top
module car_top_tb;
  import car_pkg::*;

  localparam int SETUP_MAX = 4096;
`ifdef CAR_FULL_PICTURE
  localparam int PIX_MAX = 2097152;
  localparam int SIDE_MAX = 131072;
  localparam int OUT_MAX = 524288;
`else
  localparam int PIX_MAX = 163840;
  localparam int SIDE_MAX = 16384;
  localparam int OUT_MAX = 40960;
`endif
  localparam int ERROR_LIMIT = 20;
  localparam int STALL_LIMIT = 40000;
  localparam int AXI_LATENCY = 8;
  localparam int AXI_TIMEOUT = 1000;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_HEIGHT = 12'h008;
  localparam logic [11:0] ADDR_NEUTRAL = 12'h00C;
  localparam logic [11:0] ADDR_DROPPED = 12'h010;
  localparam logic [11:0] ADDR_LUT = 12'h100;
  localparam logic [11:0] ADDR_TILE_CFG = 12'h200;
  localparam logic [11:0] ADDR_TILE_RD = 12'h400;
  localparam logic [31:0] HEIGHT_RESET = 32'd2160;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks and resets
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  int cycle = 0;
  int axi_edges = 0;

  // Pins
  logic                 pix_in_valid = 1'b0;
  logic                 pix_in_ready;
  logic [BEAT_BITS-1:0] pix_in_data = '0;
  logic [1:0]           pix_in_stripe = '0;
  logic                 pix_in_sof = 1'b0;
  logic                 pix_in_eol = 1'b0;
  logic                 pix_out_valid;
  logic                 pix_out_ready = 1'b0;
  logic [BEAT_BITS-1:0] pix_out_data;
  logic [1:0]           pix_out_stripe;
  logic                 pix_out_sof;
  logic                 pix_out_eol;
  logic                 side_valid = 1'b0;
  logic                 side_ready;
  logic [63:0]          side_data = '0;
  logic [11:0]          axi_awaddr = '0;
  logic                 axi_awvalid = 1'b0;
  logic                 axi_awready;
  logic [31:0]          axi_wdata = '0;
  logic [3:0]           axi_wstrb = '0;
  logic                 axi_wvalid = 1'b0;
  logic                 axi_wready;
  logic [1:0]           axi_bresp;
  logic                 axi_bvalid;
  logic                 axi_bready = 1'b1;
  logic [11:0]          axi_araddr = '0;
  logic                 axi_arvalid = 1'b0;
  logic                 axi_arready;
  logic [31:0]          axi_rdata;
  logic [1:0]           axi_rresp;
  logic                 axi_rvalid;
  logic                 axi_rready = 1'b1;
  logic [TOP_CHAINS-1:0] scan_out;

  car_top dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .pix_in_data    (pix_in_data),
    .pix_in_stripe  (pix_in_stripe),
    .pix_in_sof     (pix_in_sof),
    .pix_in_eol     (pix_in_eol),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (pix_out_ready),
    .pix_out_data   (pix_out_data),
    .pix_out_stripe (pix_out_stripe),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol),
    .side_valid     (side_valid),
    .side_ready     (side_ready),
    .side_data      (side_data),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  logic enable_off = 1'b1;
  int pin_errors;

  car_tb_pin_checks checks (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .enable_off     (enable_off),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (pix_out_ready),
    .pix_out_data   (pix_out_data),
    .pix_out_stripe (pix_out_stripe),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol),
    .side_valid     (side_valid),
    .side_ready     (side_ready),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .errors         (pin_errors)
  );

  // Run selection
  string test_name = "workload";
  string case_root = "build/cases";
  int max_cycles = 1000000;
  int error_count = 0;

  // Case data of the current phase
  logic [43:0] setup_mem [SETUP_MAX];
  logic [43:0] pix_mem [PIX_MAX];
  logic [63:0] side_mem [SIDE_MAX];
  logic [43:0] out0_mem [OUT_MAX];
  logic [43:0] out1_mem [OUT_MAX];
  logic [43:0] out2_mem [OUT_MAX];
  logic [43:0] out3_mem [OUT_MAX];
  logic [31:0] sizes [9];
  logic [43:0] mid_setup_mem [SETUP_MAX];
  logic [43:0] mid_out0_mem [OUT_MAX];
  logic [43:0] mid_out1_mem [OUT_MAX];
  logic [43:0] mid_out2_mem [OUT_MAX];
  logic [43:0] mid_out3_mem [OUT_MAX];
  logic [31:0] mid_sizes [5];
  int setup_count = 0;
  int pix_count = 0;
  int side_count = 0;
  int out_count [4] = '{0, 0, 0, 0};
  logic [1:0] expected_status = '0;
  logic [15:0] expected_dropped = '0;
  logic [31:0] cfg_shadow [64];
  bit cfg_written [64];

  // Random numbers, the same in every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random_next() % 100) < percent;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Error reporting
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR: t=%0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    int total;
    total = error_count + pin_errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench errors %0d, pin errors %0d", error_count, pin_errors);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic hang(input string message);
    fail($sformatf("%s within %0d axi_clk cycles", message, AXI_TIMEOUT));
    finish_run();
  endtask

  function automatic bit too_many_errors();
    return error_count + pin_errors > ERROR_LIMIT;
  endfunction

  // clk rises at the start of each period and axi_clk toggles with every rise
  // of clk. The pin checks sample at the rising edges, before the edge's own
  // updates. A separate sample strobe would add a third time step to every
  // cycle, and with it about a third more run time.
  initial begin
    int period_ps;
    real high;
    real low;

    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    period_ps = int'(period_ns * 1000.0);
    high = (period_ps / 2) / 1000.0;
    low = (period_ps - period_ps / 2) / 1000.0;

    #(high);
    forever begin
      clk = 1'b1;
      axi_clk = ~axi_clk;
      cycle++;
      if (axi_clk)
        axi_edges++;
      #(high);
      clk = 1'b0;
      #(low);
    end
  end

  // Watchdog
  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
    #1;
    #(period_ns * max_cycles);
    fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
    finish_run();
  end

  // Bench code runs on the falling edge of clk, so pins it drives are stable
  // at the rising edge and the outputs it reads have settled.
  task automatic clk_tick();
    @(negedge clk);
  endtask

  // axi_clk rises at the next rising edge of clk exactly when it is low now
  task automatic axi_tick();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  task automatic axi_align();
    if (clk !== 1'b0 || axi_clk !== 1'b0)
      axi_tick();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      clk_tick();
  endtask

  // Case files

  // A missing or short case file only gives a warning in the simulators, so
  // the last entry each file must fill starts as all ones (no legal line).
  function automatic void check_loaded(input bit loaded, input string name);
    if (!loaded)
      fail($sformatf("case file %s is missing or shorter than sizes.hex says", name));
  endfunction

  function automatic logic [43:0] expected_beat(input int stripe, input int index);
    case (stripe)
      0: return out0_mem[index];
      1: return out1_mem[index];
      2: return out2_mem[index];
      default: return out3_mem[index];
    endcase
  endfunction

  function automatic logic [43:0] mid_expected_beat(input int stripe, input int index);
    case (stripe)
      0: return mid_out0_mem[index];
      1: return mid_out1_mem[index];
      2: return mid_out2_mem[index];
      default: return mid_out3_mem[index];
    endcase
  endfunction

  // Writes of a second weight set and the output it gives
  task automatic load_midpicture(input string phase);
    string dir;
    int last;
    dir = {case_root, "/", test_name, "/", phase, "/"};
    for (int i = 0; i < 5; i++)
      mid_sizes[i] = '1;
    $readmemh({dir, "midsizes.hex"}, mid_sizes);
    check_loaded(mid_sizes[4] !== '1, {dir, "midsizes.hex"});
    if (error_count > 0)
      finish_run();
    if (mid_sizes[0] > SETUP_MAX || mid_sizes[1] != out_count[0] || mid_sizes[2] != out_count[1] ||
        mid_sizes[3] != out_count[2] || mid_sizes[4] != out_count[3]) begin
      fail($sformatf("case %s: midpicture files do not match the phase", dir));
      finish_run();
    end
    last = (mid_sizes[0] > 0) ? mid_sizes[0] - 1 : 0;
    mid_setup_mem[last] = '1;
    $readmemh({dir, "midsetup.hex"}, mid_setup_mem);
    check_loaded(mid_setup_mem[last] !== '1, {dir, "midsetup.hex"});
    mid_out0_mem[out_count[0] - 1] = '1;
    $readmemh({dir, "midout0.hex"}, mid_out0_mem);
    check_loaded(mid_out0_mem[out_count[0] - 1] !== '1, {dir, "midout0.hex"});
    mid_out1_mem[out_count[1] - 1] = '1;
    $readmemh({dir, "midout1.hex"}, mid_out1_mem);
    check_loaded(mid_out1_mem[out_count[1] - 1] !== '1, {dir, "midout1.hex"});
    mid_out2_mem[out_count[2] - 1] = '1;
    $readmemh({dir, "midout2.hex"}, mid_out2_mem);
    check_loaded(mid_out2_mem[out_count[2] - 1] !== '1, {dir, "midout2.hex"});
    mid_out3_mem[out_count[3] - 1] = '1;
    $readmemh({dir, "midout3.hex"}, mid_out3_mem);
    check_loaded(mid_out3_mem[out_count[3] - 1] !== '1, {dir, "midout3.hex"});
    if (error_count > 0)
      finish_run();
  endtask

  task automatic load_phase(input string phase);
    string dir;
    int last;
    dir = {case_root, "/", test_name, "/", phase, "/"};
    for (int i = 0; i < 9; i++)
      sizes[i] = '1;
    $readmemh({dir, "sizes.hex"}, sizes);
    check_loaded(sizes[8] !== '1, {dir, "sizes.hex"});
    if (error_count > 0)
      finish_run();
    setup_count = sizes[0];
    pix_count = sizes[1];
    side_count = sizes[2];
    for (int s = 0; s < 4; s++)
      out_count[s] = sizes[3 + s];
    expected_status = sizes[7][1:0];
    expected_dropped = sizes[8][15:0];
    if (setup_count > SETUP_MAX || pix_count > PIX_MAX || side_count > SIDE_MAX ||
        out_count[0] > OUT_MAX || out_count[1] > OUT_MAX || out_count[2] > OUT_MAX || out_count[3] > OUT_MAX) begin
      fail($sformatf("case %s is larger than the bench's buffers", dir));
      finish_run();
    end

    last = (setup_count > 0) ? setup_count - 1 : 0;
    setup_mem[last] = '1;
    $readmemh({dir, "setup.hex"}, setup_mem);
    check_loaded(setup_mem[last] !== '1, {dir, "setup.hex"});
    last = (pix_count > 0) ? pix_count - 1 : 0;
    pix_mem[last] = '1;
    $readmemh({dir, "pix.hex"}, pix_mem);
    check_loaded(pix_mem[last] !== '1, {dir, "pix.hex"});
    last = (side_count > 0) ? side_count - 1 : 0;
    side_mem[last] = '1;
    $readmemh({dir, "side.hex"}, side_mem);
    check_loaded(side_mem[last] !== '1, {dir, "side.hex"});
    last = (out_count[0] > 0) ? out_count[0] - 1 : 0;
    out0_mem[last] = '1;
    $readmemh({dir, "out0.hex"}, out0_mem);
    check_loaded(out0_mem[last] !== '1, {dir, "out0.hex"});
    last = (out_count[1] > 0) ? out_count[1] - 1 : 0;
    out1_mem[last] = '1;
    $readmemh({dir, "out1.hex"}, out1_mem);
    check_loaded(out1_mem[last] !== '1, {dir, "out1.hex"});
    last = (out_count[2] > 0) ? out_count[2] - 1 : 0;
    out2_mem[last] = '1;
    $readmemh({dir, "out2.hex"}, out2_mem);
    check_loaded(out2_mem[last] !== '1, {dir, "out2.hex"});
    last = (out_count[3] > 0) ? out_count[3] - 1 : 0;
    out3_mem[last] = '1;
    $readmemh({dir, "out3.hex"}, out3_mem);
    check_loaded(out3_mem[last] !== '1, {dir, "out3.hex"});
    if (error_count > 0)
      finish_run();
    $display("phase %s: %0d setup writes, %0d input beats, %0d records, %0d/%0d/%0d/%0d output beats, STATUS %0d, DROPPED %0d",
             dir, setup_count, pix_count, side_count, out_count[0], out_count[1], out_count[2], out_count[3],
             expected_status, expected_dropped);
  endtask

  // Pixel input

  bit pix_run = 1'b0;
  bit pix_restart = 1'b0;
  bit pix_fire = 1'b0;
  int pix_sent = 0;
  int pix_gap_percent = 0;
  int pix_taken_cycle [PIX_MAX];

  // Directed sequences drive the pixel and side pins themselves
  bit pins_direct = 1'b0;

  always @(negedge clk) if (!pins_direct) begin
    if (pix_restart) begin
      pix_restart = 1'b0;
      pix_sent = 0;
      pix_fire = 1'b0;
      pix_in_valid = 1'b0;
    end
    if (pix_fire) begin
      pix_taken_cycle[pix_sent] = cycle;
      pix_sent++;
      pix_in_valid = 1'b0;
    end
    if (!pix_in_valid && pix_run && pix_sent < pix_count && !chance(pix_gap_percent)) begin
      {pix_in_sof, pix_in_eol, pix_in_stripe, pix_in_data} = pix_mem[pix_sent];
      pix_in_valid = 1'b1;
    end
    pix_fire = pix_in_valid && pix_in_ready === 1'b1;
  end

  // Side records

  bit side_run = 1'b0;
  bit side_restart = 1'b0;
  bit side_fire = 1'b0;
  int side_sent = 0;
  int side_gap_percent = 0;
  int side_gap_max = 1;
  int side_pause = 0;
  int side_wait = 0;
  bit side_same = 1'b0;

  always @(negedge clk) if (!pins_direct) begin
    if (side_restart) begin
      side_restart = 1'b0;
      side_sent = 0;
      side_fire = 1'b0;
      side_valid = 1'b0;
      side_wait = 0;
    end
    if (side_fire) begin
      side_sent++;
      side_valid = 1'b0;
      side_wait = side_pause;
      if (chance(side_gap_percent))
        side_wait += random_range(1, side_gap_max);
    end
    if (side_wait > 0)
      side_wait--;
    else if (!side_valid && side_run && side_sent < side_count) begin
      side_data = side_mem[side_same ? 0 : side_sent];
      side_valid = 1'b1;
    end
    side_fire = side_valid && side_ready === 1'b1;
  end

  // Pixel output and scoreboard

  bit scoring = 1'b0;
  bit out_random = 1'b0;
  int out_stall = 0;
  int out_index [4] = '{0, 0, 0, 0};
  int out_total = 0;
  int first_out_cycle = -1;
  int last_out_cycle = -1;
  bit score_later = 1'b0;
  logic [41:0] kept_beat [4][OUT_MAX];
  int kept_cycle [4][OUT_MAX];

  function automatic string pixel_list(input logic [39:0] data);
    return $sformatf("%0d %0d %0d %0d", data[9:0], data[19:10], data[29:20], data[39:30]);
  endfunction

  function automatic void score_beat();
    int stripe;
    int index;
    logic [41:0] seen;
    logic [41:0] expected;

    if ($isunknown(pix_out_stripe)) begin
      fail("output beat with an unknown stripe tag");
      return;
    end
    stripe = pix_out_stripe;
    index = out_index[stripe];
    seen = {pix_out_sof, pix_out_eol, pix_out_data};
    if (score_later && index < OUT_MAX) begin
      kept_beat[stripe][index] = seen;
      kept_cycle[stripe][index] = cycle + 1;
    end
    if (index >= out_count[stripe]) begin
      fail($sformatf("stripe %0d: extra output beat %0d (sof %b eol %b data %h), %0d expected",
                     stripe, index, seen[41], seen[40], seen[39:0], out_count[stripe]));
    end else if (!score_later) begin
      expected = 42'(expected_beat(stripe, index));
      if (seen !== expected) begin
        fail($sformatf("stripe %0d beat %0d (line %0d, beat %0d of the line): expected sof %b eol %b pixels %s, seen sof %b eol %b pixels %s",
                       stripe, index, index / OUT_BEATS, index % OUT_BEATS,
                       expected[41], expected[40], pixel_list(expected[39:0]),
                       seen[41], seen[40], pixel_list(seen[39:0])));
      end
    end
    out_index[stripe] = index + 1;
    out_total++;
    if (first_out_cycle < 0)
      first_out_cycle = cycle;
    last_out_cycle = cycle;
  endfunction

  always @(negedge clk) begin
    if (out_stall > 0) begin
      out_stall--;
      pix_out_ready = 1'b0;
    end else if (out_random && random_next() % 1000 < 3) begin
      out_stall = random_range(20, 400);
      pix_out_ready = 1'b0;
    end else begin
      pix_out_ready = out_random ? chance(70) : 1'b1;
    end
    if (scoring && pix_out_valid === 1'b1 && pix_out_ready)
      score_beat();
  end

  function automatic bit outputs_done();
    for (int s = 0; s < 4; s++)
      if (out_index[s] < out_count[s])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int outputs_expected();
    return out_count[0] + out_count[1] + out_count[2] + out_count[3];
  endfunction

  task automatic clear_scoreboard();
    for (int s = 0; s < 4; s++)
      out_index[s] = 0;
    out_total = 0;
    first_out_cycle = -1;
    last_out_cycle = -1;
  endtask

  // AXI4-Lite master

  bit axi_busy = 1'b0;
  bit response_random = 1'b0;

  task automatic axi_acquire();
    axi_align();
    while (axi_busy)
      axi_tick();
    axi_busy = 1'b1;
  endtask

  task automatic axi_release();
    axi_busy = 1'b0;
  endtask

  // Each channel task starts at an axi tick and returns at the tick after its
  // handshake. The number of the handshake's axi_clk edge goes to "when".
  task automatic axi_aw(input logic [11:0] addr, output int when);
    axi_awaddr = addr;
    axi_awvalid = 1'b1;
    for (int waited = 0; axi_awready !== 1'b1; waited++) begin
      if (waited == AXI_TIMEOUT)
        hang($sformatf("write address %h not taken", addr));
      axi_tick();
    end
    when = axi_edges + 1;
    axi_tick();
    axi_awvalid = 1'b0;
  endtask

  task automatic axi_w(input logic [31:0] data, input logic [3:0] strb, output int when);
    axi_wdata = data;
    axi_wstrb = strb;
    axi_wvalid = 1'b1;
    for (int waited = 0; axi_wready !== 1'b1; waited++) begin
      if (waited == AXI_TIMEOUT)
        hang($sformatf("write data %h not taken", data));
      axi_tick();
    end
    when = axi_edges + 1;
    axi_tick();
    axi_wvalid = 1'b0;
  endtask

  task automatic axi_ar(input logic [11:0] addr, output int when);
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    for (int waited = 0; axi_arready !== 1'b1; waited++) begin
      if (waited == AXI_TIMEOUT)
        hang($sformatf("read address %h not taken", addr));
      axi_tick();
    end
    when = axi_edges + 1;
    axi_tick();
    axi_arvalid = 1'b0;
  endtask

  task automatic axi_b(output logic [1:0] resp, output int when, input int timeout);
    int waited;
    waited = 0;
    resp = 2'bxx;
    when = -1;
    forever begin
      axi_bready = response_random ? chance(60) : 1'b1;
      if (axi_bvalid === 1'b1 && axi_bready) begin
        resp = axi_bresp;
        when = axi_edges + 1;
        axi_tick();
        break;
      end
      if (waited++ >= timeout) begin
        fail($sformatf("no write response within %0d axi_clk cycles", timeout));
        break;
      end
      axi_tick();
    end
    axi_bready = 1'b1;
  endtask

  task automatic axi_r(output logic [31:0] data, output logic [1:0] resp, output int when, input int timeout);
    int waited;
    waited = 0;
    resp = 2'bxx;
    data = 'x;
    when = -1;
    forever begin
      axi_rready = response_random ? chance(60) : 1'b1;
      if (axi_rvalid === 1'b1 && axi_rready) begin
        resp = axi_rresp;
        data = axi_rdata;
        when = axi_edges + 1;
        axi_tick();
        break;
      end
      if (waited++ >= timeout) begin
        fail($sformatf("no read response within %0d axi_clk cycles", timeout));
        break;
      end
      axi_tick();
    end
    axi_rready = 1'b1;
  endtask

  function automatic int later(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input int aw_delay = 0, input int w_delay = 0);
    int aw_when;
    int w_when;
    int b_when;
    axi_acquire();
    fork
      begin
        repeat (aw_delay)
          axi_tick();
        axi_aw(addr, aw_when);
      end
      begin
        repeat (w_delay)
          axi_tick();
        axi_w(data, strb, w_when);
      end
    join
    axi_b(resp, b_when, 200);
    if (!response_random && b_when >= 0 && b_when - later(aw_when, w_when) > AXI_LATENCY)
      fail($sformatf("write to %h answered %0d axi_clk cycles after its request", addr, b_when - later(aw_when, w_when)));
    axi_release();
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int ar_when;
    int r_when;
    axi_acquire();
    axi_ar(addr, ar_when);
    axi_r(data, resp, r_when, 200);
    if (!response_random && r_when >= 0 && r_when - ar_when > AXI_LATENCY)
      fail($sformatf("read of %h answered %0d axi_clk cycles after its request", addr, r_when - ar_when));
    axi_release();
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== OKAY)
      fail($sformatf("write of %h to %h answered %b, expected OKAY", data, addr, resp));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY)
      fail($sformatf("read of %h answered %b, expected OKAY", addr, resp));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%h) reads %h, expected %h under mask %h", what, addr, data, expected, mask));
  endtask

  function automatic logic [11:0] lut_address(input int n);
    return ADDR_LUT + 12'(4 * n);
  endfunction

  function automatic logic [11:0] cfg_address(input int n);
    return ADDR_TILE_CFG + 12'(4 * n);
  endfunction

  function automatic logic [11:0] tile_address(input int tile, input int n);
    return ADDR_TILE_RD + 12'(256 * tile + 4 * n);
  endfunction

  // Common steps

  task automatic check_progress(inout int last_progress, inout int stalled, input string what);
    int progress;
    progress = out_total + pix_sent + side_sent;
    if (progress != last_progress) begin
      last_progress = progress;
      stalled = 0;
    end else if (++stalled > STALL_LIMIT) begin
      fail($sformatf("%s: no progress for %0d cycles (beats out %0d/%0d/%0d/%0d of %0d/%0d/%0d/%0d, input beats %0d of %0d, records %0d of %0d, pix_in_ready %b side_ready %b pix_out_valid %b)",
                     what, STALL_LIMIT, out_index[0], out_index[1], out_index[2], out_index[3],
                     out_count[0], out_count[1], out_count[2], out_count[3],
                     pix_sent, pix_count, side_sent, side_count, pix_in_ready, side_ready, pix_out_valid));
      finish_run();
    end
    if (too_many_errors())
      finish_run();
  endtask

  int reset_rise_edge = 0;

  task automatic reset_pins();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(20);
    axi_align();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    reset_rise_edge = axi_edges + 1;
    scoring = 1'b1;
  endtask

  task automatic check_first_access(input int when, input string what);
    if (when > reset_rise_edge + 7)
      fail($sformatf("%s taken at axi_clk edge %0d after the reset ended, 8 allowed", what, when - reset_rise_edge + 1));
  endtask

  task automatic start_traffic();
    pix_restart = 1'b1;
    side_restart = 1'b1;
    pix_run = 1'b1;
    side_run = 1'b1;
  endtask

  // Setup writes of the phase. Right after a reset the first write is offered
  // from the first cycle and must be taken within eight axi_clk edges.
  task automatic run_setup(input bit after_reset = 1'b0);
    logic [11:0] addr;
    logic [31:0] data;
    logic [1:0] resp;
    int aw_when;
    int w_when;
    int b_when;

    for (int n = 0; n < 64; n++)
      cfg_written[n] = 1'b0;
    for (int i = 0; i < setup_count; i++) begin
      addr = setup_mem[i][43:32];
      data = setup_mem[i][31:0];
      if (addr == ADDR_CTRL && data[0])
        enable_off = 1'b0;
      if (addr[11:8] == 4'h2) begin
        cfg_shadow[addr[7:2]] = data;
        cfg_written[addr[7:2]] = 1'b1;
      end
      if (i == 0 && after_reset) begin
        axi_acquire();
        fork
          axi_aw(addr, aw_when);
          axi_w(data, 4'hF, w_when);
        join
        axi_b(resp, b_when, 200);
        axi_release();
        if (resp !== OKAY)
          fail($sformatf("first write after reset (%h to %h) answered %b", data, addr, resp));
        check_first_access(later(aw_when, w_when), "first write after reset");
      end else begin
        write_reg(addr, data);
      end
    end
  endtask

  task automatic wait_phase_done(input string what);
    int last_progress = -1;
    int stalled = 0;
    while (!(outputs_done() && pix_sent == pix_count && side_sent == side_count)) begin
      clk_tick();
      check_progress(last_progress, stalled, what);
    end
    wait_cycles(400);
  endtask

  task automatic check_status(input string what);
    logic [31:0] status;
    logic [31:0] dropped;
    read_reg(ADDR_STATUS, status);
    read_reg(ADDR_DROPPED, dropped);
    if (status[1:0] !== expected_status)
      fail($sformatf("%s: STATUS reads %h, expected REC_DROP %b FRAME_ERR %b", what, status, expected_status[0], expected_status[1]));
    if (!expected_status[1] && status[7:4] !== 4'h0)
      fail($sformatf("%s: STATUS.TILE_ERR reads %h without a framing error", what, status[7:4]));
    if (dropped[15:0] !== expected_dropped)
      fail($sformatf("%s: DROPPED reads %0d, expected %0d", what, dropped[15:0], expected_dropped));
    if (!expected_status[1])
      for (int t = 0; t < 4; t++)
        expect_reg(tile_address(t, CFG_TSTATUS), 32'h0, 32'h1, $sformatf("%s: TSTATUS.stat_error of tile %0d", what, t));
    $display("%s: STATUS %h DROPPED %0d", what, status, dropped[15:0]);
  endtask

  task automatic run_phase(input string phase, input bit after_reset = 1'b0);
    clear_scoreboard();
    start_traffic();
    run_setup(after_reset);
    wait_phase_done({test_name, " phase ", phase});
    check_status({test_name, " phase ", phase});
  endtask

  task automatic wait_outputs(input int count);
    int last_progress = -1;
    int stalled = 0;
    while (out_total < count) begin
      clk_tick();
      check_progress(last_progress, stalled, "mid-traffic");
    end
  endtask

  // Runs

  task automatic run_workload();
    real pixels_per_cycle;
    real target;
    load_phase("a");
    run_phase("a", 1'b1);
    pixels_per_cycle = 4.0 * out_total / (last_out_cycle - first_out_cycle + 1);
    target = 0.93 * 4.0 * COLUMNS / MACS_PER_PIXEL;
    $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle);
    $display("FIGURE columns %0d", COLUMNS);
    $display("throughput %0.4f pixels per cycle over %0d cycles, ratio %0.4f to the goal of %0.4f",
             pixels_per_cycle, last_out_cycle - first_out_cycle + 1, pixels_per_cycle / target, target);
  endtask

  task automatic run_backpressure();
    bit reading;
    bit rec_drop_seen;
    logic [31:0] status;
    logic [1:0] resp;
    int height;
    int tile;
    int lines;
    int beats_before;
    int lines_seen [4];

    load_phase("a");
    pix_gap_percent = 20;
    side_gap_percent = 30;
    side_gap_max = 24;
    out_random = 1'b1;
    clear_scoreboard();
    start_traffic();
    run_setup(1'b1);

    // STATUS and the tiles' line counts polled while the picture streams
    height = height_of_setup();
    for (int t = 0; t < 4; t++)
      lines_seen[t] = 0;
    reading = 1'b1;
    rec_drop_seen = 1'b0;
    fork
      // The input rate swings around what the tiles take, so that their
      // receivers drain and refill at every level.
      while (reading) begin
        case (random_range(0, 4))
          0: pix_gap_percent = 0;
          1: pix_gap_percent = 20;
          2: pix_gap_percent = 80;
          3: pix_gap_percent = 90;
          default: pix_gap_percent = 97;
        endcase
        wait_cycles(random_range(200, 800));
      end
      while (reading) begin
        wait_cycles(random_range(100, 400));
        response_random = 1'b1;
        axi_read(ADDR_STATUS, status, resp);
        if (resp !== OKAY)
          fail($sformatf("STATUS read during traffic answered %b", resp));
        if (status[1] && !expected_status[1])
          fail("STATUS.FRAME_ERR set during clean traffic");
        if (status[0] && !expected_status[0])
          fail("STATUS.REC_DROP set although no record is dropped");
        if (rec_drop_seen && !status[0])
          fail("STATUS.REC_DROP cleared without a write");
        rec_drop_seen = status[0];

        // A tile finishes a line before its last beat reaches the pins and
        // holds at most about a line more, until its picture is done.
        tile = random_range(0, 3);
        beats_before = out_index[tile];
        axi_read(tile_address(tile, CFG_TSTATUS), status, resp);
        response_random = 1'b0;
        lines = status[27:16];
        if (resp !== OKAY || status[0] !== 1'b0)
          fail($sformatf("TSTATUS of tile %0d during clean traffic reads %h with %b", tile, status, resp));
        if (lines > height || lines > out_index[tile] / OUT_BEATS + 1)
          fail($sformatf("tile %0d reports %0d lines finished with %0d beats at the pins", tile, lines, out_index[tile]));
        if (beats_before + 2 * OUT_BEATS < out_count[tile]) begin
          if (lines < beats_before / OUT_BEATS || lines < lines_seen[tile])
            fail($sformatf("tile %0d reports %0d lines finished after %0d beats at the pins and %0d lines before",
                           tile, lines, beats_before, lines_seen[tile]));
          lines_seen[tile] = lines;
        end
      end
      begin
        wait_phase_done("backpressure");
        reading = 1'b0;
      end
    join
    out_random = 1'b0;
    pix_gap_percent = 0;
    check_status("backpressure");
  endtask

  task automatic run_stall_map();
    int input_stalled;
    int last_sent;

    load_phase("a");
    side_pause = (side_count > 0) ? 24000 / side_count : 0;
    if (side_pause > 60)
      side_pause = 60;
    side_gap_percent = 10;
    side_gap_max = 200;
    clear_scoreboard();
    pix_restart = 1'b1;
    pix_run = 1'b1;
    run_setup(1'b1);

    // Records start only once every tile waits for its map. A waiting tile
    // stops taking beats, and the input stalls for good soon after.
    input_stalled = 0;
    last_sent = -1;
    while (input_stalled < 3000 && cycle < 60000) begin
      clk_tick();
      if (pix_sent == last_sent)
        input_stalled++;
      else
        input_stalled = 0;
      last_sent = pix_sent;
    end
    if (input_stalled < 3000)
      fail("the input never stalled while the tiles waited for their map");
    if (out_total != 0)
      fail($sformatf("%0d output beats before any side record was sent", out_total));
    $display("records start at cycle %0d with %0d of %0d input beats taken, pix_in_ready %b, a record every %0d cycles or more",
             cycle, pix_sent, pix_count, pix_in_ready, side_pause + 1);
    side_restart = 1'b1;
    side_run = 1'b1;
    wait_phase_done("stall_map");
    check_status("stall_map");
  endtask

  task automatic run_plain();
    load_phase("a");
    run_phase("a", 1'b1);
  endtask

  // Core reset with a write and a read held by the slave
  task automatic run_core_reset();
    int aw_when;
    int w_when;
    int ar_when;
    int b_when;
    int r_when;
    int fall_edge;
    int rise_edge;
    int fall_cycle;
    int late_when;
    bit late_done;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    logic [31:0] late_data;
    logic [1:0] late_resp;

    load_phase("a");
    clear_scoreboard();
    start_traffic();
    run_setup(1'b1);
    wait_outputs(outputs_expected() * random_range(30, 60) / 100);

    axi_acquire();
    fork
      axi_aw(ADDR_CTRL, aw_when);
      axi_w(32'h1, 4'hF, w_when);
      axi_ar(tile_address(3, CFG_TSTATUS), ar_when);
    join
    if (axi_bvalid === 1'b1 || axi_rvalid === 1'b1)
      $display("note: a response was already given when rst_n fell (bvalid %b rvalid %b)", axi_bvalid, axi_rvalid);
    rst_n = 1'b0;
    fall_edge = axi_edges + 1;
    fall_cycle = cycle;

    // keep a beat and a record offered through the reset window
    if (pix_sent == pix_count)
      pix_restart = 1'b1;
    if (side_sent == side_count)
      side_restart = 1'b1;
    $display("rst_n low at cycle %0d after %0d of %0d output beats", cycle, out_total, outputs_expected());

    fork
      axi_b(bresp, b_when, 24);
      axi_r(rdata, rresp, r_when, 24);
    join
    if (b_when >= fall_edge + 4 && bresp !== SLVERR)
      fail($sformatf("write held at the core reset answered %b, expected SLVERR", bresp));
    if (r_when >= fall_edge + 4 && rresp !== SLVERR)
      fail($sformatf("read held at the core reset answered %b, expected SLVERR", rresp));
    $display("held write answered %b at axi_clk edge %0d after rst_n fell, held read %b at edge %0d",
             bresp, b_when - fall_edge + 1, rresp, r_when - fall_edge + 1);
    if (bresp === OKAY)
      $display("note: the held write was answered OKAY before the reset reached the slave");
    if (rresp === OKAY)
      $display("note: the held read was answered OKAY before the reset reached the slave");

    // a read offered during the reset waits until the core has left it
    late_done = 1'b0;
    fork
      begin
        axi_ar(ADDR_CTRL, late_when);
        axi_r(late_data, late_resp, r_when, 24);
        late_done = 1'b1;
      end
    join_none

    while (cycle < fall_cycle + 24)
      clk_tick();
    load_phase("b");
    clear_scoreboard();
    pix_restart = 1'b1;
    side_restart = 1'b1;
    enable_off = 1'b1;
    clk_tick();
    axi_tick();
    rst_n = 1'b1;
    rise_edge = axi_edges + 1;

    while (!late_done)
      axi_tick();
    if (late_when < rise_edge + 3 || late_when > rise_edge + 7)
      fail($sformatf("read waiting over the core reset taken at axi_clk edge %0d after the reset ended, expected 4 to 8",
                     late_when - rise_edge + 1));
    if (late_resp !== OKAY || late_data !== 32'h0)
      fail($sformatf("CTRL after the core reset reads %h with %b, expected 0 with OKAY", late_data, late_resp));
    axi_release();

    run_setup();
    wait_phase_done("core_reset phase b");
    check_status("core_reset phase b");
  endtask

  // AXI reset with a write and a read held by the slave
  task automatic run_axi_reset();
    int aw_when;
    int w_when;
    int ar_when;
    int r_when;
    int fall_edge;
    int rise_edge;
    int word;
    bit seen_b;
    bit seen_r;
    logic [31:0] rdata;
    logic [1:0] rresp;

    load_phase("a");
    clear_scoreboard();
    start_traffic();
    run_setup(1'b1);

    // a weight word that the setup wrote, so that rewriting it changes nothing
    word = 0;
    for (int n = 0; n < 46; n++)
      if (cfg_written[n]) begin
        word = n;
        break;
      end
    if (!cfg_written[word])
      cfg_shadow[word] = 32'h0;
    wait_outputs(outputs_expected() * random_range(30, 60) / 100);

    axi_acquire();
    fork
      axi_aw(cfg_address(word), aw_when);
      axi_w(cfg_shadow[word], 4'hF, w_when);
      axi_ar(ADDR_HEIGHT, ar_when);
    join
    axi_rst_n = 1'b0;
    fall_edge = axi_edges + 1;
    $display("axi_rst_n low at cycle %0d after %0d of %0d output beats", cycle, out_total, outputs_expected());

    // responses may still complete on the first three edges
    seen_b = 1'b0;
    seen_r = 1'b0;
    repeat (12) begin
      if (axi_bvalid === 1'b1 && axi_edges + 1 < fall_edge + 3)
        seen_b = 1'b1;
      if (axi_rvalid === 1'b1 && axi_edges + 1 < fall_edge + 3)
        seen_r = 1'b1;
      axi_tick();
    end
    if (seen_b || seen_r)
      $display("note: a held access was answered before the AXI reset reached the slave (write %b read %b)", seen_b, seen_r);
    axi_rst_n = 1'b1;
    rise_edge = axi_edges + 1;

    // an access from the first cycle after the reset
    axi_ar(ADDR_CTRL, ar_when);
    if (ar_when < rise_edge + 3 || ar_when > rise_edge + 7)
      fail($sformatf("read after the AXI reset taken at axi_clk edge %0d after the reset ended, expected 4 to 8",
                     ar_when - rise_edge + 1));
    axi_r(rdata, rresp, r_when, 24);
    if (rresp !== OKAY || rdata[0] !== 1'b1)
      fail($sformatf("CTRL after the AXI reset reads %h with %b, expected ENABLE 1 with OKAY", rdata, rresp));
    axi_release();

    expect_reg(ADDR_HEIGHT, height_of_setup(), 32'hFFF, "HEIGHT after the AXI reset");
    for (int t = 0; t < 4; t++)
      expect_reg(tile_address(t, word), cfg_shadow[word], 32'hFFFF_FFFF, $sformatf("tile %0d word %0d after the AXI reset", t, word));
    write_reg(cfg_address(word), cfg_shadow[word]);

    wait_phase_done("axi_reset");
    check_status("axi_reset");
  endtask

  function automatic logic [31:0] height_of_setup();
    logic [31:0] height;
    height = HEIGHT_RESET;
    for (int i = 0; i < setup_count; i++)
      if (setup_mem[i][43:32] == ADDR_HEIGHT || setup_mem[i][43:32] == cfg_address(CFG_HEIGHT))
        height = setup_mem[i][31:0];
    return height;
  endfunction

  // Weights rewritten while a picture streams. Output lines that left before
  // the first write must match the old set, lines whose input line started
  // after the last write response the new one. Lines in between may be
  // either or mixed, and only their flags are checked.
  localparam int LINES_MAX = 4096;
  int line_taken_cycle [4][LINES_MAX];

  task automatic run_weights_midpicture();
    int write_begin;
    int write_end;
    int input_line [4];
    bit line_first [4];
    int stripe;
    int lines;
    int index;
    int old_lines;
    int new_lines;
    int window_lines;
    int window_pixels;
    int window_old;
    int window_new;
    logic [41:0] expected;
    logic [41:0] replaced;
    logic [41:0] seen;

    load_phase("a");
    load_midpicture("a");
    score_later = 1'b1;
    clear_scoreboard();
    start_traffic();
    run_setup(1'b1);

    wait_outputs(3 * 4 * OUT_BEATS);
    write_begin = cycle;
    for (int i = 0; i < mid_sizes[0]; i++)
      write_reg(mid_setup_mem[i][43:32], mid_setup_mem[i][31:0]);
    write_end = cycle;
    $display("%0d weight writes from cycle %0d to %0d, output beats %0d/%0d/%0d/%0d, input beats %0d",
             mid_sizes[0], write_begin, write_end, out_index[0], out_index[1], out_index[2], out_index[3], pix_sent);
    wait_phase_done("weights_midpicture");
    score_later = 1'b0;

    // edge at which each input line of each stripe started
    for (int s = 0; s < 4; s++) begin
      input_line[s] = 0;
      line_first[s] = 1'b1;
    end
    for (int i = 0; i < pix_count; i++) begin
      stripe = pix_mem[i][41:40];
      if (line_first[stripe] && input_line[stripe] < LINES_MAX)
        line_taken_cycle[stripe][input_line[stripe]] = pix_taken_cycle[i];
      line_first[stripe] = pix_mem[i][42];
      if (pix_mem[i][42])
        input_line[stripe]++;
    end

    old_lines = 0;
    new_lines = 0;
    window_lines = 0;
    window_pixels = 0;
    window_old = 0;
    window_new = 0;
    for (int s = 0; s < 4; s++) begin
      int stripe_old;
      int stripe_new;
      stripe_old = 0;
      stripe_new = 0;
      lines = out_count[s] / OUT_BEATS;
      for (int y = 0; y < lines; y++) begin
        bit is_old;
        bit is_new;
        is_old = kept_cycle[s][(y + 1) * OUT_BEATS - 1] < write_begin;
        is_new = line_taken_cycle[s][y] > write_end;
        if (is_old)
          stripe_old++;
        else if (is_new)
          stripe_new++;
        else
          window_lines++;
        for (int b = 0; b < OUT_BEATS; b++) begin
          index = y * OUT_BEATS + b;
          expected = 42'(expected_beat(s, index));
          replaced = 42'(mid_expected_beat(s, index));
          seen = kept_beat[s][index];
          if (is_old || is_new) begin
            if (seen !== (is_old ? expected : replaced))
              fail($sformatf("stripe %0d line %0d beat %0d (%s weights): expected sof %b eol %b pixels %s, seen sof %b eol %b pixels %s",
                             s, y, b, is_old ? "old" : "new",
                             (is_old ? expected[41] : replaced[41]), (is_old ? expected[40] : replaced[40]),
                             pixel_list(is_old ? expected[39:0] : replaced[39:0]),
                             seen[41], seen[40], pixel_list(seen[39:0])));
          end else begin
            if (seen[41:40] !== expected[41:40])
              fail($sformatf("stripe %0d line %0d beat %0d: sof %b eol %b, expected %b %b", s, y, b,
                             seen[41], seen[40], expected[41], expected[40]));
            for (int k = 0; k < 4; k++) begin
              window_pixels++;
              if (seen[10*k +: 10] === expected[10*k +: 10])
                window_old++;
              if (seen[10*k +: 10] === replaced[10*k +: 10])
                window_new++;
            end
          end
        end
        if (too_many_errors())
          finish_run();
      end
      if (stripe_old == 0 || stripe_new == 0)
        fail($sformatf("stripe %0d has %0d lines with the old weights and %0d with the new, expected some of each",
                       s, stripe_old, stripe_new));
      old_lines += stripe_old;
      new_lines += stripe_new;
    end
    $display("weights_midpicture: %0d lines old, %0d new, %0d in the window with %0d pixels (%0d equal to the old output, %0d to the new)",
             old_lines, new_lines, window_lines, window_pixels, window_old, window_new);
    check_status("weights_midpicture");
  endtask

  task automatic run_full_picture();
    int begin_cycle;
    load_phase("a");
    begin_cycle = cycle;
    run_phase("a", 1'b1);
    $display("full picture: %0d output beats in %0d cycles from the first output to the last, %0.4f pixels a cycle, %0d cycles in all",
             out_total, last_out_cycle - first_out_cycle + 1, 4.0 * out_total / (last_out_cycle - first_out_cycle + 1),
             cycle - begin_cycle);
  endtask

  // Register checks

  function automatic logic [31:0] tile_reset_value(input int n);
    return (n == CFG_HEIGHT) ? HEIGHT_RESET : 32'h0;
  endfunction

  // Bias patterns alternate the sign bit 23 to show the sign extension. The
  // inverted pattern takes every bit to its other value.
  function automatic logic [31:0] cfg_pattern(input int n, input bit inverted = 1'b0);
    logic [31:0] pattern;
    pattern = (32'h9E37_79B9 * (n + 3)) ^ 32'h5A5A_0F0F;
    if (n >= CFG_BIAS1 && n <= CFG_BIAS3)
      pattern[23] = n[0];
    return inverted ? ~pattern : pattern;
  endfunction

  // value read back after writing cfg_pattern(n, inverted)
  function automatic logic [31:0] cfg_readback(input int n, input bit inverted = 1'b0);
    logic [31:0] written;
    written = cfg_pattern(n, inverted);
    if (n < WEIGHT_WORDS)
      return written;
    if (n >= CFG_BIAS1 && n <= CFG_BIAS3)
      return {{8{written[23]}}, written[23:0]};
    if (n == CFG_SHIFT)
      return {20'h0, written[11:0]};
    return 32'h0;
  endfunction

  function automatic logic [31:0] cfg_mask(input int n);
    if (n == CFG_SHIFT)
      return 32'h0000_0FFF;
    return 32'hFFFF_FFFF;
  endfunction

  task automatic check_reset_values(input string what);
    expect_reg(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, {what, " CTRL"});
    expect_reg(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, {what, " STATUS"});
    expect_reg(ADDR_HEIGHT, HEIGHT_RESET, 32'hFFFF_FFFF, {what, " HEIGHT"});
    expect_reg(ADDR_NEUTRAL, NEUTRAL_ENTRY, 32'hFFFF_FFFF, {what, " NEUTRAL"});
    expect_reg(ADDR_DROPPED, 32'h0, 32'hFFFF_FFFF, {what, " DROPPED"});
    for (int n = 0; n < 32; n++)
      expect_reg(lut_address(n), NEUTRAL_ENTRY, 32'hFFFF_FFFF, $sformatf("%s LUT[%0d]", what, n));
    for (int n = 0; n < 64; n++)
      expect_reg(cfg_address(n), tile_reset_value(n), 32'hFFFF_FFFF, $sformatf("%s TILE_CFG[%h]", what, n));
    for (int t = 0; t < 4; t++)
      for (int n = 0; n < 64; n++)
        expect_reg(tile_address(t, n), tile_reset_value(n), 32'hFFFF_FFFF, $sformatf("%s TILE_RD[%0d][%h]", what, t, n));
  endtask

  task automatic poll_status(input int bit_index, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_reg(ADDR_STATUS, status);
      tries++;
    end while (!status[bit_index] && tries < 40);
    if (!status[bit_index])
      fail($sformatf("%s: STATUS bit %0d never set (STATUS %h)", what, bit_index, status));
  endtask

  // A read offered to an idle slave and a beat or record placed at a given
  // clk edge after the edge that takes the read address
  task automatic read_against_event(input logic [11:0] addr, input int offset, input bit record_event,
                                    input logic [63:0] payload, output logic [31:0] data);
    int address_edge;
    int ar_when;
    int r_when;
    logic [1:0] resp;

    axi_acquire();
    if (axi_arready !== 1'b1 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
      fail("slave not idle before a timed read");
    address_edge = cycle + 1;
    pins_direct = 1'b1;
    fork
      begin
        axi_ar(addr, ar_when);
        axi_r(data, resp, r_when, 200);
      end
      begin
        while (cycle < address_edge + offset - 1)
          clk_tick();
        if (record_event) begin
          side_data = payload;
          side_valid = 1'b1;
          if (side_ready !== 1'b1)
            fail("side_ready low where a timed record was to be taken");
        end else begin
          {pix_in_sof, pix_in_eol, pix_in_stripe, pix_in_data} = payload[43:0];
          pix_in_valid = 1'b1;
          if (pix_in_ready !== 1'b1)
            fail("pix_in_ready low where a timed beat was to be taken");
        end
        clk_tick();
        side_valid = 1'b0;
        pix_in_valid = 1'b0;
      end
    join
    pins_direct = 1'b0;
    axi_release();
    if (resp !== OKAY)
      fail($sformatf("timed read of %h answered %b", addr, resp));
  endtask

  // The slave holds one write and one read. Further addresses must wait
  // until the held access has been taken, and none may be lost.
  task automatic held_accesses();
    logic [11:0] addresses [3];
    logic [31:0] values [3];
    logic [31:0] data [3];
    logic [1:0] bresp [2];
    logic [1:0] rresp [3];
    int aw_when [2];
    int w_when [2];
    int b_when [2];
    int ar_when [3];
    int r_when [3];

    addresses[0] = lut_address(20);
    addresses[1] = lut_address(21);
    addresses[2] = cfg_address(13);
    values[0] = 32'hA5A5_1111;
    values[1] = 32'h5A5A_2222;
    values[2] = 32'h3C3C_4444;

    // two writes, both addresses offered before any data
    axi_acquire();
    fork
      begin
        axi_aw(addresses[0], aw_when[0]);
        axi_aw(addresses[1], aw_when[1]);
      end
      begin
        repeat (6)
          axi_tick();
        axi_w(values[0], 4'hF, w_when[0]);
        axi_w(values[1], 4'hF, w_when[1]);
      end
      begin
        axi_b(bresp[0], b_when[0], 200);
        axi_b(bresp[1], b_when[1], 200);
      end
    join
    axi_release();
    if (bresp[0] !== OKAY || bresp[1] !== OKAY)
      fail($sformatf("writes with their addresses offered first answered %b and %b", bresp[0], bresp[1]));
    if (aw_when[1] <= w_when[0])
      fail($sformatf("second write address taken at axi_clk edge %0d, before the first write had its data at edge %0d",
                     aw_when[1], w_when[0]));
    expect_reg(addresses[0], values[0], 32'hFFFF_FFFF, "LUT[20] written with a second write queued");
    expect_reg(addresses[1], values[1], 32'hFFFF_FFFF, "LUT[21] written after a queued address");

    // three reads offered back to back while the first answer is refused
    write_reg(addresses[2], values[2]);
    axi_acquire();
    fork
      begin
        axi_ar(addresses[0], ar_when[0]);
        axi_ar(addresses[1], ar_when[1]);
        axi_ar(addresses[2], ar_when[2]);
      end
      begin
        axi_rready = 1'b0;
        repeat (12)
          axi_tick();
        for (int i = 0; i < 3; i++)
          axi_r(data[i], rresp[i], r_when[i], 200);
      end
    join
    axi_release();
    for (int i = 0; i < 3; i++)
      if (rresp[i] !== OKAY || data[i] !== values[i])
        fail($sformatf("read %0d of three queued reads gives %h with %b, expected %h", i, data[i], rresp[i], values[i]));
    if (ar_when[2] <= r_when[0])
      fail($sformatf("third read address taken at axi_clk edge %0d while two reads were held, first answer at edge %0d",
                     ar_when[2], r_when[0]));
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] resp;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [11:0] unmapped [10];
    logic [3:0] strobes [5];
    int aw_when;
    int w_when;
    int ar_when;
    int b_when;
    int r_when;
    int begin_cycle;
    int fall_edge;

    // reset values, the first read offered as the reset ends
    axi_acquire();
    axi_ar(ADDR_CTRL, ar_when);
    axi_r(data, rresp, r_when, 200);
    axi_release();
    check_first_access(ar_when, "first read after reset");
    if (rresp !== OKAY || data !== 32'h0)
      fail($sformatf("first read of CTRL gives %h with %b, expected 0 with OKAY", data, rresp));
    check_reset_values("after reset");

    // unmapped addresses read 0 and ignore writes
    unmapped = '{12'h014, 12'h018, 12'h0FC, 12'h180, 12'h1FC, 12'h300, 12'h3FC, 12'h800, 12'hA5C, 12'hFFC};
    for (int i = 0; i < 10; i++) begin
      expect_reg(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address after a write");
    end
    expect_reg(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after unmapped writes");
    expect_reg(ADDR_HEIGHT, HEIGHT_RESET, 32'hFFFF_FFFF, "HEIGHT after unmapped writes");
    expect_reg(ADDR_NEUTRAL, NEUTRAL_ENTRY, 32'hFFFF_FFFF, "NEUTRAL after unmapped writes");
    expect_reg(lut_address(0), NEUTRAL_ENTRY, 32'hFFFF_FFFF, "LUT[0] after unmapped writes");
    expect_reg(cfg_address(0), 32'h0, 32'hFFFF_FFFF, "TILE_CFG[0] after unmapped writes");

    // CTRL
    enable_off = 1'b0;
    write_reg(ADDR_CTRL, 32'h1);
    expect_reg(ADDR_CTRL, 32'h1, 32'h1, "CTRL.ENABLE after writing 1");
    write_reg(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_reg(ADDR_CTRL, 32'h0, 32'h1, "CTRL.ENABLE after writing 0");

    // NEUTRAL, with the two low address bits ignored
    write_reg(ADDR_NEUTRAL, 32'h1234_5678);
    expect_reg(ADDR_NEUTRAL, 32'h1234_5678, 32'hFFFF_FFFF, "NEUTRAL");
    write_reg(ADDR_NEUTRAL | 12'h3, 32'h8765_4321);
    expect_reg(ADDR_NEUTRAL | 12'h2, 32'h8765_4321, 32'hFFFF_FFFF, "NEUTRAL through byte address 0x00E");

    // HEIGHT and its alias in every tile
    write_reg(ADDR_HEIGHT, 32'h123);
    expect_reg(ADDR_HEIGHT, 32'h123, 32'hFFF, "HEIGHT");
    expect_reg(cfg_address(CFG_HEIGHT), 32'h123, 32'hFFF, "TILE_CFG[3A] after a HEIGHT write");
    for (int t = 0; t < 4; t++)
      expect_reg(tile_address(t, CFG_HEIGHT), 32'h123, 32'hFFF, $sformatf("TILE_RD[%0d][3A] after a HEIGHT write", t));
    write_reg(cfg_address(CFG_HEIGHT), 32'h456);
    expect_reg(ADDR_HEIGHT, 32'h456, 32'hFFF, "HEIGHT after a TILE_CFG[3A] write");
    for (int t = 0; t < 4; t++)
      expect_reg(tile_address(t, CFG_HEIGHT), 32'h456, 32'hFFF, $sformatf("TILE_RD[%0d][3A] after a TILE_CFG[3A] write", t));

    // LUT, with the response channels throttled
    response_random = 1'b1;
    for (int n = 0; n < 32; n++)
      write_reg(lut_address(n), 32'hC001_0000 ^ (32'h0101_0101 * n) ^ (n << 28));
    for (int n = 0; n < 32; n++)
      expect_reg(lut_address(n), 32'hC001_0000 ^ (32'h0101_0101 * n) ^ (n << 28), 32'hFFFF_FFFF, $sformatf("LUT[%0d]", n));
    response_random = 1'b0;

    // tile words: weights, biases, shift and the read-only status, each
    // bit at both values
    for (int pass = 1; pass >= 0; pass--) begin
      for (int n = 0; n < 64; n++)
        if (n != CFG_HEIGHT)
          write_reg(cfg_address(n), cfg_pattern(n, pass));
      for (int n = 0; n < 64; n++) begin
        if (n == CFG_HEIGHT)
          continue;
        expect_reg(cfg_address(n), cfg_readback(n, pass), cfg_mask(n), $sformatf("TILE_CFG[%h]", n));
        for (int t = 0; t < 4; t++)
          expect_reg(tile_address(t, n), cfg_readback(n, pass), cfg_mask(n), $sformatf("TILE_RD[%0d][%h]", t, n));
      end
    end
    write_reg(tile_address(2, 5), 32'h0BAD_F00D);
    expect_reg(tile_address(2, 5), cfg_readback(5), 32'hFFFF_FFFF, "TILE_RD[2][05] after a write to it");

    // read-only registers
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_reg(ADDR_STATUS, 32'h0, 32'hF3, "STATUS after writing ones");
    write_reg(ADDR_DROPPED, 32'hFFFF_FFFF);
    expect_reg(ADDR_DROPPED, 32'h0, 32'hFFFF, "DROPPED after a write");

    // a write with a strobe low changes nothing
    strobes = '{4'hE, 4'hD, 4'hB, 4'h7, 4'h0};
    for (int i = 0; i < 5; i++) begin
      axi_write(ADDR_NEUTRAL, 32'hDEAD_BEEF, strobes[i], resp);
      if (resp !== SLVERR)
        fail($sformatf("write with wstrb %b answered %b, expected SLVERR", strobes[i], resp));
      axi_write(cfg_address(7), 32'hDEAD_BEEF, strobes[i], resp);
      if (resp !== SLVERR)
        fail($sformatf("tile write with wstrb %b answered %b, expected SLVERR", strobes[i], resp));
    end
    expect_reg(ADDR_NEUTRAL, 32'h8765_4321, 32'hFFFF_FFFF, "NEUTRAL after writes with a strobe low");
    for (int t = 0; t < 4; t++)
      expect_reg(tile_address(t, 7), cfg_readback(7), 32'hFFFF_FFFF, $sformatf("TILE_RD[%0d][07] after writes with a strobe low", t));

    // address before data and data before address
    axi_write(lut_address(3), 32'h1357_9BDF, 4'hF, resp, 0, 3);
    if (resp !== OKAY)
      fail($sformatf("write with its address first answered %b", resp));
    expect_reg(lut_address(3), 32'h1357_9BDF, 32'hFFFF_FFFF, "LUT[3] written address first");
    axi_write(cfg_address(9), 32'h2468_ACE0, 4'hF, resp, 3, 0);
    if (resp !== OKAY)
      fail($sformatf("write with its data first answered %b", resp));
    for (int t = 0; t < 4; t++)
      expect_reg(tile_address(t, 9), 32'h2468_ACE0, 32'hFFFF_FFFF, $sformatf("TILE_RD[%0d][09] written data first", t));

    // write and read of one register in the same cycle: the write goes first
    axi_acquire();
    fork
      axi_aw(ADDR_NEUTRAL, aw_when);
      axi_w(32'h0F1E_2D3C, 4'hF, w_when);
      axi_ar(ADDR_NEUTRAL, ar_when);
    join
    fork
      axi_b(bresp, b_when, 200);
      axi_r(data, rresp, r_when, 200);
    join
    axi_release();
    if (bresp !== OKAY || rresp !== OKAY || data !== 32'h0F1E_2D3C)
      fail($sformatf("NEUTRAL written and read together: write %b, read %b with %h, expected the new value 0f1e2d3c", bresp, rresp, data));
    axi_acquire();
    fork
      axi_aw(cfg_address(11), aw_when);
      axi_w(32'h7654_3210, 4'hF, w_when);
      axi_ar(cfg_address(11), ar_when);
    join
    fork
      axi_b(bresp, b_when, 200);
      axi_r(data, rresp, r_when, 200);
    join
    axi_release();
    if (bresp !== OKAY || rresp !== OKAY || data !== 32'h7654_3210)
      fail($sformatf("TILE_CFG[0B] written and read together: write %b, read %b with %h, expected the new value 76543210", bresp, rresp, data));

    held_accesses();

    // STATUS.REC_DROP from a record that starts outside the picture
    write_reg(ADDR_HEIGHT, 32'd16);
    write_reg(ADDR_CTRL, 32'h1);
    side_mem[0] = {12'h0, 12'h0, 12'h0, 2'd0, 6'd20, 2'd0, 9'd0, 9'd480};
    side_count = 1;
    side_restart = 1'b1;
    side_run = 1'b1;
    poll_status(0, "record outside the picture");
    expect_reg(ADDR_DROPPED, 32'd1, 32'hFFFF, "DROPPED after one dropped record");
    write_reg(ADDR_STATUS, 32'h0);
    expect_reg(ADDR_STATUS, 32'h1, 32'h3, "STATUS after writing 0");
    write_reg(ADDR_STATUS, 32'h2);
    expect_reg(ADDR_STATUS, 32'h1, 32'h3, "STATUS after writing 1 to FRAME_ERR only");
    write_reg(ADDR_STATUS, 32'h1);
    expect_reg(ADDR_STATUS, 32'h0, 32'h3, "STATUS after clearing REC_DROP");
    expect_reg(ADDR_DROPPED, 32'd1, 32'hFFFF, "DROPPED after clearing REC_DROP");

    // A read samples three edges after a record taken one edge after its
    // address, and two edges too early for one taken two edges after.
    read_against_event(ADDR_DROPPED, 1, 1'b1, side_mem[0], data);
    if (data[15:0] !== 16'd2)
      fail($sformatf("DROPPED reads %0d with a dropped record taken 1 edge after the read address, expected 2", data[15:0]));
    read_against_event(ADDR_DROPPED, 2, 1'b1, side_mem[0], data);
    if (data[15:0] !== 16'd2)
      fail($sformatf("DROPPED reads %0d with a dropped record taken 2 edges after the read address, expected 2", data[15:0]));
    expect_reg(ADDR_DROPPED, 32'd3, 32'hFFFF, "DROPPED after the timed records");
    write_reg(ADDR_STATUS, 32'h1);
    read_against_event(ADDR_STATUS, 1, 1'b1, side_mem[0], data);
    if (data[0] !== 1'b1)
      fail("STATUS.REC_DROP clear with a dropped record taken 1 edge after the read address");
    write_reg(ADDR_STATUS, 32'h1);
    read_against_event(ADDR_STATUS, 2, 1'b1, side_mem[0], data);
    if (data[0] !== 1'b0)
      fail("STATUS.REC_DROP set with a dropped record taken 2 edges after the read address");
    expect_reg(ADDR_STATUS, 32'h1, 32'h1, "STATUS.REC_DROP after the timed records");
    write_reg(ADDR_STATUS, 32'h1);
    expect_reg(ADDR_DROPPED, 32'd5, 32'hFFFF, "DROPPED after five dropped records");

    // DROPPED saturates
    side_same = 1'b1;
    side_count = 65536;
    side_restart = 1'b1;
    begin_cycle = cycle;
    while (side_sent < side_count)
      wait_cycles(256);
    $display("65536 dropped records took %0d cycles", cycle - begin_cycle);
    wait_cycles(64);
    expect_reg(ADDR_DROPPED, 32'd65535, 32'hFFFF, "DROPPED after 65541 dropped records");
    expect_reg(ADDR_STATUS, 32'h1, 32'h3, "STATUS after 65541 dropped records");
    write_reg(ADDR_STATUS, 32'h1);
    side_same = 1'b0;
    side_run = 1'b0;

    // STATUS.FRAME_ERR from a first beat without sof
    pix_mem[0] = {1'b0, 1'b0, 2'd0, 40'h0_8020_0802};
    pix_count = 1;
    pix_restart = 1'b1;
    pix_run = 1'b1;
    poll_status(1, "first beat without sof");
    write_reg(ADDR_STATUS, 32'h1);
    expect_reg(ADDR_STATUS, 32'h2, 32'h3, "STATUS after writing 1 to REC_DROP only");
    wait_cycles(60);
    read_reg(ADDR_STATUS, status);
    write_reg(ADDR_STATUS, 32'hF2);
    expect_reg(ADDR_STATUS, {24'h0, status[7:4], 4'h0}, 32'hF3, "STATUS after clearing FRAME_ERR, TILE_ERR kept");
    for (int t = 0; t < 4; t++)
      expect_reg(tile_address(t, CFG_TSTATUS), {31'h0, status[4 + t]}, 32'h1, $sformatf("TILE_RD[%0d].stat_error against STATUS.TILE_ERR", t));
    $display("TILE_ERR after the framing error: %b", status[7:4]);
    pix_run = 1'b0;
    wait_cycles(4);

    // The same for a framing error, two edges after the beat. These beats
    // carry sof inside the line, which breaks the framing again.
    read_against_event(ADDR_STATUS, 2, 1'b0, {20'h0, 1'b1, 1'b0, 2'd0, 40'h0_8020_0802}, data);
    if (data[1] !== 1'b1)
      fail("STATUS.FRAME_ERR clear with a bad beat taken 2 edges after the read address");
    write_reg(ADDR_STATUS, 32'h2);
    read_against_event(ADDR_STATUS, 3, 1'b0, {20'h0, 1'b1, 1'b0, 2'd0, 40'h0_8020_0802}, data);
    if (data[1] !== 1'b0)
      fail("STATUS.FRAME_ERR set with a bad beat taken 3 edges after the read address");
    expect_reg(ADDR_STATUS, 32'h2, 32'h2, "STATUS.FRAME_ERR after the timed beats");
    write_reg(ADDR_STATUS, 32'h2);

    // A read whose address is taken as rst_n falls is still in the slave
    // when the reset reaches it, and must be answered SLVERR.
    axi_acquire();
    fork
      axi_ar(ADDR_NEUTRAL, ar_when);
      rst_n = 1'b0;
    join
    fall_edge = ar_when;
    axi_r(data, rresp, r_when, 40);
    axi_release();
    if (r_when >= fall_edge + 3 && rresp !== SLVERR)
      fail($sformatf("read in flight at the core reset answered %b at axi_clk edge %0d after rst_n fell, expected SLVERR",
                     rresp, r_when - fall_edge + 1));
    $display("read in flight at the core reset answered %b at axi_clk edge %0d after rst_n fell", rresp, r_when - fall_edge + 1);

    // a core reset restores every reset value
    wait_cycles(24);
    enable_off = 1'b1;
    axi_align();
    rst_n = 1'b1;
    wait_cycles(16);
    check_reset_values("after the core reset");

    // the picture after all that
    load_phase("a");
    run_phase("a");
  endtask

  // Main

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ seed;
    $display("run %s, cases from %s", test_name, case_root);

    reset_pins();
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "stall_map": run_stall_map();
      "tall", "two_pictures", "bad_records", "full_range", "slot_reuse": run_plain();
      "weights_midpicture": run_weights_midpicture();
      "full_picture": run_full_picture();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "registers": run_registers();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
