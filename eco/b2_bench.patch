--- a/tb/ikebana_rpe_tb.sv
+++ b/tb/ikebana_rpe_tb.sv
@@ -151,7 +151,11 @@
   // alone. VERSION is unnamed in A and B and reads 0 there like every other such address.
 `ifdef RPE_REV_B1
   localparam logic [31:0] ID_VALUE = 32'h52504542;
+`ifdef RPE_REV_B2
+  localparam logic [31:0] VERSION_VALUE = 32'h2;
+`else
   localparam logic [31:0] VERSION_VALUE = 32'h1;
+`endif
   localparam string EXPECT_FILE = ".revb1.expect.hex";
   localparam string ALT_EXPECT_FILE = ".revb1.alt.expect.hex";
 `elsif RPE_REV_B
