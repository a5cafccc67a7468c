// Flop FIFO, depth a power of two
module car_top_fifo #(
  parameter int WIDTH = 42,
  parameter int DEPTH = 16,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic [COUNT_BITS-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= push_data;
  end

  assign head = entries[read_pointer];

  logic checks_armed;

  car_check_arm u_check_arm (
    .clk(clk),
    .reset(reset),
    .armed(checks_armed)
  );

  no_overflow: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) push |-> (count != COUNT_BITS'(DEPTH)) || pop);
  no_underflow: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) pop |-> count != '0);

endmodule
