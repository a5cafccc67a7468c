// MAC array and adder tree. Terms are ordered like the weights, and term j
// goes to column j / K in cycle j % K, so a column meets at most two neurons a
// step. All tables are constant functions of COLUMNS. Partial sums are added
// in groups of four in phase K+2 and then with the bias in phase K+3.
module car_tile_mac_array
  import car_pkg::*;
#(
  parameter int PHASES = 13
)(
  input  logic                 clk,
  input  logic [PHASES-1:0]    phase,
  input  logic signed [9:0]    operand [49],
  input  logic signed [7:0]    weight [MACS_PER_PIXEL],
  input  logic signed [23:0]   bias [9],
  output logic signed [23:0]   sum [9]
);

  localparam int K = STEP_CYCLES;
  localparam int TERMS = MACS_PER_PIXEL;
  localparam int USED_COLUMNS = (TERMS + K - 1) / K;
  localparam int GROUP = 4;

  function automatic int neuron_of(int term);
    if (term < 36)
      return term / 9;
    else if (term < 180)
      return 4 + (term - 36) / 36;
    else
      return 8;
  endfunction

  function automatic int first_term(int neuron);
    if (neuron < 4)
      return 9 * neuron;
    else if (neuron < 8)
      return 36 + 36 * (neuron - 4);
    else
      return 180;
  endfunction

  function automatic int last_term(int neuron);
    if (neuron < 4)
      return 9 * neuron + 8;
    else if (neuron < 8)
      return 36 + 36 * (neuron - 4) + 35;
    else
      return 183;
  endfunction

  function automatic int column_last_term(int column);
    if (column * K + K - 1 < TERMS)
      return column * K + K - 1;
    else
      return TERMS - 1;
  endfunction

  function automatic logic [K-1:0] valid_mask(int column);
    logic [K-1:0] mask;
    mask = '0;
    for (int cycle = 0; cycle < K; cycle++)
      mask[cycle] = column * K + cycle < TERMS;
    return mask;
  endfunction

  function automatic logic [K-1:0] restart_mask(int column);
    logic [K-1:0] mask;
    mask = '0;
    for (int cycle = 0; cycle < K; cycle++) begin
      if (cycle == 0)
        mask[cycle] = 1'b1;
      else if (column * K + cycle < TERMS)
        mask[cycle] = first_term(neuron_of(column * K + cycle)) == column * K + cycle;
    end
    return mask;
  endfunction

  function automatic int split_cycle(int column);
    if (neuron_of(column * K) == neuron_of(column_last_term(column)))
      return -1;
    else
      return last_term(neuron_of(column * K)) - column * K;
  endfunction

  logic signed [23:0] total [USED_COLUMNS];
  logic signed [23:0] first_total [USED_COLUMNS];

  for (genvar column = 0; column < USED_COLUMNS; column++) begin : g_column
    car_tile_mac_column #(
      .COLUMN(column),
      .PHASES(PHASES),
      .VALID_MASK(valid_mask(column)),
      .RESTART_MASK(restart_mask(column)),
      .SPLIT_CYCLE(split_cycle(column))
    ) u_column (
      .clk(clk),
      .phase(phase),
      .operand(operand),
      .weight(weight),
      .total(total[column]),
      .first_total(first_total[column])
    );
  end

  // adder tree
  for (genvar neuron = 0; neuron < 9; neuron++) begin : g_neuron
    localparam int FIRST_COLUMN = first_term(neuron) / K;
    localparam int LAST_COLUMN = last_term(neuron) / K;
    localparam int PARTS = LAST_COLUMN - FIRST_COLUMN + 1;
    localparam int GROUPS = (PARTS + GROUP - 1) / GROUP;

    logic signed [23:0] group_sum [GROUPS];

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int FROM = FIRST_COLUMN + GROUP * group;
      localparam int TO = FROM + GROUP - 1 < LAST_COLUMN ? FROM + GROUP - 1 : LAST_COLUMN;

      always_ff @(posedge clk) begin
        if (phase[K + 2]) begin
          logic signed [23:0] value;

          value = '0;
          for (int column = FROM; column <= TO; column++) begin
            if (neuron_of(column_last_term(column)) == neuron)
              value = value + total[column];
            else
              value = value + first_total[column];
          end
          group_sum[group] <= value;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (phase[K + 3]) begin
        logic signed [23:0] value;

        value = bias[neuron];
        for (int group = 0; group < GROUPS; group++)
          value = value + group_sum[group];
        sum[neuron] <= value;
      end
    end
  end

endmodule
