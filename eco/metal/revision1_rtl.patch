--- a/rtl/top/ofb_ahb_regs.sv
+++ b/rtl/top/ofb_ahb_regs.sv
@@ -300,7 +300,8 @@
   always_comb begin
     read_value = 32'd0;
     if (is_id) begin
-      read_value = {24'h0FB100, SLICE_COUNT};
+      // Bits 15:8 give the metal revision: 0x01 for revision 1
+      read_value = {24'h0FB101, SLICE_COUNT};
     end
     if (is_status) begin
       read_value[0]                = pending;
--- a/rtl/top/ofb_cfg_agent.sv
+++ b/rtl/top/ofb_cfg_agent.sv
@@ -257,7 +257,9 @@
     end else if (state == BROADCAST) begin
       cfg_valid <= broadcast_valid;
     end else if (inject_now) begin
-      cfg_valid <= SLICES'(1) << access_data[26:24];
+      // Revision 1: INJECT bit 27 sends the word to every slice, whatever
+      // bits 26:24 hold
+      cfg_valid <= access_data[27] ? '1 : SLICES'(1) << access_data[26:24];
     end else begin
       cfg_valid <= '0;
     end
