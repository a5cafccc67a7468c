// One multiplier column. In cycle t of a step it multiplies the operand and
// weight of term COLUMN*K+t, and its accumulator restarts at each neuron
// boundary. When its terms span two neurons, the first sum is kept in
// first_total and the second stays in total until the adder tree reads it.
module car_tile_mac_column
  import car_pkg::*;
#(
  parameter int COLUMN = 0,
  parameter int PHASES = 13,
  parameter logic [STEP_CYCLES-1:0] VALID_MASK = '1,
  parameter logic [STEP_CYCLES-1:0] RESTART_MASK = 1,
  parameter int SPLIT_CYCLE = -1
)(
  input  logic                     clk,
  input  logic [PHASES-1:0]        phase,
  input  logic signed [9:0]        operand [49],
  input  logic signed [7:0]        weight [MACS_PER_PIXEL],
  output logic signed [23:0]       total,
  output logic signed [23:0]       first_total
);

  localparam int K = STEP_CYCLES;

  function automatic int operand_of(int term);
    if (term < 36)
      return term % 9;
    else if (term < 180)
      return 9 + (term - 36) % 36;
    else
      return 45 + term - 180;
  endfunction

  logic signed [9:0]  operand_next;
  logic signed [7:0]  weight_next;
  logic signed [9:0]  operand_value;
  logic signed [7:0]  weight_value;
  logic signed [17:0] product;
  logic               accumulate;
  logic               restart;

  // operand and weight select
  always_comb begin
    operand_next = '0;
    weight_next = '0;
    for (int cycle = 0; cycle < K; cycle++) begin
      if (VALID_MASK[cycle] && phase[cycle]) begin
        operand_next = operand_next | operand[operand_of(COLUMN*K + cycle)];
        weight_next = weight_next | weight[COLUMN*K + cycle];
      end
    end
  end

  always_ff @(posedge clk) begin
    operand_value <= operand_next;
    weight_value <= weight_next;
    product <= operand_value * weight_value;
  end

  // accumulate
  always_comb begin
    accumulate = 1'b0;
    restart = 1'b0;
    for (int cycle = 0; cycle < K; cycle++) begin
      if (VALID_MASK[cycle] && phase[cycle + 2]) begin
        accumulate = 1'b1;
        restart = restart | RESTART_MASK[cycle];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      if (restart)
        total <= 24'(product);
      else
        total <= total + 24'(product);
    end
  end

  if (SPLIT_CYCLE >= 0) begin : g_split
    always_ff @(posedge clk) begin
      if (phase[SPLIT_CYCLE + 3])
        first_total <= total;
    end
  end else begin : g_single
    assign first_total = '0;
  end

endmodule
