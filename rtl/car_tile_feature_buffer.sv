// Feature line buffer and the layer-2 window. Two memories hold the two
// stored feature rows, four positions of four channels a word. Layer-1 results
// are gathered a word at a time and written over the older row, and the same
// gather registers give the bottom row of the window FEATURE_LAG steps later.
module car_tile_feature_buffer
  import car_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // next step
  input  logic        launch,
  input  logic        feature_column_valid,
  input  logic [1:0]  feature_lane,
  input  logic [7:0]  feature_word_next,
  input  logic        feature_read_next,
  input  logic        feature_above_clamp,
  input  logic        feature_below_clamp,
  input  logic        feature_above_select,
  input  logic        layer1_step,
  input  logic        first_word_read,

  // layer-1 results
  input  logic        feature_valid,
  input  logic [6:0]  feature [4],

  // layer-2 operands, index 9*channel + 3*row + column
  output logic [6:0]  window [36]
);

  localparam int POSITIONS = 962;

  logic [127:0] read_data [2];
  logic [127:0] stored_word [2];
  logic         read_now;
  logic         read_capture;
  logic [7:0]   read_address;
  logic [9:0]   position;
  logic         write_pending;
  logic         write_select;
  logic         row_select;
  logic [7:0]   write_address;
  logic         write_now;
  logic [6:0]   gather [4][4];
  logic [127:0] write_data;
  logic [6:0]   column [3][4];

  // column select
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      logic [6:0] above;
      logic [6:0] center;

      above = stored_word[feature_above_select][32*feature_lane + 8*channel +: 7];
      center = stored_word[!feature_above_select][32*feature_lane + 8*channel +: 7];
      column[0][channel] = feature_above_clamp ? center : above;
      column[1][channel] = center;
      column[2][channel] = feature_below_clamp ? center : gather[feature_lane][channel];
    end
  end

  // window shift
  logic window_clk;

  car_clock_gate u_window_gate (
    .clk(clk),
    .enable(launch && feature_column_valid),
    .test_enable(test_mode),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      for (int row = 0; row < 3; row++) begin
        window[9*channel + 3*row] <= window[9*channel + 3*row + 1];
        window[9*channel + 3*row + 1] <= window[9*channel + 3*row + 2];
        window[9*channel + 3*row + 2] <= column[row][channel];
      end
    end
  end

  // layer-1 results, four positions a word
  for (genvar lane = 0; lane < 4; lane++) begin : g_gather
    logic gather_clk;

    car_clock_gate u_gate (
      .clk(clk),
      .enable(feature_valid && position[1:0] == 2'(lane)),
      .test_enable(test_mode),
      .gated_clk(gather_clk)
    );

    logic [6:0] value [4];

    always_ff @(posedge gather_clk) begin
      value <= feature;
    end

    assign gather[lane] = value;
  end

  always_comb begin
    write_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int channel = 0; channel < 4; channel++)
        write_data[32*lane + 8*channel +: 7] = gather[lane][channel];
    end
  end

  // The memory that layer 1 writes is taken when its steps are launched, so a
  // late write of the last word never follows the role swap at the pass end.
  always_ff @(posedge clk) begin
    if (launch && layer1_step)
      row_select <= feature_above_select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      write_pending <= 1'b0;
    end else begin
      if (feature_valid) begin
        if (position == 10'(POSITIONS - 1))
          position <= '0;
        else
          position <= position + 10'd1;
      end
      if (feature_valid && (position[1:0] == 2'd3 || position == 10'(POSITIONS - 1)))
        write_pending <= 1'b1;
      else if (write_now)
        write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (feature_valid) begin
      write_address <= position[9:2];
      write_select <= row_select;
    end
  end

  // Reads win over a waiting write. A write waits at most two cycles.
  assign write_now = write_pending && !read_now;

  logic checks_armed;

  car_check_arm u_check_arm (
    .clk(clk),
    .reset(!rst_n),
    .armed(checks_armed)
  );

  write_still_waiting: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) feature_valid |-> !write_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_now <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      read_now <= (launch && feature_read_next) || first_word_read;
      read_capture <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (first_word_read)
      read_address <= '0;
    else if (launch)
      read_address <= feature_word_next;
  end

  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    logic enable;
    logic write;

    assign write = write_now && write_select == memory[0];
    assign enable = read_now || write;

    car_sram_256x128 u_sram (
      .clk(clk),
      .enable(enable),
      .test_mode(test_mode),
      .write(write),
      .addr(write ? write_address : read_address),
      .wdata(write_data),
      .rdata(read_data[memory])
    );

    logic capture_clk;

    car_clock_gate u_capture_gate (
      .clk(clk),
      .enable(read_capture),
      .test_enable(test_mode),
      .gated_clk(capture_clk)
    );

    logic [127:0] value;

    always_ff @(posedge capture_clk) begin
      value <= read_data[memory];
    end

    assign stored_word[memory] = value;
  end

endmodule
