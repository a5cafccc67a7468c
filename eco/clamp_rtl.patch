--- a/rtl/car_tile.sv
+++ b/rtl/car_tile.sv
@@ -100,6 +100,7 @@
   logic [3:0]                    shift1;
   logic [3:0]                    shift2;
   logic [3:0]                    shift3;
+  logic                          clamp;
   logic [HEIGHT_BITS-1:0]        height;
   logic                          feature_valid;
   logic [6:0]                    feature [4];
@@ -132,6 +133,7 @@
     .shift1(shift1),
     .shift2(shift2),
     .shift3(shift3),
+    .clamp(clamp),
     .height(height)
   );
 
@@ -278,6 +280,7 @@
     .shift1(shift1),
     .shift2(shift2),
     .shift3(shift3),
+    .clamp(clamp),
     .layer1_phase(layer1_phase),
     .layer2_phase(layer2_phase),
     .layer3_phase(layer3_phase),
--- a/rtl/car_tile_config.sv
+++ b/rtl/car_tile_config.sv
@@ -22,6 +22,7 @@
   output logic [3:0]               shift1,
   output logic [3:0]               shift2,
   output logic [3:0]               shift3,
+  output logic                     clamp,
   output logic [HEIGHT_BITS-1:0]   height
 );
 
@@ -32,7 +33,7 @@
   logic [31:0]              write_data;
   logic [31:0]              weight_word [WEIGHT_WORDS];
   logic [23:0]              bias_word [BIASES];
-  logic [11:0]              shift_word;
+  logic [12:0]              shift_word;
   logic [31:0]              read_word;
 
   // port registers
@@ -100,7 +101,7 @@
       height <= 12'(MAX_HEIGHT);
     end else if (write_valid) begin
       if (address == CFG_SHIFT)
-        shift_word <= write_data[11:0];
+        shift_word <= write_data[12:0];
       if (address == CFG_HEIGHT)
         height <= write_data[HEIGHT_BITS-1:0];
     end
@@ -109,6 +110,7 @@
   assign shift1 = shift_word[3:0];
   assign shift2 = shift_word[7:4];
   assign shift3 = shift_word[11:8];
+  assign clamp = shift_word[12];
 
   // read-back
   always_comb begin
@@ -122,7 +124,7 @@
         read_word = 32'(signed'(bias_word[index]));
     end
     if (address == CFG_SHIFT)
-      read_word = {20'd0, shift_word};
+      read_word = {19'd0, shift_word};
     if (address == CFG_HEIGHT)
       read_word = {20'd0, height};
     if (address == CFG_TSTATUS)
--- a/rtl/car_tile_requant.sv
+++ b/rtl/car_tile_requant.sv
@@ -13,6 +13,7 @@
   input  logic [3:0]                   shift1,
   input  logic [3:0]                   shift2,
   input  logic [3:0]                   shift3,
+  input  logic                         clamp,
 
   // sums and phase
   input  logic [PHASES-1:0]            layer1_phase,
@@ -57,6 +58,7 @@
   logic [6:0]          layer2_output [4][4];
   logic signed [23:0]  correction;
   logic [PIXEL_BITS-1:0] pixel;
+  logic [PIXEL_BITS-1:0] video_pixel;
   logic [PIXEL_BITS-1:0] beat_pixels [3];
   logic [1:0]          beat_lane;
   logic [7:0]          beat_index;
@@ -159,15 +161,26 @@
       pixel = total[9:0];
   end
 
+  // Video range, from release 1.5. The change is made in metal on the routed
+  // tile, between the adder's clamp and the beat registers.
+  always_comb begin
+    if (clamp && pixel < 10'd64)
+      video_pixel = 10'd64;
+    else if (clamp && pixel > 10'd940)
+      video_pixel = 10'd940;
+    else
+      video_pixel = pixel;
+  end
+
   // beat assembly and line counts
   always_ff @(posedge clk) begin
     if (layer3_phase[SUM_PHASE+1]) begin
       if (beat_lane == 2'd3) begin
-        beat_data <= {pixel, beat_pixels[2], beat_pixels[1], beat_pixels[0]};
+        beat_data <= {video_pixel, beat_pixels[2], beat_pixels[1], beat_pixels[0]};
         beat_sof <= beat_index == '0 && line_index == '0;
         beat_eol <= beat_index == 8'(OUT_BEATS - 1);
       end else begin
-        beat_pixels[beat_lane] <= pixel;
+        beat_pixels[beat_lane] <= video_pixel;
       end
     end
   end
