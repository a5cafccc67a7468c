// Pixel input receiver with ready latency two. Beats go from the port
// registers into a shifting queue whose head is entry 0, so an empty queue
// adds no delay. Ready is high only while the queue has room for every beat
// that the last readies still allow, and sof and eol are checked against the
// receiver's own counts.
module car_tile_receiver
  import car_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [HEIGHT_BITS-1:0] height,

  // pixel input port
  input  logic                   pix_in_valid,
  output logic                   pix_in_ready,
  input  logic [BEAT_BITS-1:0]   pix_in_data,
  input  logic                   pix_in_sof,
  input  logic                   pix_in_eol,

  // queue head
  output logic                   head_valid,
  output logic [BEAT_BITS-1:0]   head_data,
  input  logic                   pop,

  output logic                   error
);

  localparam int DEPTH = 4;

  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_sof;
  logic                 beat_eol;
  logic [BEAT_BITS-1:0] queue [DEPTH];
  logic [2:0]           fill;
  logic [2:0]           fill_next;
  logic [1:0]           ready_history;
  logic [2:0]           in_flight;
  logic [7:0]           beat_index;
  logic [HEIGHT_BITS-1:0] line_index;
  logic                 overflow;
  logic                 frame_error;

  // port registers
  always_ff @(posedge clk) begin
    beat_valid <= pix_in_valid;
    beat_data <= pix_in_data;
    beat_sof <= pix_in_sof;
    beat_eol <= pix_in_eol;
  end

  // queue
  assign overflow = beat_valid && fill == 3'(DEPTH) && !pop;
  assign fill_next = fill + 3'(beat_valid && !overflow) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill <= '0;
    else
      fill <= fill_next;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      logic [2:0] slot;

      slot = 3'(index) + 3'(pop);
      if (beat_valid && slot == fill)
        queue[index] <= beat_data;
      else if (pop && index < DEPTH - 1)
        queue[index] <= queue[index + 1];
    end
  end

  assign head_valid = fill != '0;
  assign head_data = queue[0];

  // ready with two cycles of latency
  assign in_flight = 3'(beat_valid) + 3'(pix_in_ready) + 3'(ready_history[0]) + 3'(ready_history[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_in_ready <= 1'b0;
      ready_history <= '0;
    end else begin
      pix_in_ready <= {1'b0, fill} + {1'b0, in_flight} < 4'(DEPTH);
      ready_history <= {ready_history[0], pix_in_ready};
    end
  end

  // framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
      line_index <= '0;
      frame_error <= 1'b0;
    end else if (beat_valid) begin
      if (beat_sof != (beat_index == '0 && line_index == '0) || beat_eol != (beat_index == 8'(IN_BEATS - 1)))
        frame_error <= 1'b1;
      if (beat_index == 8'(IN_BEATS - 1)) begin
        beat_index <= '0;
        if (line_index == height - 12'd1)
          line_index <= '0;
        else
          line_index <= line_index + 12'd1;
      end else begin
        beat_index <= beat_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      error <= 1'b0;
    else if (frame_error || overflow)
      error <= 1'b1;
  end

  logic checks_armed;

  car_check_arm u_check_arm (
    .clk(clk),
    .reset(!rst_n),
    .armed(checks_armed)
  );

  beat_at_full_receiver: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !overflow);

endmodule
