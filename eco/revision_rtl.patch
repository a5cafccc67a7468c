--- a/rtl/car_top_regs.sv
+++ b/rtl/car_top_regs.sv
@@ -38,6 +38,9 @@
 
   localparam logic [HEIGHT_BITS-1:0] HEIGHT_RESET = HEIGHT_BITS'(MAX_HEIGHT);
 
+  // base layers 1.5, metal layers 1.5
+  localparam logic [31:0] REVISION = 32'h0106_0106;
+
   // Request capture
   logic        toggle_sampled;
   logic        toggle_seen;
@@ -75,6 +78,7 @@
   logic        select_tile_cfg;
   logic        select_tile_read;
   logic        tile_height_word;
+  logic        select_revision;
 
   always_ff @(posedge clk) begin
     if (core_reset)
@@ -101,6 +105,13 @@
     end
   end
 
+  // The revision select follows the sampled address on every edge, with no
+  // enable. The AXI slave holds the address until the access is answered, so
+  // the select stays valid up to the read data load.
+  always_ff @(posedge clk) begin
+    select_revision <= (sampled_address == 10'h005);
+  end
+
   logic write_now;
 
   assign write_now = access_valid && access_write;
@@ -218,6 +229,13 @@
     tile_rdata <= tile_cfg_rdata;
   end
 
+  // REVISION is ORed into the local read data as the read data register
+  // loads, because the metal-only change adds it so: one gate a bit, its
+  // other input a tie cell.
+  logic [31:0] revision_value;
+
+  assign revision_value = select_revision ? REVISION : 32'd0;
+
   // Read pipeline
   logic [3:0] read_stage;
   logic       read_from_tile;
@@ -241,7 +259,7 @@
       core_done <= 1'b1;
     end else if (read_stage[3]) begin
       core_done <= 1'b1;
-      core_rdata <= read_from_tile ? tile_rdata[access_tile] : local_rdata;
+      core_rdata <= read_from_tile ? tile_rdata[access_tile] : (local_rdata | revision_value);
     end
   end
 
