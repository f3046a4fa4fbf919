The register side of rpe_config_cdc as the layouts of A, B, B1 and the 135 MHz grade were first built, whose
reset reload does not wait for the register reset. The base layouts that the reset fix starts from are rebuilt
from a copy of the tree with this patch (flow/reset_fix.mk).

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
