`timescale 1ns / 1ps

// Video-range clamp of release 1.5 (SHIFT.CLAMP) in all four tiles, at the pins of car_top
module clamp_tb;

  `include "car_top_stimulus.svh"

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_HEIGHT = 12'h008;
  localparam logic [11:0] ADDR_REVISION = 12'h014;
  localparam logic [31:0] REVISION = 32'h0106_0106;

  localparam int HEIGHT = 6;
  localparam int WIDTH = STRIPES * STRIPE_WIDTH;
  localparam int OUT_MAX = HEIGHT * OUT_BEATS;
  localparam int PICTURE_BEATS = HEIGHT * STRIPES * IN_BEATS;
  localparam int BURST = 8;
  localparam int CTU_COLUMNS = 60;
  localparam int PICTURE_TIMEOUT = 200000;
  localparam int VIDEO_LOW = 64;
  localparam int VIDEO_HIGH = 940;

  // S1 and S2 do nothing with zero weights, but they fill the shift word
  localparam int S1 = 6;
  localparam int S2 = 3;

  // Outputs that the pictures aim at before the video clamp. A column's luma
  // is its target less the correction, limited to 0..1023.
  localparam int TARGETS = 14;
  localparam int TARGET [TARGETS] = '{0, 1, 62, 63, 64, 65, 511, 512, 939, 940, 941, 942, 1022, 1023};
  localparam int SLOTS = 20;

  function automatic logic [11:0] cfg_address(input logic [5:0] word);
    return 12'h200 + 12'(4 * word);
  endfunction

  function automatic logic [11:0] tile_address(input int tile, input logic [5:0] word);
    return 12'h400 + 12'(256 * tile + 4 * word);
  endfunction

  function automatic int limit(input int value, input int low, input int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  // picture column of input pixel i of a stripe, with the edge pixel repeated
  function automatic int input_column(input int stripe, input int pixel);
    return limit(STRIPE_WIDTH * stripe + pixel - 4, 0, WIDTH - 1);
  endfunction

  // Each column takes one of 14 targets, 0, 1023 or a mid-range value. The
  // pattern moves with the line and the stripe.
  function automatic int luma(input int correction, input int y, input int column);
    int slot;
    slot = (column + 7 * y + column / STRIPE_WIDTH) % SLOTS;
    if (slot < TARGETS)
      return limit(TARGET[slot] - correction, 0, 1023);
    if (slot == TARGETS)
      return 0;
    if (slot == TARGETS + 1)
      return 1023;
    return 100 + (37 * column + 211 * y) % 800;
  endfunction

  // Output of the interface's formula with all weights 0, where A3 = BIAS3
  function automatic int filtered(input int luma_value, input int correction, input bit clamp);
    int pixel;
    pixel = limit(luma_value + correction, 0, 1023);
    if (clamp)
      pixel = limit(pixel, VIDEO_LOW, VIDEO_HIGH);
    return pixel;
  endfunction

  // Every transfer is stamped with the clk edge that takes it, all in one
  // process, so that the stamps of pixels and AXI handshakes compare directly.
  logic [41:0] out_beat [4][OUT_MAX];
  int out_edge [4][OUT_MAX];
  int out_index [4];
  int in_index [4];
  int in_line_edge [4][HEIGHT];
  int edge_count = 0;
  int aw_edge = 0;
  int w_edge = 0;
  int b_edge = 0;
  bit axi_rises = 1'b0;

  // axi_clk rises at the next clk edge when it is low now
  always @(negedge clk)
    axi_rises = axi_clk === 1'b0;

  always @(posedge clk) begin
    int stripe;
    edge_count++;
    if (pix_out_valid === 1'b1 && pix_out_ready === 1'b1) begin
      stripe = pix_out_stripe;
      if (out_index[stripe] < OUT_MAX) begin
        out_beat[stripe][out_index[stripe]] = {pix_out_sof, pix_out_eol, pix_out_data};
        out_edge[stripe][out_index[stripe]] = edge_count;
      end
      out_index[stripe]++;
    end
    if (pix_in_valid === 1'b1 && pix_in_ready === 1'b1) begin
      stripe = pix_in_stripe;
      if (in_index[stripe] % IN_BEATS == 0 && in_index[stripe] / IN_BEATS < HEIGHT)
        in_line_edge[stripe][in_index[stripe] / IN_BEATS] = edge_count;
      in_index[stripe]++;
    end
    if (axi_rises) begin
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1)
        aw_edge = edge_count;
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1)
        w_edge = edge_count;
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1)
        b_edge = edge_count;
    end
  end

  // Sections
  string section = "";
  int section_errors_before = 0;
  string summary [$];

  task automatic begin_section(input string name);
    section = name;
    section_errors_before = error_count;
    $display("start of %s at cycle %0d", name, cycle);
  endtask

  task automatic end_section();
    summary.push_back($sformatf("section %s: %0d errors", section, error_count - section_errors_before));
  endtask

  // Register access
  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== 2'b00)
      fail($sformatf("%s: read of %h answered %b", section, address, resp));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== value)
      fail($sformatf("%s: %s reads %h, expected %h", section, what, data, value));
  endtask

  // SHIFT of every tile through TILE_RD, and tile 0's through TILE_CFG
  task automatic expect_shift(input logic [31:0] value, input string what);
    for (int t = 0; t < 4; t++)
      expect_reg(tile_address(t, CFG_SHIFT), value, $sformatf("SHIFT of tile %0d %s", t, what));
    expect_reg(cfg_address(CFG_SHIFT), value, $sformatf("TILE_CFG SHIFT %s", what));
  endtask

  function automatic logic [31:0] shift_word(input int shift3, input bit clamp);
    return 32'(S1 | (S2 << 4) | (shift3 << 8) | (int'(clamp) << 12));
  endfunction

  task automatic write_filter(input int bias3, input int shift3, input bit clamp);
    write_reg(cfg_address(CFG_BIAS3), 32'(bias3) & 32'h00FF_FFFF);
    write_reg(cfg_address(CFG_SHIFT), shift_word(shift3, clamp));
  endtask

  // Height, zero weights and zero biases, and ENABLE. SHIFT is left alone.
  task automatic directed_setup();
    write_reg(ADDR_HEIGHT, HEIGHT);
    for (int n = 0; n < WEIGHT_WORDS; n++)
      write_reg(cfg_address(6'(n)), 32'h0);
    for (int n = 0; n < 9; n++)
      write_reg(cfg_address(CFG_BIAS1 + 6'(n)), 32'h0);
    write_reg(ADDR_CTRL, 32'h1);
  endtask

  // Line by line, bursts of eight beats visit stripes 0 to 3 in turn
  task automatic build_picture(input int correction);
    int position;
    logic [39:0] data;
    position = 0;
    for (int y = 0; y < HEIGHT; y++)
      for (int first = 0; first < IN_BEATS; first += BURST)
        for (int s = 0; s < STRIPES; s++)
          for (int b = first; b < first + BURST && b < IN_BEATS; b++) begin
            for (int k = 0; k < 4; k++)
              data[10*k +: 10] = 10'(luma(correction, y, input_column(s, 4 * b + k)));
            pix_mem[position] = {y == 0 && b == 0, b == IN_BEATS - 1, 2'(s), data};
            position++;
          end
    pix_count = position;
  endtask

  // one 64 x 64 intra block a CTU, which closes the single CTU row
  task automatic build_records();
    for (int ctu = 0; ctu < CTU_COLUMNS; ctu++)
      side_mem[ctu] = 64'(8 * ctu) | (64'd3 << 18);
    side_count = CTU_COLUMNS;
  endtask

  task automatic start_streams();
    for (int s = 0; s < 4; s++) begin
      out_index[s] = 0;
      in_index[s] = 0;
    end
    pix_sent = 0;
    side_sent = 0;
    pix_run = 1'b1;
    side_run = 1'b1;
  endtask

  task automatic stop_streams();
    pix_run = 1'b0;
    side_run = 1'b0;
    pix_in_valid = 1'b0;
    side_valid = 1'b0;
    pix_fire = 1'b0;
    side_fire = 1'b0;
  endtask

  function automatic bit outputs_done(input int count);
    return out_index[0] >= count && out_index[1] >= count && out_index[2] >= count && out_index[3] >= count;
  endfunction

  task automatic finish_picture();
    int waited;
    waited = 0;
    while (!outputs_done(OUT_MAX) && waited < PICTURE_TIMEOUT) begin
      clk_tick();
      waited++;
    end

    // no beat beyond the picture
    wait_cycles(300);
    for (int s = 0; s < 4; s++)
      if (out_index[s] != OUT_MAX)
        fail($sformatf("%s: stripe %0d gave %0d output beats, expected %0d (input beats %0d, records %0d)",
                       section, s, out_index[s], OUT_MAX, pix_sent, side_sent));
    stop_streams();
  endtask

  task automatic run_picture(input int correction);
    build_picture(correction);
    build_records();
    start_streams();
    finish_picture();
  endtask

  function automatic bit flags_right(input int stripe, input int index);
    return out_beat[stripe][index][41] === (index == 0) && out_beat[stripe][index][40] === (index % OUT_BEATS == OUT_BEATS - 1);
  endfunction

  task automatic check_picture(input int correction, input bit clamp);
    int x;
    int luma_value;
    int expected;
    int seen;
    int bound_hits [4][4];
    int bounds [4] = '{63, 64, 940, 941};

    for (int s = 0; s < 4; s++) begin
      bound_hits[s] = '{0, 0, 0, 0};
      for (int i = 0; i < OUT_MAX && i < out_index[s]; i++) begin
        if (!flags_right(s, i))
          fail($sformatf("%s: stripe %0d beat %0d has sof %b eol %b", section, s, i, out_beat[s][i][41], out_beat[s][i][40]));
        for (int k = 0; k < 4; k++) begin
          x = 4 * (i % OUT_BEATS) + k;
          luma_value = luma(correction, i / OUT_BEATS, STRIPE_WIDTH * s + x);
          expected = filtered(luma_value, correction, clamp);
          seen = out_beat[s][i][10*k +: 10];
          if (seen !== expected)
            fail($sformatf("%s: stripe %0d line %0d column %0d, luma %0d: expected %0d, seen %0d",
                           section, s, i / OUT_BEATS, x, luma_value, expected, seen));
          for (int n = 0; n < 4; n++)
            bound_hits[s][n] += filtered(luma_value, correction, 1'b0) == bounds[n];
        end
      end
    end

    // the stimulus itself must reach both sides of both bounds in every stripe
    for (int s = 0; s < 4; s++)
      for (int n = 0; n < 4; n++)
        if (bound_hits[s][n] == 0)
          fail($sformatf("%s: no pixel of stripe %0d is %0d before the video clamp", section, s, bounds[n]));
  endtask

  task automatic directed_picture(input int bias3, input int shift3, input bit clamp);
    int correction;
    correction = bias3 >>> shift3;
    begin_section($sformatf("CLAMP %0d, correction %0d", clamp, correction));
    write_filter(bias3, shift3, clamp);
    expect_shift(shift_word(shift3, clamp), "before the picture");
    run_picture(correction);
    check_picture(correction, clamp);
    end_section();
  endtask

  // SHIFT written while a picture streams. A line that left before the
  // write's first handshake must be old, and a line whose first input beat
  // was taken after the write response new. Lines in between may be either
  // or mixed, so only each pixel is held to one of the two values.
  task automatic write_during_picture(input int bias3, input int shift3, input bit clamp_before, input bit stall);
    int correction;
    int first_handshake;
    int response;
    int waited;
    int quiet;
    int total;
    int lines_old;
    int lines_new;
    int lines_window;
    int errors_old;
    int errors_new;
    int errors_window;
    int took_old;
    int took_new;
    int errors_before;
    int luma_value;
    int old_value;
    int new_value;
    int seen;
    bit is_old;
    bit is_new;

    correction = bias3 >>> shift3;
    begin_section($sformatf("CLAMP %0d to %0d during a picture%s", clamp_before, !clamp_before,
                            stall ? ", input held" : ""));
    write_filter(bias3, shift3, clamp_before);
    build_picture(correction);
    build_records();

    // With the input held after four lines, the write lands while the
    // tiles wait, and lines 4 and 5 start after it.
    if (stall)
      pix_count = 4 * STRIPES * IN_BEATS;
    start_streams();
    waited = 0;
    if (stall) begin
      quiet = 0;
      while (quiet < 2000 && waited < PICTURE_TIMEOUT) begin
        total = out_index[0] + out_index[1] + out_index[2] + out_index[3];
        clk_tick();
        waited++;
        quiet = (pix_sent == pix_count && total == out_index[0] + out_index[1] + out_index[2] + out_index[3]) ? quiet + 1 : 0;
      end
    end else begin
      while (!outputs_done(OUT_BEATS) && waited < PICTURE_TIMEOUT) begin
        clk_tick();
        waited++;
      end
    end

    write_reg(cfg_address(CFG_SHIFT), shift_word(shift3, !clamp_before));
    first_handshake = aw_edge < w_edge ? aw_edge : w_edge;
    response = b_edge;
    $display("%s: write handshakes at edges %0d and %0d, response at %0d, output beats %0d/%0d/%0d/%0d",
             section, aw_edge, w_edge, b_edge, out_index[0], out_index[1], out_index[2], out_index[3]);
    pix_count = PICTURE_BEATS;
    finish_picture();

    lines_old = 0;
    lines_new = 0;
    lines_window = 0;
    errors_old = 0;
    errors_new = 0;
    errors_window = 0;
    took_old = 0;
    took_new = 0;
    for (int s = 0; s < 4; s++) begin
      int stripe_old;
      int stripe_new;
      stripe_old = 0;
      stripe_new = 0;
      for (int y = 0; y < HEIGHT; y++) begin
        is_old = out_edge[s][(y + 1) * OUT_BEATS - 1] < first_handshake;
        is_new = !is_old && in_line_edge[s][y] > response;
        stripe_old += is_old;
        stripe_new += is_new;
        lines_window += !is_old && !is_new;
        errors_before = error_count;
        for (int b = 0; b < OUT_BEATS; b++) begin
          if (!flags_right(s, y * OUT_BEATS + b))
            fail($sformatf("%s: stripe %0d line %0d beat %0d has sof %b eol %b", section, s, y, b,
                           out_beat[s][y * OUT_BEATS + b][41], out_beat[s][y * OUT_BEATS + b][40]));
          for (int k = 0; k < 4; k++) begin
            luma_value = luma(correction, y, STRIPE_WIDTH * s + 4 * b + k);
            old_value = filtered(luma_value, correction, clamp_before);
            new_value = filtered(luma_value, correction, !clamp_before);
            seen = out_beat[s][y * OUT_BEATS + b][10*k +: 10];
            if (is_old && seen !== old_value)
              fail($sformatf("%s: stripe %0d line %0d (old) column %0d, luma %0d: expected %0d, seen %0d",
                             section, s, y, 4 * b + k, luma_value, old_value, seen));
            else if (is_new && seen !== new_value)
              fail($sformatf("%s: stripe %0d line %0d (new) column %0d, luma %0d: expected %0d, seen %0d",
                             section, s, y, 4 * b + k, luma_value, new_value, seen));
            else if (!is_old && !is_new && seen !== old_value && seen !== new_value)
              fail($sformatf("%s: stripe %0d line %0d (window) column %0d, luma %0d: expected %0d or %0d, seen %0d",
                             section, s, y, 4 * b + k, luma_value, old_value, new_value, seen));
            if (!is_old && !is_new && old_value != new_value) begin
              took_old += seen === old_value;
              took_new += seen === new_value;
            end
          end
        end
        if (is_old)
          errors_old += error_count - errors_before;
        else if (is_new)
          errors_new += error_count - errors_before;
        else
          errors_window += error_count - errors_before;
      end
      if (stripe_old == 0 || stripe_new == 0)
        fail($sformatf("%s: stripe %0d has %0d old and %0d new lines, expected some of each", section, s, stripe_old, stripe_new));
      lines_old += stripe_old;
      lines_new += stripe_new;
    end
    $display("%s: %0d old lines (%0d errors), %0d new (%0d errors), %0d in the window (%0d errors), where the clamp matters %0d window pixels old and %0d new",
             section, lines_old, errors_old, lines_new, errors_new, lines_window, errors_window, took_old, took_new);
    end_section();
  endtask

  // Reference model case with real weights and CLAMP set in its setup
  logic [43:0] model_out [4 * OUT_MAX];

  task automatic model_case(input string folder);
    logic [31:0] shift_setup;
    int expected;
    int seen;

    begin_section("model case, dense weights, CLAMP 1");
    load_case(folder);
    if (setup_count == 0 || pix_count != PICTURE_BEATS || sizes[3] != OUT_MAX || sizes[4] != OUT_MAX ||
        sizes[5] != OUT_MAX || sizes[6] != OUT_MAX)
      fail($sformatf("%s: case %s is not a six-line picture", section, folder));
    for (int s = 0; s < 4; s++) begin
      model_out[(s + 1) * OUT_MAX - 1] = 'x;
      $readmemh($sformatf("%s/out%0d.hex", folder, s), model_out, s * OUT_MAX, (s + 1) * OUT_MAX - 1);
      if ($isunknown(model_out[(s + 1) * OUT_MAX - 1]))
        fail($sformatf("%s: out%0d.hex of %s is missing or short", section, s, folder));
    end
    shift_setup = '1;
    for (int i = 0; i < setup_count; i++)
      if (setup_mem[i][43:32] == cfg_address(CFG_SHIFT))
        shift_setup = setup_mem[i][31:0];
    if (shift_setup[12] !== 1'b1)
      fail($sformatf("%s: the case writes SHIFT %h, without CLAMP", section, shift_setup));

    run_setup();
    expect_shift(shift_setup, "after the case's setup");
    start_streams();
    finish_picture();

    for (int s = 0; s < 4; s++)
      for (int i = 0; i < OUT_MAX && i < out_index[s]; i++) begin
        if (out_beat[s][i][41:40] !== model_out[s * OUT_MAX + i][41:40])
          fail($sformatf("%s: stripe %0d beat %0d has sof %b eol %b", section, s, i, out_beat[s][i][41], out_beat[s][i][40]));
        for (int k = 0; k < 4; k++) begin
          expected = model_out[s * OUT_MAX + i][10*k +: 10];
          seen = out_beat[s][i][10*k +: 10];
          if (seen !== expected)
            fail($sformatf("%s: stripe %0d line %0d column %0d: expected %0d, seen %0d",
                           section, s, i / OUT_BEATS, 4 * (i % OUT_BEATS) + k, expected, seen));
        end
      end
    end_section();
  endtask

  task automatic core_reset();
    axi_tick();
    rst_n = 1'b0;
    wait_cycles(20);
    axi_tick();
    rst_n = 1'b1;
    stop_streams();
    wait_cycles(16);
  endtask

  initial begin
    string folder;
    logic [31:0] status;
    logic [31:0] patterns [7];
    logic [31:0] readback [7];

    if (!$value$plusargs("case=%s", folder)) begin
      fail("no +case=FOLDER for the model case");
      folder = "";
    end

    wait_cycles(20);
    axi_tick();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(16);

    begin_section("REVISION");
    expect_reg(ADDR_REVISION, REVISION, "REVISION");
    end_section();

    // read-back of all 13 bits, with CLAMP set and cleared
    begin_section("SHIFT read-back");
    expect_shift(32'h0, "after reset");
    patterns = '{32'h0000_1FFF, 32'hFFFF_FFFF, 32'h0000_1000, 32'hFFFF_EFFF, 32'h0000_1A5A, 32'hFFFF_E5A5, 32'h0000_0000};
    readback = '{32'h0000_1FFF, 32'h0000_1FFF, 32'h0000_1000, 32'h0000_0FFF, 32'h0000_1A5A, 32'h0000_05A5, 32'h0000_0000};
    for (int i = 0; i < 7; i++) begin
      write_reg(cfg_address(CFG_SHIFT), patterns[i]);
      expect_shift(readback[i], $sformatf("after writing %h", patterns[i]));
    end
    end_section();

    model_case(folder);

    // The model case left CLAMP set. A core reset must clear it, and the
    // next picture, set up without a SHIFT write, must leave 0..63 and
    // 941..1023 as they are.
    begin_section("core reset, then a picture without a SHIFT write");
    core_reset();
    expect_shift(32'h0, "after a core reset");
    directed_setup();
    run_picture(0);
    check_picture(0, 1'b0);
    end_section();

    // corrections 0, -9 >>> 1 = -5 and 150 >>> 2 = 37, each with CLAMP 0 and 1
    directed_picture(0, 0, 1'b0);
    directed_picture(0, 0, 1'b1);
    directed_picture(-9, 1, 1'b0);
    directed_picture(-9, 1, 1'b1);
    directed_picture(150, 2, 1'b0);
    directed_picture(150, 2, 1'b1);

    write_during_picture(150, 2, 1'b0, 1'b0);
    write_during_picture(-9, 1, 1'b1, 1'b1);

    begin_section("STATUS at the end");
    read_reg(ADDR_STATUS, status);
    if (status[7:4] !== 4'h0)
      fail($sformatf("%s: TILE_ERR reads %h", section, status[7:4]));
    end_section();

    foreach (summary[i])
      $display("%s", summary[i]);
    $display("%0d cycles, %0d errors", cycle, error_count);
    if (error_count == 0)
      $display("CLAMP PASS");
    else
      $error("CLAMP FAIL");
    $finish;
  end

endmodule
