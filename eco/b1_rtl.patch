--- a/rtl/rpe_assoc.sv
+++ b/rtl/rpe_assoc.sv
@@ -749,7 +749,17 @@
   logic [12:0] displacement;
 
   assign displacement = {1'b0, record.start} - {1'b0, record.parent_start};
+`ifdef RPE_REV_B1
+  // A parent that starts 1 to 63 pixels to the left of a run narrower than 64 pixels must start closer than the
+  // run's width, or its start is another edge. Runs are at least 4 pixels wide, so d = 0 always passes.
+  logic far_parent;
+
+  assign far_parent  = (displacement[12:6] == '0) && (record.width[12:6] == '0) &&
+                       (displacement[5:0] >= record.width[5:0]);
+  assign record_pair = record.paired && (record.start != '0) && (record.parent_start != '0) && !far_parent;
+`else
   assign record_pair  = record.paired && (record.start != '0) && (record.parent_start != '0);
+`endif
 
   always_comb begin
     if (displacement == '0) begin
--- a/rtl/rpe_regs.sv
+++ b/rtl/rpe_regs.sv
@@ -47,6 +47,9 @@
   localparam logic [7:0] ADDR_FRAMES     = 8'h13;
   localparam logic [7:0] ADDR_ERRORS     = 8'h14;
   localparam logic [7:0] ADDR_PROPOSALS  = 8'h15;
+`ifdef RPE_REV_B1
+  localparam logic [7:0] ADDR_VERSION    = 8'h0A;
+`endif
 
 `ifdef RPE_REV_B
   localparam logic [31:0] ID_VALUE = 32'h5250_4542;
@@ -133,6 +136,9 @@
       ADDR_FRAMES:     read_value = {16'h0, frames};
       ADDR_ERRORS:     read_value = {eol_errors, sof_errors};
       ADDR_PROPOSALS:  read_value = {16'h0, proposals};
+`ifdef RPE_REV_B1
+      ADDR_VERSION:    read_value = 32'h1;
+`endif
       default:         read_value = 32'h0;
     endcase
   end
