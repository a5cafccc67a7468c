// Core side of the register access and the register block. A change of the
// AXI request toggle starts one access, which reaches the registers and the
// tiles' configuration ports two edges later. Read data is loaded seven clk
// edges after the toggle flips, with core_done set, for the slave to sample.
module car_top_regs
  import car_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         axi_reset_core,
  input  logic                         test_mode,

  // request held by the AXI slave
  input  logic                         request_toggle,
  input  logic                         request_write,
  input  logic [9:0]                   request_address,
  input  logic [31:0]                  request_wdata,
  output logic [31:0]                  core_rdata,
  output logic                         core_done,

  // events
  input  logic                         record_dropped,
  input  logic                         frame_error,

  // registers used by the core
  output logic                         enable,
  output logic [HEIGHT_BITS-1:0]       height_minus_one,
  output logic [31:0]                  neutral,
  output logic [31:0][31:0]            lut,

  // tile configuration ports
  output logic [3:0]                   tile_cfg_valid,
  output logic [3:0][CFG_ADDR_BITS-1:0] tile_cfg_addr,
  output logic [3:0][31:0]             tile_cfg_wdata,
  input  logic [3:0][31:0]             tile_cfg_rdata,
  input  logic [3:0]                   tile_stat_error
);

  localparam logic [HEIGHT_BITS-1:0] HEIGHT_RESET = HEIGHT_BITS'(MAX_HEIGHT);

  // Request capture
  logic        toggle_sampled;
  logic        toggle_seen;
  logic        sampled_write;
  logic [9:0]  sampled_address;
  logic [31:0] sampled_wdata;
  logic        start;

  always_ff @(posedge clk) begin
    toggle_sampled <= request_toggle;
    sampled_write <= request_write;
    sampled_address <= request_address;
    sampled_wdata <= request_wdata;
  end

  // While either domain is in reset the toggle is followed but not acted on
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sampled;
  end

  assign start = (toggle_sampled != toggle_seen) && !core_reset && !axi_reset_core;

  // Access stage
  logic        access_valid;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [5:0]  access_word;
  logic [1:0]  access_tile;
  logic        select_ctrl;
  logic        select_status;
  logic        select_height;
  logic        select_neutral;
  logic        select_dropped;
  logic        select_lut;
  logic        select_tile_cfg;
  logic        select_tile_read;
  logic        tile_height_word;

  always_ff @(posedge clk) begin
    if (core_reset)
      access_valid <= 1'b0;
    else
      access_valid <= start;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= sampled_write;
      access_wdata <= sampled_wdata;
      access_word <= sampled_address[5:0];
      access_tile <= (sampled_address[9:8] == 2'b01) ? sampled_address[7:6] : 2'd0;
      select_ctrl <= (sampled_address == 10'h000);
      select_status <= (sampled_address == 10'h001);
      select_height <= (sampled_address == 10'h002);
      select_neutral <= (sampled_address == 10'h003);
      select_dropped <= (sampled_address == 10'h004);
      select_lut <= (sampled_address[9:5] == 5'b00010);
      select_tile_cfg <= (sampled_address[9:6] == 4'b0010);
      select_tile_read <= (sampled_address[9:8] == 2'b01);
      tile_height_word <= (sampled_address[5:0] == CFG_HEIGHT);
    end
  end

  logic write_now;

  assign write_now = access_valid && access_write;

  // Control and status
  logic       rec_drop;
  logic       frame_err;
  logic [15:0] dropped;
  logic [3:0] tile_error;
  logic [HEIGHT_BITS-1:0] height;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable <= 1'b0;
      rec_drop <= 1'b0;
      frame_err <= 1'b0;
      dropped <= '0;
      tile_error <= '0;
      height <= HEIGHT_RESET;
      height_minus_one <= HEIGHT_RESET - 1'b1;
      neutral <= NEUTRAL_ENTRY;
    end else begin
      tile_error <= tile_stat_error;
      height_minus_one <= height - 1'b1;
      if (write_now && select_ctrl)
        enable <= access_wdata[0];
      if (record_dropped)
        rec_drop <= 1'b1;
      else if (write_now && select_status && access_wdata[0])
        rec_drop <= 1'b0;
      if (frame_error)
        frame_err <= 1'b1;
      else if (write_now && select_status && access_wdata[1])
        frame_err <= 1'b0;
      if (record_dropped && dropped != 16'hFFFF)
        dropped <= dropped + 1'b1;
      if (write_now && (select_height || (select_tile_cfg && tile_height_word)))
        height <= access_wdata[HEIGHT_BITS-1:0];
      if (write_now && select_neutral)
        neutral <= access_wdata;
    end
  end

  // Lookup table, one gated clock an entry. The gate is also open during
  // reset so that the entries take their reset value.
  logic [31:0] lut_write;
  logic [31:0] lut_clk;

  for (genvar entry = 0; entry < 32; entry++) begin : g_lut
    assign lut_write[entry] = write_now && select_lut && (access_word[4:0] == 5'(entry));

    car_clock_gate u_gate (
      .clk(clk),
      .enable(lut_write[entry] || core_reset),
      .test_enable(test_mode),
      .gated_clk(lut_clk[entry])
    );

    logic [31:0] value;

    always_ff @(posedge lut_clk[entry]) begin
      if (core_reset)
        value <= NEUTRAL_ENTRY;
      else
        value <= access_wdata;
    end

    assign lut[entry] = value;
  end

  // Tile configuration ports
  for (genvar tile = 0; tile < 4; tile++) begin : g_tile_cfg
    always_ff @(posedge clk) begin
      if (core_reset) begin
        tile_cfg_valid[tile] <= 1'b0;
        tile_cfg_addr[tile] <= '0;
      end else begin
        tile_cfg_valid[tile] <= write_now && (select_tile_cfg || select_height);
        if (access_valid)
          tile_cfg_addr[tile] <= select_height ? CFG_HEIGHT : access_word;
      end
    end

    always_ff @(posedge clk) begin
      if (write_now)
        tile_cfg_wdata[tile] <= access_wdata;
    end
  end

  // Local read data
  logic [31:0] local_rdata;

  always_ff @(posedge clk) begin
    if (access_valid) begin
      local_rdata <= '0;
      if (select_ctrl)
        local_rdata <= {31'd0, enable};
      if (select_status)
        local_rdata <= {24'd0, tile_error, 2'd0, frame_err, rec_drop};
      if (select_height)
        local_rdata <= {20'd0, height};
      if (select_neutral)
        local_rdata <= neutral;
      if (select_dropped)
        local_rdata <= {16'd0, dropped};
      if (select_lut)
        local_rdata <= lut[access_word[4:0]];
    end
  end

  // Tile read data, two edges after the address reaches the tile pins
  logic [3:0][31:0] tile_rdata;

  always_ff @(posedge clk) begin
    tile_rdata <= tile_cfg_rdata;
  end

  // Read pipeline
  logic [3:0] read_stage;
  logic       read_from_tile;

  assign read_from_tile = select_tile_cfg || select_tile_read;

  always_ff @(posedge clk) begin
    if (core_reset)
      read_stage <= '0;
    else
      read_stage <= {read_stage[2:0], access_valid && !access_write};
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_done <= 1'b0;
      core_rdata <= '0;
    end else if (start) begin
      core_done <= 1'b0;
    end else if (write_now) begin
      core_done <= 1'b1;
    end else if (read_stage[3]) begin
      core_done <= 1'b1;
      core_rdata <= read_from_tile ? tile_rdata[access_tile] : local_rdata;
    end
  end

endmodule
