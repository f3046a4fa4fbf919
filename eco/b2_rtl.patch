--- a/rtl/rpe_regs.sv
+++ b/rtl/rpe_regs.sv
@@ -137,8 +137,12 @@
       ADDR_ERRORS:     read_value = {eol_errors, sof_errors};
       ADDR_PROPOSALS:  read_value = {16'h0, proposals};
 `ifdef RPE_REV_B1
+`ifdef RPE_REV_B2
+      ADDR_VERSION:    read_value = 32'h2;
+`else
       ADDR_VERSION:    read_value = 32'h1;
 `endif
+`endif
       default:         read_value = 32'h0;
     endcase
   end
