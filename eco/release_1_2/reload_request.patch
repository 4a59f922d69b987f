RTL change of the reload request, applied by eco/eco.mk to a copy of the frozen RTL

--- a/rtl/top/ofb_cfg_agent.sv
+++ b/rtl/top/ofb_cfg_agent.sv
@@ -123,7 +123,7 @@
       highest       <= 6'd0;
       transfer_ack  <= 1'b0;
       commit_busy   <= 1'b0;
-      reload_wanted <= 1'b1;
+      reload_wanted <= 1'b0;
       cfg_load      <= 1'b0;
       cfg_run       <= 1'b0;
       cfg_switch    <= 1'b0;
@@ -136,7 +136,11 @@
       end
 
       case (state)
+        // The reload level rises with the fall of core_in_reset and not at
+        // the reset, because the register port crosses the two levels in
+        // separate synchronizers that may deliver them a cycle apart
         RELOAD_WAIT: begin
+          reload_wanted <= 1'b1;
           if (transfer_new) begin
             state     <= BROADCAST;
             reloading <= 1'b1;
