// Side record input register, placed at the north pins. The holding register
// takes the pins in every cycle in which side_ready is high, so the pins see
// only flops and the generator's record load starts from a flop. A record
// waits there until the generator takes it, and side_ready stays low from the
// edge that brings a record in until the register is empty again.
module car_top_side_input (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        enable,

  input  logic        side_valid,
  output logic        side_ready,
  input  logic [63:0] side_data,

  output logic        hold_valid,
  input  logic        generator_ready,
  output logic [63:0] hold_data
);

  logic ready;
  logic take;

  assign side_ready = ready;
  assign take = hold_valid && generator_ready;

  // Holding register
  always_ff @(posedge clk) begin
    if (ready)
      hold_data <= side_data;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      hold_valid <= 1'b0;
    else if (ready)
      hold_valid <= side_valid;
    else if (take)
      hold_valid <= 1'b0;
  end

  // Ready while the register is empty in the next cycle
  always_ff @(posedge clk) begin
    if (core_reset)
      ready <= 1'b0;
    else if (ready)
      ready <= enable && !side_valid;
    else
      ready <= enable && (!hold_valid || generator_ready);
  end

  logic checks_armed;

  car_check_arm u_check_arm (
    .clk(clk),
    .reset(core_reset),
    .armed(checks_armed)
  );

  no_overwrite: assert property (@(posedge clk) disable iff (!checks_armed || core_reset !== 1'b0) ready |-> !hold_valid);

endmodule
