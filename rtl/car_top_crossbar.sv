// Map crossbar, banks and slot state. A tile's read waits in its port
// register until its slot is complete for the tile's stripe, then competes
// round-robin with the other tiles and the generator for its bank. A read
// that wins at once takes seven edges from the tile's request register to
// its response register, with one register stage at each long crossing.
module car_top_crossbar
  import car_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_reset,
  input  logic                              test_mode,

  // tile map ports
  input  logic [3:0]                        tile_req_valid,
  input  logic [3:0][MAP_ADDR_BITS-1:0]     tile_req_addr,
  output logic [3:0]                        tile_rsp_valid,
  output logic [3:0][MAP_WORD_BITS-1:0]     tile_rsp_data,
  input  logic [3:0]                        tile_row_done,

  // generator write port
  input  logic                              generator_valid,
  input  logic [2:0]                        generator_bank,
  input  logic [7:0]                        generator_row,
  input  logic [MAP_WORD_BITS-1:0]          generator_data,
  output logic                              generator_grant,

  // slot state
  input  logic                              acquire,
  input  logic                              acquire_slot,
  input  logic                              complete,
  input  logic                              complete_slot,
  input  logic [1:0]                        complete_stripe,
  output logic [1:0]                        slot_free
);

  localparam int REQUESTERS = 5;
  localparam int GENERATOR = 4;

  // Slot state
  logic [1:0][3:0] done;
  logic [1:0][3:0] complete_bits;
  logic [3:0]      reading_slot;
  logic [3:0]      row_done;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      row_done <= '0;
      reading_slot <= '0;
      done <= '1;
      complete_bits <= '0;
    end else begin
      row_done <= tile_row_done;
      reading_slot <= reading_slot ^ row_done;
      for (int slot = 0; slot < 2; slot++) begin
        for (int tile = 0; tile < 4; tile++) begin
          if (acquire && (acquire_slot == 1'(slot))) begin
            done[slot][tile] <= 1'b0;
            complete_bits[slot][tile] <= 1'b0;
          end else begin
            if (row_done[tile] && (reading_slot[tile] == 1'(slot)))
              done[slot][tile] <= 1'b1;
            if (complete && (complete_slot == 1'(slot)) && (complete_stripe == 2'(tile)))
              complete_bits[slot][tile] <= 1'b1;
          end
        end
      end
    end
  end

  assign slot_free[0] = (done[0] == 4'hF);
  assign slot_free[1] = (done[1] == 4'hF);

  // Tile port registers
  logic [3:0]                     pending;
  logic [3:0][MAP_ADDR_BITS-1:0]  pending_addr;
  logic [3:0]                     eligible;
  logic [3:0][MAP_ADDR_BITS-1:0]  word;
  logic [3:0]                     tile_granted;

  always_ff @(posedge clk) begin
    if (core_reset)
      pending <= '0;
    else
      pending <= tile_req_valid | (pending & ~tile_granted);
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 4; tile++) begin
      if (tile_req_valid[tile])
        pending_addr[tile] <= tile_req_addr[tile];
    end
  end

  for (genvar tile = 0; tile < 4; tile++) begin : g_port
    logic request_slot;

    assign request_slot = (pending_addr[tile] >= MAP_ADDR_BITS'(SLOT_WORDS));
    assign eligible[tile] = pending[tile]
                            && complete_bits[request_slot][tile]
                            && !done[request_slot][tile];
    assign word[tile] = pending_addr[tile] + MAP_ADDR_BITS'(STRIPE_WORDS * tile);
  end

  // Arbitration and bank request registers
  logic [MAP_BANKS-1:0][REQUESTERS-1:0] bank_request;
  logic [MAP_BANKS-1:0][REQUESTERS-1:0] bank_grant;
  logic [MAP_BANKS-1:0]                 bank_enable;
  logic [MAP_BANKS-1:0]                 bank_write;
  logic [MAP_BANKS-1:0][7:0]            bank_row;
  logic [MAP_BANKS-1:0]                 bank_read;
  logic [MAP_BANKS-1:0][1:0]            bank_tile;
  logic [MAP_WORD_BITS-1:0]             write_data;

  for (genvar bank = 0; bank < MAP_BANKS; bank++) begin : g_arbiter
    for (genvar tile = 0; tile < 4; tile++) begin : g_request
      assign bank_request[bank][tile] = eligible[tile] && (word[tile][2:0] == 3'(bank));
    end
    assign bank_request[bank][GENERATOR] = generator_valid && (generator_bank == 3'(bank));

    car_top_arbiter #(
      .REQUESTERS(REQUESTERS)
    ) u_arbiter (
      .clk(clk),
      .reset(core_reset),
      .enable(1'b1),
      .request(bank_request[bank]),
      .grant(bank_grant[bank])
    );
  end

  always_comb begin
    tile_granted = '0;
    generator_grant = 1'b0;
    for (int bank = 0; bank < MAP_BANKS; bank++) begin
      tile_granted = tile_granted | bank_grant[bank][3:0];
      generator_grant = generator_grant | bank_grant[bank][GENERATOR];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_read <= '0;
    end else begin
      for (int bank = 0; bank < MAP_BANKS; bank++) begin
        bank_enable[bank] <= (bank_grant[bank] != '0);
        bank_write[bank] <= bank_grant[bank][GENERATOR];
        bank_read[bank] <= (bank_grant[bank][3:0] != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < MAP_BANKS; bank++) begin
      if (bank_grant[bank] != '0) begin
        bank_row[bank] <= generator_row;
        bank_tile[bank] <= '0;
        for (int tile = 0; tile < 4; tile++) begin
          if (bank_grant[bank][tile]) begin
            bank_row[bank] <= word[tile][MAP_ADDR_BITS-1:3];
            bank_tile[bank] <= 2'(tile);
          end
        end
      end
    end
  end

  // The generator writes one bank at a time, so the banks share one write
  // data register.
  always_ff @(posedge clk) begin
    if (generator_grant)
      write_data <= generator_data;
  end

  // Banks
  logic [MAP_BANKS-1:0][MAP_WORD_BITS-1:0] bank_rdata;
  logic [MAP_BANKS-1:0]                    macro_read;
  logic [MAP_BANKS-1:0][1:0]               macro_tile;

  for (genvar bank = 0; bank < MAP_BANKS; bank++) begin : g_bank
    car_sram_256x128 u_sram (
      .clk(clk),
      .enable(bank_enable[bank]),
      .test_mode(test_mode),
      .write(bank_write[bank]),
      .addr(bank_row[bank]),
      .wdata(write_data),
      .rdata(bank_rdata[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      macro_read <= '0;
    else
      macro_read <= bank_read;
  end

  always_ff @(posedge clk) begin
    macro_tile <= bank_tile;
  end

  // Bank output registers
  logic [MAP_BANKS-1:0]                    out_valid;
  logic [MAP_BANKS-1:0][1:0]               out_tile;
  logic [MAP_BANKS-1:0][MAP_WORD_BITS-1:0] out_data;

  always_ff @(posedge clk) begin
    if (core_reset)
      out_valid <= '0;
    else
      out_valid <= macro_read;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < MAP_BANKS; bank++) begin
      if (macro_read[bank]) begin
        out_data[bank] <= bank_rdata[bank];
        out_tile[bank] <= macro_tile[bank];
      end
    end
  end

  // Return multiplexer registers
  logic [3:0]                     return_valid;
  logic [3:0][MAP_WORD_BITS-1:0]  return_data;
  logic [3:0]                     return_next_valid;
  logic [3:0][MAP_WORD_BITS-1:0]  return_next_data;

  always_comb begin
    return_next_valid = '0;
    return_next_data = '0;
    for (int tile = 0; tile < 4; tile++) begin
      for (int bank = 0; bank < MAP_BANKS; bank++) begin
        if (out_valid[bank] && (out_tile[bank] == 2'(tile))) begin
          return_next_valid[tile] = 1'b1;
          return_next_data[tile] = return_next_data[tile] | out_data[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      return_valid <= '0;
    else
      return_valid <= return_next_valid;
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 4; tile++) begin
      if (return_next_valid[tile])
        return_data[tile] <= return_next_data[tile];
    end
  end

  // Response port registers
  always_ff @(posedge clk) begin
    if (core_reset)
      tile_rsp_valid <= '0;
    else
      tile_rsp_valid <= return_valid;
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 4; tile++) begin
      if (return_valid[tile])
        tile_rsp_data[tile] <= return_data[tile];
    end
  end

  // A tile has one read outstanding, so one bank at most returns to it
  for (genvar tile = 0; tile < 4; tile++) begin : g_check
    logic [MAP_BANKS-1:0] returning;

    for (genvar bank = 0; bank < MAP_BANKS; bank++) begin : g_bank_match
      assign returning[bank] = out_valid[bank] && (out_tile[bank] == 2'(tile));
    end

    logic checks_armed;

    car_check_arm u_check_arm (
      .clk(clk),
      .reset(core_reset),
      .armed(checks_armed)
    );

    one_return: assert property (@(posedge clk) disable iff (!checks_armed || core_reset !== 1'b0)
      (returning != '0) |-> (returning & (returning - 1'b1)) == '0);
    one_outstanding: assert property (@(posedge clk) disable iff (!checks_armed || core_reset !== 1'b0)
      tile_req_valid[tile] |-> !pending[tile]);
  end

endmodule
