// Parameter-map generator. Each side record is decoded as it is taken,
// checked against the expected position and either dropped or placed into a
// buffer of one quadrant (4x4 entries). A walker steps through the quadrants
// in coding order and writes each one as four bank words when the expected
// position passes it, so quadrants that no record reached still get the
// neutral entry. CTU rows go to slots 0 and 1 in turn, and a row is written
// only into a free slot.
module car_top_generator
  import car_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic [HEIGHT_BITS-1:0]       height_minus_one,
  input  logic [31:0]                  neutral,
  input  logic [31:0][31:0]            lut,

  input  logic                         side_valid,
  output logic                         side_ready,
  input  logic [63:0]                  side_data,

  output logic                         record_dropped,

  output logic                         generator_valid,
  output logic [2:0]                   generator_bank,
  output logic [7:0]                   generator_row,
  output logic [MAP_WORD_BITS-1:0]     generator_data,
  input  logic                         generator_grant,

  input  logic [1:0]                   slot_free,
  output logic                         acquire,
  output logic                         acquire_slot,
  output logic                         complete,
  output logic                         complete_slot,
  output logic [1:0]                   complete_stripe
);

  localparam logic [7:0] LAST_QUAD = 8'd239;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    WALK,
    FILL,
    CLOSE,
    WRITE
  } state_t;

  state_t state;

  // Position and size of the record being placed
  logic [19:0] record;
  logic [8:0]  bx;
  logic [8:0]  by;
  logic [1:0]  size;
  logic [2:0]  block_mask;
  logic [4:0]  block_area;
  logic        accept;

  assign bx = record[8:0];
  assign by = record[17:9];
  assign size = record[19:18];
  assign block_mask = 3'((4'd1 << size) - 4'd1);
  assign block_area = (size == 2'd0) ? 5'd1 : (size == 2'd1) ? 5'd4 : 5'd16;

  assign accept = side_valid && side_ready;

  always_ff @(posedge clk) begin
    if (accept)
      record <= side_data[19:0];
  end

  // CTRL.ENABLE is applied at the pins by the side input. A record already
  // taken there is placed even when ENABLE falls behind it.
  always_ff @(posedge clk) begin
    if (core_reset)
      side_ready <= 1'b0;
    else
      side_ready <= (state == IDLE) && !accept;
  end

  // Decode, from the incoming record
  logic [8:0]  new_bx;
  logic [8:0]  new_by;
  logic [1:0]  new_size;
  logic [1:0]  qp_class;
  logic [1:0]  mode;
  logic [11:0] mvx;
  logic [11:0] mvy;

  assign new_bx = side_data[8:0];
  assign new_by = side_data[17:9];
  assign new_size = side_data[19:18];
  assign qp_class = side_data[25:24];
  assign mode = side_data[27:26];
  assign mvx = side_data[39:28];
  assign mvy = side_data[51:40];

  logic [8:0]  rows_minus_one;
  logic [5:0]  last_ctu_row;
  logic [3:0]  new_blocks;
  logic [2:0]  new_mask;
  logic [11:0] ctu_index;
  logic [5:0]  z;
  logic        outside;
  logic        misaligned;
  logic        at_row_end;
  logic [1:0]  motion_class;

  assign rows_minus_one = height_minus_one[HEIGHT_BITS-1:3];
  assign last_ctu_row = height_minus_one[HEIGHT_BITS-1:6];
  assign new_blocks = 4'd1 << new_size;
  assign new_mask = 3'(new_blocks - 4'd1);

  assign ctu_index = {new_by[8:3], 6'd0} - {4'd0, new_by[8:3], 2'd0} + {6'd0, new_bx[8:3]};
  assign z = {new_by[2], new_bx[2], new_by[1], new_bx[1], new_by[0], new_bx[0]};

  assign outside = (new_bx >= 9'd480) || (new_by > rows_minus_one);
  assign misaligned = ((new_bx[2:0] & new_mask) != '0) || ((new_by[2:0] & new_mask) != '0);

  // The row's last block is column 479 and row 8r+7, or R-1 in the last row
  assign at_row_end = (({1'b0, new_bx} + {6'd0, new_blocks}) == 10'd480)
                      && ((({1'b0, new_by[2:0]} + new_blocks) == 4'd8)
                          || (({1'b0, new_by} + {7'd0, new_mask}) >= {1'b0, rows_minus_one}));

  function automatic logic below_64(input logic [11:0] value);
    below_64 = (value[11:6] == 6'h00) || ((value[11:6] == 6'h3F) && (value[5:0] != 6'h00));
  endfunction

  always_comb begin
    if (mode == 2'd0)
      motion_class = 2'd0;
    else if ((mvx == '0) && (mvy == '0))
      motion_class = 2'd1;
    else if (below_64(mvx) && below_64(mvy))
      motion_class = 2'd2;
    else
      motion_class = 2'd3;
  end

  logic        decoded_bad;
  logic [17:0] decoded_index;
  logic        decoded_origin;
  logic        decoded_row_end;
  logic [3:0]  decoded_lut;

  always_ff @(posedge clk) begin
    if (accept) begin
      decoded_bad <= outside || misaligned;
      decoded_index <= {ctu_index, z};
      decoded_origin <= (new_bx == '0) && (new_by == '0);
      decoded_row_end <= at_row_end;
      decoded_lut <= {qp_class, motion_class};
    end
  end

  // Walker position, expected position E = {global_quad, entry_offset}
  logic [5:0]  ctu_row;
  logic [7:0]  quad;
  logic [13:0] global_quad;
  logic [3:0]  entry_offset;
  logic        slot;
  logic        row_acquired;
  logic        flushing;
  logic        record_pending;
  logic        row_end_pending;
  logic [1:0]  pass;

  logic [17:0] expected;
  logic        drop;
  logic [13:0] target_quad;
  logic        last_pass;
  logic        quad_end;

  assign expected = {global_quad, entry_offset};
  assign drop = decoded_bad || ((decoded_index < expected) && !decoded_origin);
  assign target_quad = {decoded_index[17:6], (size == 2'd3) ? pass : decoded_index[5:4]};
  assign last_pass = (size != 2'd3) || (pass == 2'd3);
  assign quad_end = (size == 2'd3) || (({1'b0, decoded_index[3:0]} + block_area) == 5'd16);

  // Lookup values of the record
  logic [31:0] lut_border;
  logic [31:0] lut_inner;

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      lut_border <= lut[{decoded_lut[3:2], 1'b1, decoded_lut[1:0]}];
      lut_inner <= lut[{decoded_lut[3:2], 1'b0, decoded_lut[1:0]}];
    end
  end

  // Fill rectangle of the current pass in quadrant coordinates
  logic [1:0] x_low;
  logic [1:0] x_high;
  logic [1:0] y_low;
  logic [1:0] y_high;
  logic       edge_west;
  logic       edge_east;
  logic       edge_north;
  logic       edge_south;

  always_comb begin
    if (size == 2'd3) begin
      x_low = 2'd0;
      x_high = 2'd3;
      y_low = 2'd0;
      y_high = 2'd3;
      edge_west = !pass[0];
      edge_east = pass[0];
      edge_north = !pass[1];
      edge_south = pass[1];
    end else begin
      x_low = bx[1:0];
      x_high = bx[1:0] | block_mask[1:0];
      y_low = by[1:0];
      y_high = by[1:0] | block_mask[1:0];
      edge_west = 1'b1;
      edge_east = 1'b1;
      edge_north = 1'b1;
      edge_south = 1'b1;
    end
  end

  // Quadrant buffer, entry 4y+x
  logic [15:0][31:0] entry;
  logic [15:0]       covered;

  always_ff @(posedge clk) begin
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        if ((state == FILL)
            && (2'(x) >= x_low) && (2'(x) <= x_high)
            && (2'(y) >= y_low) && (2'(y) <= y_high)) begin
          if ((edge_west && (2'(x) == x_low)) || (edge_east && (2'(x) == x_high))
              || (edge_north && (2'(y) == y_low)) || (edge_south && (2'(y) == y_high)))
            entry[4*y+x] <= lut_border;
          else
            entry[4*y+x] <= lut_inner;
        end
      end
    end
  end

  // Map words of the quadrant, uncovered entries neutral
  logic [3:0][MAP_WORD_BITS-1:0] quad_word;

  always_comb begin
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        quad_word[y][32*x +: 32] = covered[4*y+x] ? entry[4*y+x] : neutral;
      end
    end
  end

  logic [6:0] word_column;
  logic [7:0] row_base;
  logic [1:0] word_count;
  logic       last_word;
  logic       stripe_end;

  assign word_column = {quad[7:2], quad[0]};
  assign row_base = (slot ? 8'd120 : 8'd0) + (quad[1] ? 8'd60 : 8'd0) + {4'd0, word_column[6:3]};
  assign last_word = (word_count == 2'd3);
  assign stripe_end = (quad == 8'd59) || (quad == 8'd119) || (quad == 8'd179) || (quad == LAST_QUAD);

  assign acquire = (state == CLOSE) && !row_acquired && slot_free[slot];
  assign acquire_slot = slot;

  // Sequencer
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      ctu_row <= '0;
      quad <= '0;
      global_quad <= '0;
      entry_offset <= '0;
      slot <= 1'b0;
      row_acquired <= 1'b0;
      flushing <= 1'b0;
      record_pending <= 1'b0;
      row_end_pending <= 1'b0;
      pass <= '0;
      covered <= '0;
      generator_valid <= 1'b0;
      word_count <= '0;
      record_dropped <= 1'b0;
      complete <= 1'b0;
    end else begin
      record_dropped <= 1'b0;
      complete <= 1'b0;

      case (state)
        IDLE: begin
          if (accept)
            state <= CHECK;
        end

        CHECK: begin
          if (drop) begin
            record_dropped <= 1'b1;
            state <= IDLE;
          end else begin
            flushing <= decoded_origin && (expected != '0);
            record_pending <= 1'b1;
            row_end_pending <= decoded_row_end;
            pass <= '0;
            state <= WALK;
          end
        end

        WALK: begin
          if (flushing)
            state <= CLOSE;
          else if (record_pending)
            state <= (global_quad == target_quad) ? FILL : CLOSE;
          else if (row_end_pending && (quad != '0))
            state <= CLOSE;
          else begin
            row_end_pending <= 1'b0;
            state <= IDLE;
          end
        end

        FILL: begin
          for (int y = 0; y < 4; y++) begin
            for (int x = 0; x < 4; x++) begin
              if ((2'(x) >= x_low) && (2'(x) <= x_high) && (2'(y) >= y_low) && (2'(y) <= y_high))
                covered[4*y+x] <= 1'b1;
            end
          end
          entry_offset <= (size == 2'd3) ? 4'd0 : decoded_index[3:0] + block_area[3:0];
          pass <= pass + 1'b1;
          if (last_pass)
            record_pending <= 1'b0;
          state <= quad_end ? CLOSE : WALK;
        end

        CLOSE: begin
          if (row_acquired) begin
            generator_valid <= 1'b1;
            generator_bank <= word_column[2:0];
            generator_row <= row_base;
            generator_data <= quad_word[0];
            word_count <= '0;
            state <= WRITE;
          end else if (slot_free[slot]) begin
            row_acquired <= 1'b1;
          end
        end

        WRITE: begin
          if (generator_grant) begin
            if (last_word) begin
              generator_valid <= 1'b0;
              covered <= '0;
              entry_offset <= '0;
              if (stripe_end) begin
                complete <= 1'b1;
                complete_slot <= slot;
                complete_stripe <= quad[7:6];
              end
              if (quad == LAST_QUAD) begin
                quad <= '0;
                slot <= !slot;
                row_acquired <= 1'b0;
                if (ctu_row == last_ctu_row) begin
                  ctu_row <= '0;
                  global_quad <= '0;
                  flushing <= 1'b0;
                end else begin
                  ctu_row <= ctu_row + 1'b1;
                  global_quad <= global_quad + 1'b1;
                end
              end else begin
                quad <= quad + 1'b1;
                global_quad <= global_quad + 1'b1;
              end
              state <= WALK;
            end else begin
              word_count <= word_count + 1'b1;
              generator_row <= generator_row + 8'd15;
              generator_data <= quad_word[word_count + 1'b1];
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
