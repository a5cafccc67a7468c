// Pixel output sender with ready latency two. A beat leaves only when the
// registered ready, which shows the pin two cycles back, was high. The
// sequencer reserves a queue entry before it launches a step that completes a
// beat, so a push always finds room.
module car_tile_sender
  import car_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // beats from layer 3
  input  logic                 push,
  input  logic [BEAT_BITS-1:0] push_data,
  input  logic                 push_sof,
  input  logic                 push_eol,
  input  logic                 reserve,
  output logic                 credit_available,

  // pixel output port
  output logic                 pix_out_valid,
  input  logic                 pix_out_ready,
  output logic [BEAT_BITS-1:0] pix_out_data,
  output logic                 pix_out_sof,
  output logic                 pix_out_eol
);

  localparam int DEPTH = 4;
  localparam int WIDTH = BEAT_BITS + 2;

  logic             ready;
  logic [WIDTH-1:0] queue [DEPTH];
  logic [2:0]       fill;
  logic [2:0]       credits;
  logic             send;

  // port register
  always_ff @(posedge clk) begin
    ready <= pix_out_ready;
  end

  assign send = ready && fill != '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill <= '0;
    else
      fill <= fill + 3'(push) - 3'(send);
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      logic [2:0] slot;

      slot = 3'(index) + 3'(send);
      if (push && slot == fill)
        queue[index] <= {push_sof, push_eol, push_data};
      else if (send && index < DEPTH - 1)
        queue[index] <= queue[index + 1];
    end
  end

  // credits for launched steps
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 3'(DEPTH);
    else
      credits <= credits - 3'(reserve) + 3'(send);
  end

  assign credit_available = credits != '0;

  // port
  always_ff @(posedge clk) begin
    if (!rst_n)
      pix_out_valid <= 1'b0;
    else
      pix_out_valid <= send;
  end

  always_ff @(posedge clk) begin
    if (send)
      pix_out_data <= queue[0][BEAT_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_out_sof <= 1'b0;
      pix_out_eol <= 1'b0;
    end else if (send) begin
      pix_out_sof <= queue[0][WIDTH-1];
      pix_out_eol <= queue[0][WIDTH-2];
    end
  end

  logic checks_armed;

  car_check_arm u_check_arm (
    .clk(clk),
    .reset(!rst_n),
    .armed(checks_armed)
  );

  push_into_full_queue: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(push && fill == 3'(DEPTH) && !send));

endmodule
