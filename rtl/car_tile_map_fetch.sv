// Map word fetch for layer 2. The fetch walks the 30 words of every output
// row in order into a two-word buffer, one request at a time. The launch of
// the first pixel of a word claims it, and the conditioning stage frees it
// after the word's last pixel, which lets the next request go out.
module car_tile_map_fetch
  import car_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [HEIGHT_BITS-1:0]   height,

  // map port
  output logic                     map_req_valid,
  output logic [MAP_ADDR_BITS-1:0] map_req_addr,
  input  logic                     map_rsp_valid,
  input  logic [MAP_WORD_BITS-1:0] map_rsp_data,

  // layer 2
  input  logic                     claim,
  output logic                     word_available,
  input  logic                     entry_take,
  output logic [31:0]              entry
);

  logic                     response_valid;
  logic [MAP_WORD_BITS-1:0] response_data;
  logic [MAP_WORD_BITS-1:0] word [2];
  logic                     write_pointer;
  logic                     read_pointer;
  logic [1:0]               words_held;
  logic [1:0]               words_ready;
  logic                     outstanding;
  logic [HEIGHT_BITS-1:0]   fetch_row;
  logic [4:0]               fetch_column;
  logic                     slot;
  logic [9:0]               pixel;
  logic                     request;
  logic [MAP_ADDR_BITS-1:0] address;

  // port registers
  always_ff @(posedge clk) begin
    response_valid <= map_rsp_valid;
    response_data <= map_rsp_data;
  end

  // request address 960 S + 120 b + u
  assign address = (slot ? 11'd960 : 11'd0)
                   + {1'b0, fetch_row[5:3], 7'd0}
                   - {5'd0, fetch_row[5:3], 3'd0}
                   + {6'd0, fetch_column};

  assign request = rst_n && !outstanding && words_held != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_req_valid <= 1'b0;
      outstanding <= 1'b0;
      fetch_row <= '0;
      fetch_column <= '0;
      slot <= 1'b0;
    end else begin
      map_req_valid <= request;
      if (request)
        outstanding <= 1'b1;
      else if (response_valid)
        outstanding <= 1'b0;
      if (request) begin
        if (fetch_column == 5'(STRIPE_WORDS - 1)) begin
          fetch_column <= '0;
          if (fetch_row == height - 12'd1) begin
            fetch_row <= '0;
            slot <= !slot;
          end else begin
            fetch_row <= fetch_row + 12'd1;
            if (fetch_row[5:0] == 6'd63)
              slot <= !slot;
          end
        end else begin
          fetch_column <= fetch_column + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      map_req_addr <= '0;
    else if (request)
      map_req_addr <= address;
  end

  // word buffer
  always_ff @(posedge clk) begin
    if (response_valid)
      word[write_pointer] <= response_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      words_held <= '0;
      words_ready <= '0;
      pixel <= '0;
    end else begin
      if (response_valid)
        write_pointer <= !write_pointer;
      words_held <= words_held + 2'(request) - 2'(entry_take && pixel[4:0] == 5'd31);
      words_ready <= words_ready + 2'(response_valid) - 2'(claim);
      if (entry_take) begin
        if (pixel[4:0] == 5'd31)
          read_pointer <= !read_pointer;
        if (pixel == 10'(STRIPE_WIDTH - 1))
          pixel <= '0;
        else
          pixel <= pixel + 10'd1;
      end
    end
  end

  assign word_available = words_ready != 2'd0;

  logic checks_armed;

  car_check_arm u_check_arm (
    .clk(clk),
    .reset(!rst_n),
    .armed(checks_armed)
  );

  response_without_request: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) response_valid |-> outstanding);
  claim_without_word: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) claim |-> word_available);
  assign entry = word[read_pointer][32*pixel[4:3] +: 32];

endmodule
