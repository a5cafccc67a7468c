module car_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        test_mode,
  input  logic        write,
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gated_clk;

  // The macro draws its clock-pin energy on every edge, enabled or not, so
  // its clock runs only in cycles with an access.
  car_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk(gated_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
