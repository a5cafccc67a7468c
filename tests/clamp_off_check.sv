// Counts output beats and flags any that is assembled with SHIFT.CLAMP set
module clamp_off_check (
  input logic clk,
  input logic clamp,
  input logic beat_push
);

  int beats;
  int clamped;

  always @(posedge clk) begin
    if (beat_push === 1'b1) begin
      beats <= beats + 1;
      if (clamp !== 1'b0) begin
        clamped <= clamped + 1;
        $error("CLAMP ON at a beat of %m");
      end
    end
  end

  final begin
    $display("CLAMP OFF %m: %0d beats, %0d with the clamp on", beats, clamped);
  end

endmodule

bind car_tile_requant clamp_off_check u_clamp_off_check (
  .clk(clk),
  .clamp(clamp),
  .beat_push(beat_push)
);
