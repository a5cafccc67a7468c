// Pass and step sequencer. A picture of HEIGHT lines takes passes 0 to
// HEIGHT+1 of PASS_STEPS steps each, and in step j luma column j, feature
// column j-2-FEATURE_LAG and output column j-4-FEATURE_LAG-OUTPUT_LAG move
// through the three layers. We launch a step once the last one has had its
// STEP_CYCLES cycles and its input beat, map word and output room are there.
module car_tile_sequencer
  import car_pkg::*;
#(
  parameter int FEATURE_LAG = 2,
  parameter int OUTPUT_LAG = 3,
  parameter int PHASES = 13
)(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [HEIGHT_BITS-1:0] height,

  // launch conditions
  input  logic                   input_available,
  input  logic                   map_word_available,
  input  logic                   output_credit_available,

  // launch and pipeline phase
  output logic                   launch,
  output logic [PHASES-1:0]      phase,
  output logic [PHASES-1:0]      layer1_phase,
  output logic [PHASES-1:0]      layer2_phase,
  output logic [PHASES-1:0]      layer3_phase,

  // luma side of the next step
  output logic                   luma_column_valid,
  output logic [2:0]             luma_lane,
  output logic [7:0]             luma_word,
  output logic                   luma_read_next,
  output logic                   luma_write,
  output logic                   luma_top_clamp,
  output logic                   luma_top_select,
  output logic                   input_needed,
  output logic [1:0]             input_lane,
  output logic                   input_pop,
  output logic                   first_word_read,

  // feature side of the next step
  output logic                   feature_column_valid,
  output logic [1:0]             feature_lane,
  output logic [7:0]             feature_word_next,
  output logic                   feature_read_next,
  output logic                   feature_above_clamp,
  output logic                   feature_below_clamp,
  output logic                   feature_above_select,
  output logic                   layer1_step,

  // layer 2 and 3 of the next step
  output logic                   map_claim,
  output logic                   output_reserve,
  output logic [1:0]             output_lane
);

  localparam int K = STEP_CYCLES;
  localparam int LUMA_COLUMNS = 964;
  localparam int FEATURE_COLUMNS = 962;
  localparam int PASS_STEPS = LUMA_COLUMNS + FEATURE_LAG + OUTPUT_LAG;
  localparam int FEATURE_START = 2 + FEATURE_LAG;
  localparam int LAYER2_START = 4 + FEATURE_LAG;
  localparam int LAYER3_START = 4 + FEATURE_LAG + OUTPUT_LAG;

  logic [9:0]             step_index;
  logic [2:0]             step_lane;
  logic [7:0]             step_word;
  logic [HEIGHT_BITS-1:0] pass_index;
  logic                   top_select;
  logic                   above_select;
  logic [2:0]             since_launch;
  logic                   last_step;
  logic                   layer2_step;
  logic                   layer3_step;

  logic [9:0]             feature_column;
  logic [9:0]             layer2_column;
  logic [9:0]             layer3_column;

  assign feature_column = step_index - 10'(FEATURE_START);
  assign layer2_column = step_index - 10'(LAYER2_START);
  assign layer3_column = step_index - 10'(LAYER3_START);

  // launch decision
  assign launch = rst_n
                  && since_launch == 3'(K - 1)
                  && (!input_needed || input_available)
                  && (!map_claim || map_word_available)
                  && (!output_reserve || output_credit_available);

  always_ff @(posedge clk) begin
    if (!rst_n)
      since_launch <= '0;
    else if (launch)
      since_launch <= '0;
    else if (since_launch != 3'(K - 1))
      since_launch <= since_launch + 3'd1;
  end

  // step and pass counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_index <= '0;
      step_lane <= '0;
      step_word <= '0;
      pass_index <= '0;
      top_select <= 1'b0;
      above_select <= 1'b0;
    end else if (launch) begin
      if (last_step) begin
        step_index <= '0;
        step_lane <= '0;
        step_word <= '0;
        top_select <= !top_select;
        above_select <= !above_select;
        if (pass_index == height + 12'd1)
          pass_index <= '0;
        else
          pass_index <= pass_index + 12'd1;
      end else begin
        step_index <= step_index + 10'd1;
        if (step_lane == 3'd5) begin
          step_lane <= '0;
          step_word <= step_word + 8'd1;
        end else begin
          step_lane <= step_lane + 3'd1;
        end
      end
    end
  end

  // Decode the next step one cycle after the counters move. A launch is at
  // least K cycles after the last one, so these are always settled by then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_step <= 1'b0;
      luma_column_valid <= 1'b0;
      luma_lane <= '0;
      luma_word <= '0;
      luma_read_next <= 1'b0;
      luma_write <= 1'b0;
      luma_top_clamp <= 1'b0;
      luma_top_select <= 1'b0;
      input_needed <= 1'b0;
      input_lane <= '0;
      input_pop <= 1'b0;
      feature_column_valid <= 1'b0;
      feature_lane <= '0;
      feature_word_next <= '0;
      feature_read_next <= 1'b0;
      feature_above_clamp <= 1'b0;
      feature_below_clamp <= 1'b0;
      feature_above_select <= 1'b0;
      layer1_step <= 1'b0;
      layer2_step <= 1'b0;
      layer3_step <= 1'b0;
      map_claim <= 1'b0;
      output_reserve <= 1'b0;
      output_lane <= '0;
    end else begin
      last_step <= step_index == 10'(PASS_STEPS - 1);
      luma_column_valid <= step_index < 10'(LUMA_COLUMNS);
      luma_lane <= step_lane;
      luma_word <= step_word;
      luma_read_next <= pass_index != '0 && step_lane == 3'd5 && step_index < 10'(LUMA_COLUMNS - 1);
      luma_write <= pass_index < height
                    && step_index < 10'(LUMA_COLUMNS)
                    && (step_lane == 3'd5 || step_index == 10'(LUMA_COLUMNS - 1));
      luma_top_clamp <= pass_index == 12'd1;
      luma_top_select <= top_select;
      input_needed <= pass_index < height && step_index < 10'(LUMA_COLUMNS);
      input_lane <= step_index[1:0] + 2'd2;
      input_pop <= step_index[1:0] == 2'd1 || step_index == 10'(LUMA_COLUMNS - 1);
      feature_column_valid <= step_index >= 10'(FEATURE_START) && feature_column < 10'(FEATURE_COLUMNS);
      feature_lane <= feature_column[1:0];
      feature_word_next <= 8'(feature_column[9:2] + 8'd1);
      feature_read_next <= pass_index >= 12'd2
                           && step_index >= 10'(FEATURE_START)
                           && feature_column < 10'(FEATURE_COLUMNS - 2)
                           && feature_column[1:0] == 2'd3;
      feature_above_clamp <= pass_index == 12'd2;
      feature_below_clamp <= pass_index == height + 12'd1;
      feature_above_select <= above_select;
      layer1_step <= pass_index != '0
                     && pass_index <= height
                     && step_index >= 10'd2
                     && step_index < 10'(LUMA_COLUMNS);
      layer2_step <= pass_index >= 12'd2
                     && step_index >= 10'(LAYER2_START)
                     && layer2_column < 10'(STRIPE_WIDTH);
      layer3_step <= pass_index >= 12'd2
                     && step_index >= 10'(LAYER3_START)
                     && layer3_column < 10'(STRIPE_WIDTH);
      map_claim <= pass_index >= 12'd2
                   && step_index >= 10'(LAYER2_START)
                   && layer2_column < 10'(STRIPE_WIDTH)
                   && layer2_column[4:0] == 5'd0;
      output_reserve <= pass_index >= 12'd2
                        && step_index >= 10'(LAYER3_START)
                        && layer3_column < 10'(STRIPE_WIDTH)
                        && layer3_column[1:0] == 2'd3;
      output_lane <= layer3_column[1:0];
    end
  end

  // Read word 0 of every line memory for the coming pass in the first cycle
  // of the last step, and once after reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      first_word_read <= 1'b1;
    else
      first_word_read <= launch && last_step;
  end

  // pipeline phase of every step in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      layer1_phase <= '0;
      layer2_phase <= '0;
      layer3_phase <= '0;
    end else begin
      phase <= {phase[PHASES-2:0], launch};
      layer1_phase <= {layer1_phase[PHASES-2:0], launch && layer1_step};
      layer2_phase <= {layer2_phase[PHASES-2:0], launch && layer2_step};
      layer3_phase <= {layer3_phase[PHASES-2:0], launch && layer3_step};
    end
  end

endmodule
