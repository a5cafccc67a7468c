// Stripe distributor. Input beats are registered at the pin, checked against
// the per-stripe beat and line counts, and written into the FIFO of their
// stripe tag. Each FIFO feeds its tile with ready latency two, so a beat is
// sent only when the tile's ready, registered here, was high two cycles
// before at the tile pins.
module car_top_distributor
  import car_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         enable,
  input  logic [HEIGHT_BITS-1:0]       height_minus_one,

  input  logic                         pix_in_valid,
  output logic                         pix_in_ready,
  input  logic [BEAT_BITS-1:0]         pix_in_data,
  input  logic [1:0]                   pix_in_stripe,
  input  logic                         pix_in_sof,
  input  logic                         pix_in_eol,

  output logic [3:0]                   tile_valid,
  input  logic [3:0]                   tile_ready,
  output logic [3:0][BEAT_BITS-1:0]    tile_data,
  output logic [3:0]                   tile_sof,
  output logic [3:0]                   tile_eol,

  output logic                         frame_error
);

  localparam int ENTRY_BITS = BEAT_BITS + 2;
  localparam int FIFO_DEPTH = 16;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam logic [7:0] LAST_BEAT = 8'(IN_BEATS - 1);

  // Input register
  logic                  in_valid;
  logic [ENTRY_BITS-1:0] in_beat;
  logic [1:0]            in_stripe;
  logic                  accept;

  assign accept = pix_in_valid && pix_in_ready;

  always_ff @(posedge clk) begin
    if (core_reset)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_beat <= {pix_in_eol, pix_in_sof, pix_in_data};
      in_stripe <= pix_in_stripe;
    end
  end

  // Stripe FIFOs and tile ports
  logic [3:0]                  push;
  logic [3:0]                  pop;
  logic [3:0][ENTRY_BITS-1:0]  head;
  logic [3:0][COUNT_BITS-1:0]  count;
  logic [3:0]                  room;
  logic [3:0]                  ready_at_pins;

  for (genvar stripe = 0; stripe < 4; stripe++) begin : g_stripe
    assign push[stripe] = in_valid && (in_stripe == 2'(stripe));
    assign pop[stripe] = (count[stripe] != '0) && ready_at_pins[stripe];

    // The beat in the input register counts against its FIFO
    assign room[stripe] = (count[stripe] + COUNT_BITS'(push[stripe])) <= COUNT_BITS'(FIFO_DEPTH - 2);

    car_top_fifo #(
      .WIDTH(ENTRY_BITS),
      .DEPTH(FIFO_DEPTH)
    ) u_fifo (
      .clk(clk),
      .reset(core_reset),
      .push(push[stripe]),
      .push_data(in_beat),
      .pop(pop[stripe]),
      .head(head[stripe]),
      .count(count[stripe])
    );
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pix_in_ready <= 1'b0;
      ready_at_pins <= '0;
      tile_valid <= '0;
    end else begin
      pix_in_ready <= enable && (room == 4'hF);
      ready_at_pins <= tile_ready;
      tile_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int stripe = 0; stripe < 4; stripe++) begin
      if (pop[stripe]) begin
        tile_data[stripe] <= head[stripe][BEAT_BITS-1:0];
        tile_sof[stripe] <= head[stripe][BEAT_BITS];
        tile_eol[stripe] <= head[stripe][BEAT_BITS+1];
      end
    end
  end

  // Framing counts
  logic [3:0][7:0]             beat_count;
  logic [3:0][HEIGHT_BITS-1:0] line_count;
  logic [3:0]                  line_start;
  logic [3:0]                  expect_sof;
  logic [3:0]                  expect_eol;
  logic [3:0]                  mismatch;

  for (genvar stripe = 0; stripe < 4; stripe++) begin : g_framing
    assign line_start[stripe] = (beat_count[stripe] == '0);
    assign expect_sof[stripe] = line_start[stripe] && (line_count[stripe] == '0);
    assign expect_eol[stripe] = (beat_count[stripe] == LAST_BEAT);
    assign mismatch[stripe] = push[stripe]
                              && ((in_beat[BEAT_BITS] != expect_sof[stripe])
                                  || (in_beat[BEAT_BITS+1] != expect_eol[stripe]));
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_count <= '0;
      line_count <= '0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= (mismatch != '0);
      for (int stripe = 0; stripe < 4; stripe++) begin
        if (push[stripe]) begin
          if (expect_eol[stripe]) begin
            beat_count[stripe] <= '0;
            if (line_count[stripe] == height_minus_one)
              line_count[stripe] <= '0;
            else
              line_count[stripe] <= line_count[stripe] + 1'b1;
          end else begin
            beat_count[stripe] <= beat_count[stripe] + 1'b1;
          end
        end
      end
    end
  end

  // Stripe order check. Bursts of 1 to 8 beats visit stripes 0 to 3 in turn
  // and end at a line end at the latest. A stripe starts a line only when the
  // stripes before it have started that line and those after it have just
  // finished the line before.
  logic [1:0] last_stripe;
  logic [2:0] burst_beats;
  logic       last_eol;
  logic       burst_ok;
  logic       line_ok;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_stripe <= 2'd3;
      burst_beats <= '0;
      last_eol <= 1'b1;
    end else if (in_valid) begin
      last_stripe <= in_stripe;
      last_eol <= in_beat[BEAT_BITS+1];
      burst_beats <= (in_stripe == last_stripe) ? burst_beats + 1'b1 : 3'd0;
    end
  end

  always_comb begin
    if (in_stripe == last_stripe)
      burst_ok = !last_eol && (burst_beats != 3'd7);
    else
      burst_ok = (in_stripe == last_stripe + 2'd1);
    line_ok = 1'b1;
    if (line_start[in_stripe]) begin
      for (int other = 0; other < 4; other++) begin
        if (line_count[other] != line_count[in_stripe])
          line_ok = 1'b0;
        if ((2'(other) < in_stripe) && line_start[other])
          line_ok = 1'b0;
        if ((2'(other) > in_stripe) && !line_start[other])
          line_ok = 1'b0;
      end
    end
  end

  logic checks_armed;

  car_check_arm u_check_arm (
    .clk(clk),
    .reset(core_reset),
    .armed(checks_armed)
  );

  stripe_order: assert property (@(posedge clk) disable iff (!checks_armed || core_reset !== 1'b0) in_valid |-> burst_ok && line_ok);

endmodule
