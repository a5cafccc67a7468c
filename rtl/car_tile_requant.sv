// Requantization of the three layers and beat assembly. Layer-1 sums become
// features, layer-2 sums are shifted, clamped and conditioned by the map entry
// and wait in a four-entry file for their layer-3 step, and the layer-3 sum is
// added to the center pixel and packed four pixels a beat.
module car_tile_requant
  import car_pkg::*;
#(
  parameter int PHASES = 13
)(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [HEIGHT_BITS-1:0]       height,
  input  logic [3:0]                   shift1,
  input  logic [3:0]                   shift2,
  input  logic [3:0]                   shift3,
  input  logic                         clamp,

  // sums and phase
  input  logic [PHASES-1:0]            layer1_phase,
  input  logic [PHASES-1:0]            layer2_phase,
  input  logic [PHASES-1:0]            layer3_phase,
  input  logic signed [23:0]           sum [9],

  // layer 1
  output logic                         feature_valid,
  output logic [6:0]                   feature [4],

  // layer 2
  output logic                         entry_take,
  input  logic [31:0]                  entry,

  // layer-3 operands
  input  logic                         launch,
  input  logic [1:0]                   output_lane,
  output logic [6:0]                   layer3_operand [4],
  input  logic [PIXEL_BITS-1:0]        center_pixel,

  // output beats
  output logic                         beat_push,
  output logic [BEAT_BITS-1:0]         beat_data,
  output logic                         beat_sof,
  output logic                         beat_eol,
  output logic                         row_done,
  output logic [HEIGHT_BITS-1:0]       lines_done
);

  localparam int K = STEP_CYCLES;
  localparam int SUM_PHASE = K + 4;

  logic signed [7:0]   truncated [4];
  logic signed [12:0]  scaled [4];
  logic signed [3:0]   entry_bias [4];
  logic signed [3:0]   scaled_bias [4];
  logic [3:0]          entry_scale [4];
  logic [1:0]          truncated_lane;
  logic [1:0]          scaled_lane;
  logic [1:0]          layer2_lane;
  logic [6:0]          layer2_output [4][4];
  logic signed [23:0]  correction;
  logic [PIXEL_BITS-1:0] pixel;
  logic [PIXEL_BITS-1:0] video_pixel;
  logic [PIXEL_BITS-1:0] beat_pixels [3];
  logic [1:0]          beat_lane;
  logic [7:0]          beat_index;
  logic [HEIGHT_BITS-1:0] line_index;

  // layer 1
  assign feature_valid = layer1_phase[SUM_PHASE];

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      logic signed [23:0] shifted;

      shifted = sum[channel] >>> shift1;
      if (shifted < 0)
        feature[channel] = '0;
      else if (shifted > 24'sd127)
        feature[channel] = 7'd127;
      else
        feature[channel] = shifted[6:0];
    end
  end

  // layer 2, shift and clamp
  assign entry_take = layer2_phase[SUM_PHASE];

  always_ff @(posedge clk) begin
    if (layer2_phase[SUM_PHASE]) begin
      for (int channel = 0; channel < 4; channel++) begin
        logic signed [23:0] shifted;

        shifted = sum[4 + channel] >>> shift2;
        if (shifted < -24'sd128)
          truncated[channel] <= -8'sd128;
        else if (shifted > 24'sd127)
          truncated[channel] <= 8'sd127;
        else
          truncated[channel] <= shifted[7:0];
        entry_scale[channel] <= entry[8*channel+4 +: 4];
        entry_bias[channel] <= entry[8*channel +: 4];
      end
      truncated_lane <= layer2_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      layer2_lane <= '0;
    else if (layer2_phase[SUM_PHASE])
      layer2_lane <= layer2_lane + 2'd1;
  end

  // layer 2, map scale
  always_ff @(posedge clk) begin
    if (layer2_phase[SUM_PHASE+1]) begin
      for (int channel = 0; channel < 4; channel++) begin
        scaled[channel] <= truncated[channel] * $signed({1'b0, entry_scale[channel]});
        scaled_bias[channel] <= entry_bias[channel];
      end
      scaled_lane <= truncated_lane;
    end
  end

  // layer 2, map bias and clamp
  always_ff @(posedge clk) begin
    if (layer2_phase[SUM_PHASE+2]) begin
      for (int channel = 0; channel < 4; channel++) begin
        logic signed [9:0] biased;

        biased = 10'(scaled[channel] >>> 3) + 10'(scaled_bias[channel]);
        if (biased < 0)
          layer2_output[scaled_lane][channel] <= '0;
        else if (biased > 10'sd127)
          layer2_output[scaled_lane][channel] <= 7'd127;
        else
          layer2_output[scaled_lane][channel] <= biased[6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch)
      layer3_operand <= layer2_output[output_lane];
  end

  // layer 3 and the add back
  always_ff @(posedge clk) begin
    if (layer3_phase[SUM_PHASE])
      correction <= sum[8] >>> shift3;
  end

  always_comb begin
    logic signed [24:0] total;

    total = 25'(correction) + 25'($signed({1'b0, center_pixel}));
    if (total < 0)
      pixel = '0;
    else if (total > 25'sd1023)
      pixel = 10'd1023;
    else
      pixel = total[9:0];
  end

  // video range, from release 1.5
  always_comb begin
    if (clamp && pixel < 10'd64)
      video_pixel = 10'd64;
    else if (clamp && pixel > 10'd940)
      video_pixel = 10'd940;
    else
      video_pixel = pixel;
  end

  // beat assembly and line counts
  always_ff @(posedge clk) begin
    if (layer3_phase[SUM_PHASE+1]) begin
      if (beat_lane == 2'd3) begin
        beat_data <= {video_pixel, beat_pixels[2], beat_pixels[1], beat_pixels[0]};
        beat_sof <= beat_index == '0 && line_index == '0;
        beat_eol <= beat_index == 8'(OUT_BEATS - 1);
      end else begin
        beat_pixels[beat_lane] <= video_pixel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_push <= 1'b0;
      beat_lane <= '0;
      beat_index <= '0;
      line_index <= '0;
      lines_done <= '0;
      row_done <= 1'b0;
    end else begin
      beat_push <= layer3_phase[SUM_PHASE+1] && beat_lane == 2'd3;
      row_done <= 1'b0;
      if (layer3_phase[SUM_PHASE+1]) begin
        beat_lane <= beat_lane + 2'd1;
        if (beat_lane == 2'd3) begin
          if (beat_index == 8'(OUT_BEATS - 1)) begin
            beat_index <= '0;
            if (line_index == height - 12'd1) begin
              line_index <= '0;
              lines_done <= '0;
              row_done <= 1'b1;
            end else begin
              line_index <= line_index + 12'd1;
              lines_done <= lines_done + 12'd1;
              row_done <= line_index[5:0] == 6'd63;
            end
          end else begin
            beat_index <= beat_index + 8'd1;
          end
        end
      end
    end
  end

endmodule
