--- a/rtl/rpe_config_cdc.sv
+++ b/rtl/rpe_config_cdc.sv
@@ -60,7 +60,14 @@
   end
 
   assign held_from_commit = (state == IDLE) && reg_link_up && commit_pending;
+`ifdef RPE_REV_B2
+  // The reset reload waits for the register reset to release, so the held set keeps what a transfer in flight may
+  // still carry to the core. held_from_commit is zero while reg_rst_n is low, since the state is then LOAD, so the
+  // AND only gates the reload.
+  assign held_load        = ((state == LOAD) || held_from_commit) && reg_rst_n;
+`else
   assign held_load        = (state == LOAD) || held_from_commit;
+`endif
 
   rpe_clock_gate u_held_gate (
     .clk       (clk_reg),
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
