// Output merger. Each tile's beats are registered at the pin and queue in a
// small receiver, which the round-robin picks from whole beats at a time.
// The output is a two-entry stage, so pix_out_ready only steers its own
// registers and the pick depends on registered state alone.
module car_top_merger
  import car_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,

  input  logic [3:0]                   tile_valid,
  output logic [3:0]                   tile_ready,
  input  logic [3:0][BEAT_BITS-1:0]    tile_data,
  input  logic [3:0]                   tile_sof,
  input  logic [3:0]                   tile_eol,

  output logic                         pix_out_valid,
  input  logic                         pix_out_ready,
  output logic [BEAT_BITS-1:0]         pix_out_data,
  output logic [1:0]                   pix_out_stripe,
  output logic                         pix_out_sof,
  output logic                         pix_out_eol
);

  localparam int ENTRY_BITS = BEAT_BITS + 2;

  // After ready falls at the tile pins, two more beats may follow, and our
  // own ready and capture registers add a cycle each. Ready is therefore
  // raised only when the receiver will be empty after the current edge, and
  // the receiver keeps four entries behind the capture register.
  localparam int RECEIVER_DEPTH = 4;
  localparam int COUNT_BITS = $clog2(RECEIVER_DEPTH + 1);

  // Capture registers at the tile pins
  logic [3:0]                 captured_valid;
  logic [3:0][ENTRY_BITS-1:0] captured_beat;

  always_ff @(posedge clk) begin
    if (core_reset)
      captured_valid <= '0;
    else
      captured_valid <= tile_valid;
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 4; tile++) begin
      if (tile_valid[tile])
        captured_beat[tile] <= {tile_eol[tile], tile_sof[tile], tile_data[tile]};
    end
  end

  // Receivers, bypassed when empty
  logic [3:0]                 take;
  logic [3:0]                 push;
  logic [3:0]                 pop;
  logic [3:0][ENTRY_BITS-1:0] queued_beat;
  logic [3:0][COUNT_BITS-1:0] count;
  logic [3:0]                 head_valid;
  logic [3:0][ENTRY_BITS-1:0] head_beat;
  logic [3:0]                 empty_after;

  for (genvar tile = 0; tile < 4; tile++) begin : g_receiver
    assign head_valid[tile] = (count[tile] != '0) || captured_valid[tile];
    assign head_beat[tile] = (count[tile] != '0) ? queued_beat[tile] : captured_beat[tile];
    assign pop[tile] = take[tile] && (count[tile] != '0);
    assign push[tile] = captured_valid[tile] && !(take[tile] && (count[tile] == '0));
    assign empty_after[tile] = (count[tile] + COUNT_BITS'(push[tile]) - COUNT_BITS'(pop[tile])) == '0;

    car_top_fifo #(
      .WIDTH(ENTRY_BITS),
      .DEPTH(RECEIVER_DEPTH)
    ) u_receiver (
      .clk(clk),
      .reset(core_reset),
      .push(push[tile]),
      .push_data(captured_beat[tile]),
      .pop(pop[tile]),
      .head(queued_beat[tile]),
      .count(count[tile])
    );

    logic checks_armed;

    car_check_arm u_check_arm (
      .clk(clk),
      .reset(core_reset),
      .armed(checks_armed)
    );

    full_receiver: assert property (@(posedge clk) disable iff (!checks_armed || core_reset !== 1'b0)
      captured_valid[tile] && (count[tile] == COUNT_BITS'(RECEIVER_DEPTH)) |-> pop[tile]);
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      tile_ready <= '0;
    else
      tile_ready <= empty_after;
  end

  // Round-robin pick
  logic                  stage_free;
  logic                  picked;
  logic [ENTRY_BITS-1:0] picked_beat;
  logic [1:0]            picked_stripe;

  car_top_arbiter #(
    .REQUESTERS(4)
  ) u_arbiter (
    .clk(clk),
    .reset(core_reset),
    .enable(stage_free),
    .request(head_valid),
    .grant(take)
  );

  assign picked = (take != '0);

  always_comb begin
    picked_beat = '0;
    picked_stripe = '0;
    for (int tile = 0; tile < 4; tile++) begin
      if (take[tile]) begin
        picked_beat = head_beat[tile];
        picked_stripe = 2'(tile);
      end
    end
  end

  // Output stage
  logic                  spare_valid;
  logic [ENTRY_BITS-1:0] spare_beat;
  logic [1:0]            spare_stripe;
  logic                  output_moves;

  assign stage_free = !spare_valid;
  assign output_moves = !pix_out_valid || pix_out_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pix_out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (output_moves) begin
      pix_out_valid <= spare_valid || picked;
      spare_valid <= 1'b0;
    end else if (picked) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (picked) begin
      spare_beat <= picked_beat;
      spare_stripe <= picked_stripe;
    end
    if (output_moves) begin
      {pix_out_eol, pix_out_sof, pix_out_data} <= spare_valid ? spare_beat : picked_beat;
      pix_out_stripe <= spare_valid ? spare_stripe : picked_stripe;
    end
  end

endmodule
