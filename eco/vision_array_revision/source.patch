--- a/rtl/csr.v
+++ b/rtl/csr.v
@@ -35,9 +35,9 @@
     localparam [7:0] ADDR_LINES  = 8'h08;
     localparam [7:0] ADDR_ID     = 8'h0F;
 
-    // Block code, all-layer release 1.2 and metal revision 0
+    // Block code, all-layer release 1.2 and metal revision 1
     localparam [15:0] BLOCK_CODE = 16'h5641;
-    localparam [15:0] REVISION   = 16'h1200;
+    localparam [15:0] REVISION   = 16'h1201;
 
     // Decode the write
     wire       write = csr_req && csr_write;
--- a/tb/vision_array_id_tb.sv
+++ b/tb/vision_array_id_tb.sv
@@ -9,7 +9,7 @@
                                                      8'h08, 8'h0F};
   localparam logic [31:0] listed_reset [LISTED] = '{32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
                                                     32'h0000_0001, 32'hFFFF_0002, 32'h0000_0000, 32'h0000_0000,
-                                                    32'h0000_0000, 32'h5641_1200};
+                                                    32'h0000_0000, 32'h5641_1201};
   localparam int ID_INDEX = 9;
 
   // Unlisted numbers, among them every number one bit away from ID's
