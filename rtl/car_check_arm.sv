// Simulation only: arms the assertions of a module once its reset has been
// held for four cycles, because gate-level runs start from a random state and
// a reset pipeline carries random values for its first cycles. Nothing else
// reads the output, so synthesis removes it.
module car_check_arm (
  input  logic clk,
  input  logic reset,
  output logic armed
);

  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles == 3'd4)
      reset_cycles <= reset_cycles;
    else if (reset === 1'b1)
      reset_cycles <= reset_cycles + 3'd1;
    else
      reset_cycles <= '0;
  end

  assign armed = reset_cycles == 3'd4;

endmodule
