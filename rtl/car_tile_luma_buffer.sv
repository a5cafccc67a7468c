// Luma line buffer and the layer-1 window. Two memories hold the two stored
// lines, six pixels a word, and each step moves one column into the 3x3
// window, with the bottom row taken from the input beat. The incoming line is
// gathered a word at a time and written over the oldest line after that word
// has been read.
module car_tile_luma_buffer
  import car_pkg::*;
#(
  parameter int CENTER_DELAY = 3,
  parameter int CARRY_STAGES = 2,
  parameter int PHASES = 13
)(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // next step
  input  logic                          launch,
  input  logic [PHASES-1:0]             phase,
  input  logic                          luma_column_valid,
  input  logic [2:0]                    luma_lane,
  input  logic [7:0]                    luma_word,
  input  logic                          luma_read_next,
  input  logic                          luma_write,
  input  logic                          luma_top_clamp,
  input  logic                          luma_top_select,
  input  logic                          input_needed,
  input  logic [1:0]                    input_lane,
  input  logic                          first_word_read,
  input  logic [BEAT_BITS-1:0]          input_beat,

  // layer-1 operands, luma minus 512, row-major taps
  output logic signed [PIXEL_BITS-1:0]  window [9],

  // center pixel for the layer-3 add
  output logic [PIXEL_BITS-1:0]         center_pixel
);

  localparam int K = STEP_CYCLES;

  logic [63:0]           read_data [2];
  logic [63:0]           stored_word [2];
  logic                  read_now;
  logic                  read_capture;
  logic [7:0]            read_address;
  logic                  write_pending;
  logic                  write_now;
  logic                  write_select;
  logic [7:0]            write_address;
  logic [PIXEL_BITS-1:0] gather [6];
  logic [PIXEL_BITS-1:0] pixel [3];
  logic [PIXEL_BITS-1:0] top_stored;
  logic [PIXEL_BITS-1:0] middle_stored;
  logic [PIXEL_BITS-1:0] input_pixel;
  logic [PIXEL_BITS-1:0] history [CENTER_DELAY];
  logic [PIXEL_BITS-1:0] carry [CARRY_STAGES];
  logic                  write_delay;

  // column select
  always_comb begin
    top_stored = '0;
    middle_stored = '0;
    for (int lane = 0; lane < 6; lane++) begin
      if (luma_lane == 3'(lane)) begin
        top_stored = stored_word[luma_top_select][PIXEL_BITS*lane +: PIXEL_BITS];
        middle_stored = stored_word[!luma_top_select][PIXEL_BITS*lane +: PIXEL_BITS];
      end
    end
  end

  assign input_pixel = input_beat[PIXEL_BITS*input_lane +: PIXEL_BITS];
  assign pixel[0] = luma_top_clamp ? middle_stored : top_stored;
  assign pixel[1] = middle_stored;
  assign pixel[2] = input_needed ? input_pixel : middle_stored;

  // launch gate
  logic launch_clk;

  car_clock_gate u_launch_gate (
    .clk(clk),
    .enable(launch),
    .test_enable(test_mode),
    .gated_clk(launch_clk)
  );

  // Window columns shift west on every launch. The top bit is inverted on the
  // way in, which turns luma into the signed operand luma minus 512.
  always_ff @(posedge launch_clk) begin
    for (int row = 0; row < 3; row++) begin
      window[3*row] <= window[3*row+1];
      window[3*row+1] <= window[3*row+2];
      window[3*row+2] <= {!pixel[row][PIXEL_BITS-1], pixel[row][PIXEL_BITS-2:0]};
    end
  end

  // Center pixel for layer 3. The history holds the top row of the columns
  // that have left the window, and the carry registers keep the pixel of a
  // launched step until its layer-3 result comes out.
  logic [PIXEL_BITS-1:0] launched_center;

  always_ff @(posedge launch_clk) begin
    history[0] <= {!window[0][PIXEL_BITS-1], window[0][PIXEL_BITS-2:0]};
    for (int index = 1; index < CENTER_DELAY; index++)
      history[index] <= history[index-1];
    launched_center <= history[CENTER_DELAY-1];
  end

  assign carry[0] = launched_center;

  for (genvar stage = 1; stage < CARRY_STAGES; stage++) begin : g_carry
    logic [PIXEL_BITS-1:0] value;

    always_ff @(posedge clk) begin
      if (phase[stage*K-1])
        value <= carry[stage-1];
    end

    assign carry[stage] = value;
  end

  assign center_pixel = carry[CARRY_STAGES-1];

  // incoming line, six pixels a word
  for (genvar lane = 0; lane < 6; lane++) begin : g_gather
    logic gather_clk;

    car_clock_gate u_gate (
      .clk(clk),
      .enable(launch && input_needed && luma_column_valid && luma_lane == 3'(lane)),
      .test_enable(test_mode),
      .gated_clk(gather_clk)
    );

    logic [PIXEL_BITS-1:0] value;

    always_ff @(posedge gather_clk) begin
      value <= input_pixel;
    end

    assign gather[lane] = value;
  end

  // memory access schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_now <= 1'b0;
      read_capture <= 1'b0;
      write_pending <= 1'b0;
      write_now <= 1'b0;
      write_delay <= 1'b0;
    end else begin
      read_now <= (launch && luma_read_next) || first_word_read;
      read_capture <= read_now;
      write_pending <= launch && luma_write;
      write_delay <= write_pending;
      write_now <= write_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (first_word_read)
      read_address <= '0;
    else if (launch)
      read_address <= luma_word + 8'd1;
    if (launch) begin
      write_address <= luma_word;
      write_select <= luma_top_select;
    end
  end

  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    logic enable;
    logic write;

    assign write = write_now && write_select == memory[0];
    assign enable = read_now || write;

    car_sram_256x64 u_sram (
      .clk(clk),
      .enable(enable),
      .test_mode(test_mode),
      .write(write),
      .addr(write ? write_address : read_address),
      .wdata({4'd0, gather[5], gather[4], gather[3], gather[2], gather[1], gather[0]}),
      .rdata(read_data[memory])
    );

    logic capture_clk;

    car_clock_gate u_capture_gate (
      .clk(clk),
      .enable(read_capture),
      .test_enable(test_mode),
      .gated_clk(capture_clk)
    );

    logic [63:0] value;

    always_ff @(posedge capture_clk) begin
      value <= read_data[memory];
    end

    assign stored_word[memory] = value;
  end

endmodule
