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
 
@@ -300,6 +302,7 @@
 
   car_tile_sender u_sender (
     .clk(clk),
+    .clamp(clamp),
     .rst_n(local_rst_n),
     .push(beat_push),
     .push_data(beat_data),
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
--- a/rtl/car_tile_sender.sv
+++ b/rtl/car_tile_sender.sv
@@ -7,6 +7,7 @@
 (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 clamp,
 
   // beats from layer 3
   input  logic                 push,
@@ -77,9 +78,27 @@
       pix_out_valid <= send;
   end
 
+  // Video range, from release 1.5. The change is made in metal on the routed
+  // tile, between the head of the queue and the port register.
+  logic [BEAT_BITS-1:0] head_video;
+
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      logic [PIXEL_BITS-1:0] value;
+
+      value = queue[0][PIXEL_BITS*lane +: PIXEL_BITS];
+      if (clamp && value < 10'd64)
+        head_video[PIXEL_BITS*lane +: PIXEL_BITS] = 10'd64;
+      else if (clamp && value > 10'd940)
+        head_video[PIXEL_BITS*lane +: PIXEL_BITS] = 10'd940;
+      else
+        head_video[PIXEL_BITS*lane +: PIXEL_BITS] = value;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (send)
-      pix_out_data <= queue[0][BEAT_BITS-1:0];
+      pix_out_data <= head_video;
   end
 
   always_ff @(posedge clk) begin
