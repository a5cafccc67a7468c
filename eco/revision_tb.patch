--- a/tb/car_top_tb.sv
+++ b/tb/car_top_tb.sv
@@ -25,10 +25,12 @@
   localparam logic [11:0] ADDR_HEIGHT = 12'h008;
   localparam logic [11:0] ADDR_NEUTRAL = 12'h00C;
   localparam logic [11:0] ADDR_DROPPED = 12'h010;
+  localparam logic [11:0] ADDR_REVISION = 12'h014;
   localparam logic [11:0] ADDR_LUT = 12'h100;
   localparam logic [11:0] ADDR_TILE_CFG = 12'h200;
   localparam logic [11:0] ADDR_TILE_RD = 12'h400;
   localparam logic [31:0] HEIGHT_RESET = 32'd2160;
+  localparam logic [31:0] REVISION = 32'h0106_0106;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -1352,6 +1354,7 @@
     expect_reg(ADDR_HEIGHT, HEIGHT_RESET, 32'hFFFF_FFFF, {what, " HEIGHT"});
     expect_reg(ADDR_NEUTRAL, NEUTRAL_ENTRY, 32'hFFFF_FFFF, {what, " NEUTRAL"});
     expect_reg(ADDR_DROPPED, 32'h0, 32'hFFFF_FFFF, {what, " DROPPED"});
+    expect_reg(ADDR_REVISION, REVISION, 32'hFFFF_FFFF, {what, " REVISION"});
     for (int n = 0; n < 32; n++)
       expect_reg(lut_address(n), NEUTRAL_ENTRY, 32'hFFFF_FFFF, $sformatf("%s LUT[%0d]", what, n));
     for (int n = 0; n < 64; n++)
@@ -1497,7 +1500,8 @@
     logic [1:0] resp;
     logic [1:0] bresp;
     logic [1:0] rresp;
-    logic [11:0] unmapped [10];
+    logic [11:0] unmapped [9];
+    logic [31:0] revision_writes [2];
     logic [3:0] strobes [5];
     int aw_when;
     int w_when;
@@ -1518,8 +1522,8 @@
     check_reset_values("after reset");
 
     // unmapped addresses read 0 and ignore writes
-    unmapped = '{12'h014, 12'h018, 12'h0FC, 12'h180, 12'h1FC, 12'h300, 12'h3FC, 12'h800, 12'hA5C, 12'hFFC};
-    for (int i = 0; i < 10; i++) begin
+    unmapped = '{12'h018, 12'h0FC, 12'h180, 12'h1FC, 12'h300, 12'h3FC, 12'h800, 12'hA5C, 12'hFFC};
+    for (int i = 0; i < 9; i++) begin
       expect_reg(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
       write_reg(unmapped[i], 32'hFFFF_FFFF);
       expect_reg(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address after a write");
@@ -1689,6 +1693,28 @@
     wait_cycles(64);
     expect_reg(ADDR_DROPPED, 32'd65535, 32'hFFFF, "DROPPED after 65541 dropped records");
     expect_reg(ADDR_STATUS, 32'h1, 32'h3, "STATUS after 65541 dropped records");
+
+    // REVISION against its neighbours in the decode. Every register here
+    // holds a value other than its reset value, and STATUS.REC_DROP is set,
+    // so a write that leaks into one of them shows.
+    expect_reg(ADDR_REVISION, REVISION, 32'hFFFF_FFFF, "REVISION");
+    write_reg(ADDR_DROPPED, 32'h0000_0000);
+    write_reg(12'h018, 32'hFFFF_FFFF);
+    expect_reg(ADDR_DROPPED, 32'd65535, 32'hFFFF_FFFF, "DROPPED after writes to it and to 0x018");
+    expect_reg(12'h018, 32'h0, 32'hFFFF_FFFF, "unmapped 0x018 after writes to it and to DROPPED");
+    expect_reg(ADDR_REVISION, REVISION, 32'hFFFF_FFFF, "REVISION after writes to DROPPED and 0x018");
+    revision_writes = '{32'hFFFF_FFFF, 32'h5A5A_A5A5};
+    for (int i = 0; i < 2; i++) begin
+      write_reg(ADDR_REVISION, revision_writes[i]);
+      expect_reg(ADDR_REVISION, REVISION, 32'hFFFF_FFFF, $sformatf("REVISION after writing %h to it", revision_writes[i]));
+      expect_reg(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after a REVISION write");
+      expect_reg(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after a REVISION write");
+      expect_reg(ADDR_HEIGHT, 32'd16, 32'hFFFF_FFFF, "HEIGHT after a REVISION write");
+      expect_reg(ADDR_NEUTRAL, 32'h0F1E_2D3C, 32'hFFFF_FFFF, "NEUTRAL after a REVISION write");
+      expect_reg(ADDR_DROPPED, 32'd65535, 32'hFFFF_FFFF, "DROPPED after a REVISION write");
+      expect_reg(lut_address(5), 32'hC001_0000 ^ (32'h0101_0101 * 5) ^ (5 << 28), 32'hFFFF_FFFF, "LUT[5] after a REVISION write");
+      expect_reg(cfg_address(5), cfg_readback(5), 32'hFFFF_FFFF, "TILE_CFG[05] after a REVISION write");
+    end
     write_reg(ADDR_STATUS, 32'h1);
     side_same = 1'b0;
     side_run = 1'b0;
