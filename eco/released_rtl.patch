The register side of rpe_config_cdc before the register reset fix, whose reset reload does not wait for the
register reset. The register reset tests must fail on copies of the tree with this patch (flow/released.mk).

--- a/rtl/rpe_config_cdc.sv
+++ b/rtl/rpe_config_cdc.sv
@@ -60,10 +60,7 @@
   end
 
   assign held_from_commit = (state == IDLE) && reg_link_up && commit_pending;
-  // The reset reload waits for the register reset to release, so the held set keeps what a transfer in flight may
-  // still carry to the core: the core then runs its previous set or the committed one, whole. held_from_commit is zero
-  // while reg_rst_n is low, since the state is then LOAD, so the AND only gates the reload.
-  assign held_load        = ((state == LOAD) || held_from_commit) && reg_rst_n;
+  assign held_load        = (state == LOAD) || held_from_commit;
 
   rpe_clock_gate u_held_gate (
     .clk       (clk_reg),
