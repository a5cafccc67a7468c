// Configuration words, clock-gated weight and bias flops, and read-back.
module car_tile_config
  import car_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // configuration port
  input  logic                     cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic [31:0]              cfg_rdata,

  // status
  input  logic                     error,
  input  logic [HEIGHT_BITS-1:0]   lines_done,

  // settings
  output logic signed [7:0]        weight [MACS_PER_PIXEL],
  output logic signed [23:0]       bias [9],
  output logic [3:0]               shift1,
  output logic [3:0]               shift2,
  output logic [3:0]               shift3,
  output logic                     clamp,
  output logic [HEIGHT_BITS-1:0]   height
);

  localparam int BIASES = 9;

  logic                     write_valid;
  logic [CFG_ADDR_BITS-1:0] address;
  logic [31:0]              write_data;
  logic [31:0]              weight_word [WEIGHT_WORDS];
  logic [23:0]              bias_word [BIASES];
  logic [12:0]              shift_word;
  logic [31:0]              read_word;

  // port registers
  always_ff @(posedge clk) begin
    write_valid <= cfg_valid;
    address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // weights, one gated word each
  for (genvar word = 0; word < WEIGHT_WORDS; word++) begin : g_weight
    logic gated_clk;

    car_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (write_valid && address == CFG_ADDR_BITS'(word))),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    logic [31:0] value;

    always_ff @(posedge gated_clk) begin
      if (!rst_n)
        value <= '0;
      else
        value <= write_data;
    end

    assign weight_word[word] = value;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign weight[4*word + lane] = weight_word[word][8*lane +: 8];
    end
  end

  // biases
  for (genvar index = 0; index < BIASES; index++) begin : g_bias
    logic gated_clk;

    car_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (write_valid && address == CFG_BIAS1 + CFG_ADDR_BITS'(index))),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    logic [23:0] value;

    always_ff @(posedge gated_clk) begin
      if (!rst_n)
        value <= '0;
      else
        value <= write_data[23:0];
    end

    assign bias_word[index] = value;
    assign bias[index] = value;
  end

  // shifts and height
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_word <= '0;
      height <= 12'(MAX_HEIGHT);
    end else if (write_valid) begin
      if (address == CFG_SHIFT)
        shift_word <= write_data[12:0];
      if (address == CFG_HEIGHT)
        height <= write_data[HEIGHT_BITS-1:0];
    end
  end

  assign shift1 = shift_word[3:0];
  assign shift2 = shift_word[7:4];
  assign shift3 = shift_word[11:8];
  assign clamp = shift_word[12];

  // read-back
  always_comb begin
    read_word = '0;
    for (int word = 0; word < WEIGHT_WORDS; word++) begin
      if (address == CFG_ADDR_BITS'(word))
        read_word = weight_word[word];
    end
    for (int index = 0; index < BIASES; index++) begin
      if (address == CFG_BIAS1 + CFG_ADDR_BITS'(index))
        read_word = 32'(signed'(bias_word[index]));
    end
    if (address == CFG_SHIFT)
      read_word = {19'd0, shift_word};
    if (address == CFG_HEIGHT)
      read_word = {20'd0, height};
    if (address == CFG_TSTATUS)
      read_word = {4'd0, lines_done, 15'd0, error};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_rdata <= '0;
    else
      cfg_rdata <= read_word;
  end

endmodule
