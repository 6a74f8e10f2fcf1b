--- a/rtl/dpd_core_regs.sv
+++ b/rtl/dpd_core_regs.sv
@@ -357,7 +357,7 @@
   // sticky status, drop count and interrupt
   logic [5:0] sticky_clear;
 
-  assign sticky_set   = {evt_swapped, evt_obs_lost, 1'b0, evt_solve_fail, evt_capture_abort || start_lost, evt_done};
+  assign sticky_set   = {evt_swapped, evt_obs_lost, evt_drop, evt_solve_fail, evt_capture_abort || start_lost, evt_done};
   assign sticky_clear = register_write && req_addr == ADDR_STATUS ? written[13:8] : 6'd0;
 
   always_ff @(posedge clk) begin
