// Round-robin arbiter, the requester after the last winner has priority
module car_top_arbiter #(
  parameter int REQUESTERS = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  enable,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] priority_mask;
  logic [REQUESTERS-1:0] masked_request;
  logic [REQUESTERS-1:0] first_masked;
  logic [REQUESTERS-1:0] first_any;

  assign masked_request = request & priority_mask;
  assign first_masked = masked_request & (~masked_request + 1'b1);
  assign first_any = request & (~request + 1'b1);
  assign grant = enable ? ((masked_request != '0) ? first_masked : first_any) : '0;

  // Requesters above the winner go first next time
  always_ff @(posedge clk) begin
    if (reset)
      priority_mask <= '1;
    else if (grant != '0)
      priority_mask <= ~((grant << 1) - 1'b1);
  end

endmodule
