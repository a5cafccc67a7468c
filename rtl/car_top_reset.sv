// Reset synchronizers and the copies that cross between the two clock domains
module car_top_reset (
  input  logic       clk,
  input  logic       axi_clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  output logic       core_reset,
  output logic       axi_reset,
  output logic       core_reset_axi,
  output logic       axi_reset_core,
  output logic [3:0] tile_rst_n
);

  logic core_rst_n_sync;
  logic axi_rst_n_sync;
  logic axi_reset_core_first;
  logic axi_reset_core_second;

  car_sync u_core_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_rst_n_sync)
  );

  car_sync u_axi_sync (
    .clk(axi_clk),
    .d(axi_rst_n),
    .q(axi_rst_n_sync)
  );

  assign core_reset = !core_rst_n_sync;
  assign axi_reset = !axi_rst_n_sync;

  // Core reset as seen by the AXI slave
  always_ff @(posedge axi_clk) begin
    core_reset_axi <= core_reset;
  end

  // The AXI request toggle returns to 0 on the first reset edge of axi_clk,
  // and the core can see that change one clk edge after its copy of the
  // reset has fallen. We hold the core's view for one more clk cycle so the
  // return is tracked, not taken for a new access.
  always_ff @(posedge clk) begin
    axi_reset_core_first <= axi_reset;
    axi_reset_core_second <= axi_reset_core_first;
  end

  assign axi_reset_core = axi_reset_core_first || axi_reset_core_second;

  // One reset register a tile
  always_ff @(posedge clk) begin
    tile_rst_n <= {4{core_rst_n_sync}};
  end

endmodule
