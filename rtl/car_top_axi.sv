// AXI4-Lite slave on axi_clk. It holds one write and one read and passes
// one access at a time to the core by flipping request_toggle with the
// address, data and kind held beside it. The core needs no handshake back:
// we sample its read data and done flag a fixed number of cycles after the
// flip, and answer SLVERR whenever the core was reset on the way. An access
// that is held while the core is in reset is marked, and answered with SLVERR
// when its turn comes, even if the reset has ended by then.
module car_top_axi (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        core_reset_axi,

  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic [31:0] core_rdata,
  input  logic        core_done
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Cycles from the flip to the response. The core takes a write two clk
  // edges after the flip and loads read data seven edges after it.
  localparam logic [2:0] WRITE_WAIT = 3'd2;
  localparam logic [2:0] READ_WAIT = 3'd4;

  logic        write_address_held;
  logic [9:0]  write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic        write_strobes_full;
  logic        read_address_held;
  logic [9:0]  read_address;
  logic        write_reset_seen;
  logic        read_reset_seen;

  logic        busy;
  logic        busy_read;
  logic [2:0]  wait_count;

  logic accept_write_address;
  logic accept_write_data;
  logic accept_read_address;
  logic write_turn;
  logic read_turn;
  logic take_write;
  logic take_read;
  logic start_write;
  logic start_read;
  logic reject_write;
  logic reject_read;
  logic abort_busy;
  logic finish_busy;

  logic write_address_held_next;
  logic write_data_held_next;
  logic read_address_held_next;
  logic write_reset_seen_next;
  logic read_reset_seen_next;

  assign accept_write_address = axi_awvalid && axi_awready;
  assign accept_write_data = axi_wvalid && axi_wready;
  assign accept_read_address = axi_arvalid && axi_arready;

  // Write before read
  assign write_turn = write_address_held && write_data_held && !busy && !axi_bvalid;
  assign read_turn = read_address_held && !(write_address_held && write_data_held) && !busy && !axi_rvalid;

  assign take_write = write_turn;
  assign take_read = read_turn;
  assign start_write = write_turn && !core_reset_axi && !write_reset_seen && write_strobes_full;
  assign reject_write = write_turn && (core_reset_axi || write_reset_seen || !write_strobes_full);
  assign start_read = read_turn && !core_reset_axi && !read_reset_seen;
  assign reject_read = read_turn && (core_reset_axi || read_reset_seen);

  assign abort_busy = busy && core_reset_axi;
  assign finish_busy = busy && !core_reset_axi && (wait_count == 3'd0);

  assign write_address_held_next = accept_write_address || (write_address_held && !take_write);
  assign write_data_held_next = accept_write_data || (write_data_held && !take_write);
  assign read_address_held_next = accept_read_address || (read_address_held && !take_read);

  // A write counts as held once both halves are, so a half taken before the
  // reset and its other half after it make a normal write.
  assign write_reset_seen_next = write_address_held_next && write_data_held_next
                                 && (core_reset_axi || (write_reset_seen && !take_write));
  assign read_reset_seen_next = read_address_held_next
                                && (core_reset_axi || (read_reset_seen && !take_read));

  // Held accesses
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      write_reset_seen <= 1'b0;
      read_reset_seen <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
      write_reset_seen <= write_reset_seen_next;
      read_reset_seen <= read_reset_seen_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (accept_write_address)
      write_address <= axi_awaddr[11:2];
    if (accept_write_data) begin
      write_data <= axi_wdata;
      write_strobes_full <= (axi_wstrb == 4'hF);
    end
    if (accept_read_address)
      read_address <= axi_araddr[11:2];
  end

  // Readies stay low while either domain is in reset
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= !core_reset_axi && !write_address_held_next;
      axi_wready <= !core_reset_axi && !write_data_held_next;
      axi_arready <= !core_reset_axi && !read_address_held_next;
    end
  end

  // Request to the core
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
    end else if (start_write || start_read) begin
      request_toggle <= !request_toggle;
      request_write <= start_write;
      request_address <= start_write ? write_address : read_address;
      request_wdata <= write_data;
    end
  end

  // Access in flight
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      busy <= 1'b0;
      busy_read <= 1'b0;
      wait_count <= '0;
    end else if (start_write || start_read) begin
      busy <= 1'b1;
      busy_read <= start_read;
      wait_count <= (start_read ? READ_WAIT : WRITE_WAIT) - 3'd1;
    end else if (abort_busy || finish_busy) begin
      busy <= 1'b0;
    end else if (busy) begin
      wait_count <= wait_count - 3'd1;
    end
  end

  // Write response
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (reject_write) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= RESP_SLVERR;
    end else if ((abort_busy || finish_busy) && !busy_read) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= (finish_busy && core_done) ? RESP_OKAY : RESP_SLVERR;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // Read response
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
    end else if (reject_read) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= RESP_SLVERR;
      axi_rdata <= '0;
    end else if ((abort_busy || finish_busy) && busy_read) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= (finish_busy && core_done) ? RESP_OKAY : RESP_SLVERR;
      axi_rdata <= (finish_busy && core_done) ? core_rdata : '0;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
