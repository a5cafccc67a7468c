// Tile partition: filters one 960-pixel stripe in three layers on a shared
// MAC array, one pixel slot a step of STEP_CYCLES cycles. Luma and feature
// rows stream through single-port line memories, and layer 2 reads its map
// entries through the map port.
module car_tile
  import car_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // pixel input, ready latency two
  input  logic                     pix_in_valid,
  output logic                     pix_in_ready,
  input  logic [BEAT_BITS-1:0]     pix_in_data,
  input  logic                     pix_in_sof,
  input  logic                     pix_in_eol,

  // pixel output, ready latency two
  output logic                     pix_out_valid,
  input  logic                     pix_out_ready,
  output logic [BEAT_BITS-1:0]     pix_out_data,
  output logic                     pix_out_sof,
  output logic                     pix_out_eol,

  // map port
  output logic                     map_req_valid,
  output logic [MAP_ADDR_BITS-1:0] map_req_addr,
  input  logic                     map_rsp_valid,
  input  logic [MAP_WORD_BITS-1:0] map_rsp_data,

  // configuration
  input  logic                     cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic [31:0]              cfg_rdata,

  // status
  output logic                     stat_row_done,
  output logic                     stat_error,

  // scan
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [TILE_CHAINS-1:0]   scan_in,
  output logic [TILE_CHAINS-1:0]   scan_out
);

  // A feature reaches the gather registers K+5 cycles after its launch and
  // an F2 value its file K+7 cycles after, so the lags are the steps that
  // cover K+6 and K+8 cycles.
  localparam int K = STEP_CYCLES;
  localparam int FEATURE_LAG = (2 * K + 5) / K;
  localparam int OUTPUT_LAG = (2 * K + 7) / K;
  localparam int CENTER_DELAY = FEATURE_LAG + OUTPUT_LAG - 1;
  localparam int CARRY_STAGES = 1 + (K + 5) / K;
  localparam int PHASES = K + 7;

  logic                          local_rst_n;
  logic                          launch;
  logic [PHASES-1:0]             phase;
  logic [PHASES-1:0]             layer1_phase;
  logic [PHASES-1:0]             layer2_phase;
  logic [PHASES-1:0]             layer3_phase;
  logic                          luma_column_valid;
  logic [2:0]                    luma_lane;
  logic [7:0]                    luma_word;
  logic                          luma_read_next;
  logic                          luma_write;
  logic                          luma_top_clamp;
  logic                          luma_top_select;
  logic                          input_needed;
  logic [1:0]                    input_lane;
  logic                          input_pop;
  logic                          first_word_read;
  logic                          feature_column_valid;
  logic [1:0]                    feature_lane;
  logic [7:0]                    feature_word_next;
  logic                          feature_read_next;
  logic                          feature_above_clamp;
  logic                          feature_below_clamp;
  logic                          feature_above_select;
  logic                          layer1_step;
  logic                          map_claim;
  logic                          output_reserve;
  logic [1:0]                    output_lane;
  logic                          head_valid;
  logic [BEAT_BITS-1:0]          head_data;
  logic                          word_available;
  logic                          credit_available;
  logic                          entry_take;
  logic [31:0]                   entry;
  logic signed [PIXEL_BITS-1:0]  luma_window [9];
  logic [6:0]                    feature_window [36];
  logic [6:0]                    layer3_operand [4];
  logic [PIXEL_BITS-1:0]         center_pixel;
  logic signed [9:0]             operand [49];
  logic signed [7:0]             weight [MACS_PER_PIXEL];
  logic signed [23:0]            bias [9];
  logic signed [23:0]            sum [9];
  logic [3:0]                    shift1;
  logic [3:0]                    shift2;
  logic [3:0]                    shift3;
  logic                          clamp;
  logic [HEIGHT_BITS-1:0]        height;
  logic                          feature_valid;
  logic [6:0]                    feature [4];
  logic                          beat_push;
  logic [BEAT_BITS-1:0]          beat_data;
  logic                          beat_sof;
  logic                          beat_eol;
  logic [HEIGHT_BITS-1:0]        lines_done;

  // The reset pin is registered like every other input. Scan chains are
  // stitched in layout, so the scan outputs are tied here.
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  assign scan_out = '0;

  car_tile_config u_config (
    .clk(clk),
    .rst_n(local_rst_n),
    .test_mode(test_mode),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .error(stat_error),
    .lines_done(lines_done),
    .weight(weight),
    .bias(bias),
    .shift1(shift1),
    .shift2(shift2),
    .shift3(shift3),
    .clamp(clamp),
    .height(height)
  );

  car_tile_receiver u_receiver (
    .clk(clk),
    .rst_n(local_rst_n),
    .height(height),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .pix_in_data(pix_in_data),
    .pix_in_sof(pix_in_sof),
    .pix_in_eol(pix_in_eol),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(launch && input_needed && input_pop),
    .error(stat_error)
  );

  car_tile_sequencer #(
    .FEATURE_LAG(FEATURE_LAG),
    .OUTPUT_LAG(OUTPUT_LAG),
    .PHASES(PHASES)
  ) u_sequencer (
    .clk(clk),
    .rst_n(local_rst_n),
    .height(height),
    .input_available(head_valid),
    .map_word_available(word_available),
    .output_credit_available(credit_available),
    .launch(launch),
    .phase(phase),
    .layer1_phase(layer1_phase),
    .layer2_phase(layer2_phase),
    .layer3_phase(layer3_phase),
    .luma_column_valid(luma_column_valid),
    .luma_lane(luma_lane),
    .luma_word(luma_word),
    .luma_read_next(luma_read_next),
    .luma_write(luma_write),
    .luma_top_clamp(luma_top_clamp),
    .luma_top_select(luma_top_select),
    .input_needed(input_needed),
    .input_lane(input_lane),
    .input_pop(input_pop),
    .first_word_read(first_word_read),
    .feature_column_valid(feature_column_valid),
    .feature_lane(feature_lane),
    .feature_word_next(feature_word_next),
    .feature_read_next(feature_read_next),
    .feature_above_clamp(feature_above_clamp),
    .feature_below_clamp(feature_below_clamp),
    .feature_above_select(feature_above_select),
    .layer1_step(layer1_step),
    .map_claim(map_claim),
    .output_reserve(output_reserve),
    .output_lane(output_lane)
  );

  car_tile_luma_buffer #(
    .CENTER_DELAY(CENTER_DELAY),
    .CARRY_STAGES(CARRY_STAGES),
    .PHASES(PHASES)
  ) u_luma (
    .clk(clk),
    .rst_n(local_rst_n),
    .test_mode(test_mode),
    .launch(launch),
    .phase(phase),
    .luma_column_valid(luma_column_valid),
    .luma_lane(luma_lane),
    .luma_word(luma_word),
    .luma_read_next(luma_read_next),
    .luma_write(luma_write),
    .luma_top_clamp(luma_top_clamp),
    .luma_top_select(luma_top_select),
    .input_needed(input_needed),
    .input_lane(input_lane),
    .first_word_read(first_word_read),
    .input_beat(head_data),
    .window(luma_window),
    .center_pixel(center_pixel)
  );

  car_tile_feature_buffer u_feature (
    .clk(clk),
    .rst_n(local_rst_n),
    .test_mode(test_mode),
    .launch(launch),
    .feature_column_valid(feature_column_valid),
    .feature_lane(feature_lane),
    .feature_word_next(feature_word_next),
    .feature_read_next(feature_read_next),
    .feature_above_clamp(feature_above_clamp),
    .feature_below_clamp(feature_below_clamp),
    .feature_above_select(feature_above_select),
    .layer1_step(layer1_step),
    .first_word_read(first_word_read),
    .feature_valid(feature_valid),
    .feature(feature),
    .window(feature_window)
  );

  car_tile_map_fetch u_map (
    .clk(clk),
    .rst_n(local_rst_n),
    .height(height),
    .map_req_valid(map_req_valid),
    .map_req_addr(map_req_addr),
    .map_rsp_valid(map_rsp_valid),
    .map_rsp_data(map_rsp_data),
    .claim(launch && map_claim),
    .word_available(word_available),
    .entry_take(entry_take),
    .entry(entry)
  );

  // MAC operands in term order
  always_comb begin
    for (int tap = 0; tap < 9; tap++)
      operand[tap] = luma_window[tap];
    for (int index = 0; index < 36; index++)
      operand[9 + index] = {3'd0, feature_window[index]};
    for (int channel = 0; channel < 4; channel++)
      operand[45 + channel] = {3'd0, layer3_operand[channel]};
  end

  car_tile_mac_array #(
    .PHASES(PHASES)
  ) u_mac (
    .clk(clk),
    .phase(phase),
    .operand(operand),
    .weight(weight),
    .bias(bias),
    .sum(sum)
  );

  car_tile_requant #(
    .PHASES(PHASES)
  ) u_requant (
    .clk(clk),
    .rst_n(local_rst_n),
    .height(height),
    .shift1(shift1),
    .shift2(shift2),
    .shift3(shift3),
    .clamp(clamp),
    .layer1_phase(layer1_phase),
    .layer2_phase(layer2_phase),
    .layer3_phase(layer3_phase),
    .sum(sum),
    .feature_valid(feature_valid),
    .feature(feature),
    .entry_take(entry_take),
    .entry(entry),
    .launch(launch),
    .output_lane(output_lane),
    .layer3_operand(layer3_operand),
    .center_pixel(center_pixel),
    .beat_push(beat_push),
    .beat_data(beat_data),
    .beat_sof(beat_sof),
    .beat_eol(beat_eol),
    .row_done(stat_row_done),
    .lines_done(lines_done)
  );

  car_tile_sender u_sender (
    .clk(clk),
    .rst_n(local_rst_n),
    .push(beat_push),
    .push_data(beat_data),
    .push_sof(beat_sof),
    .push_eol(beat_eol),
    .reserve(launch && output_reserve),
    .credit_available(credit_available),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_data(pix_out_data),
    .pix_out_sof(pix_out_sof),
    .pix_out_eol(pix_out_eol)
  );

endmodule
