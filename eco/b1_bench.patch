--- a/tb/ikebana_rpe_tb.sv
+++ b/tb/ikebana_rpe_tb.sv
@@ -139,6 +139,7 @@
   localparam logic [7:0] A_DENSITY = 8'h07;
   localparam logic [7:0] A_CORNER = 8'h08;
   localparam logic [7:0] A_NOISE = 8'h09;
+  localparam logic [7:0] A_VERSION = 8'h0A;
   localparam logic [7:0] A_STATUS = 8'h10;
   localparam logic [7:0] A_EVENTS = 8'h11;
   localparam logic [7:0] A_IRQ_ENABLE = 8'h12;
@@ -146,13 +147,21 @@
   localparam logic [7:0] A_ERRORS = 8'h14;
   localparam logic [7:0] A_PROPOSALS = 8'h15;
 
-  // Revision B checks its own expectations, which differ from A's in the orientation alone.
-`ifdef RPE_REV_B
+  // Revisions B and B1 check their own expectations, which differ from A's in the orientation
+  // alone. VERSION is unnamed in A and B and reads 0 there like every other such address.
+`ifdef RPE_REV_B1
   localparam logic [31:0] ID_VALUE = 32'h52504542;
+  localparam logic [31:0] VERSION_VALUE = 32'h1;
+  localparam string EXPECT_FILE = ".revb1.expect.hex";
+  localparam string ALT_EXPECT_FILE = ".revb1.alt.expect.hex";
+`elsif RPE_REV_B
+  localparam logic [31:0] ID_VALUE = 32'h52504542;
+  localparam logic [31:0] VERSION_VALUE = 32'h0;
   localparam string EXPECT_FILE = ".revb.expect.hex";
   localparam string ALT_EXPECT_FILE = ".revb.alt.expect.hex";
 `else
   localparam logic [31:0] ID_VALUE = 32'h52504541;
+  localparam logic [31:0] VERSION_VALUE = 32'h0;
   localparam string EXPECT_FILE = ".expect.hex";
   localparam string ALT_EXPECT_FILE = ".alt.expect.hex";
 `endif
@@ -472,6 +481,7 @@
     for (int a = 0; a < 256; a++)
       mirror[a] = 32'd0;
     mirror[A_ID] = ID_VALUE;
+    mirror[A_VERSION] = VERSION_VALUE;
     mirror[A_WIDTH] = 32'd127;
     mirror[A_HEIGHT] = 32'd4095;
     mirror[A_GRADIENT] = 32'd32;
@@ -2236,7 +2246,7 @@
     also_name = "";
     void'($value$plusargs("also=%s", also_name));
     case (test_name)
-      "workload", "dense", "malformed", "regions", "small", "orientation": begin
+      "workload", "dense", "malformed", "regions", "small", "orientation", "false_pair": begin
         figures_valid = 1'b1;
         run_cases(1'b0);
         if (also_name != "") begin
