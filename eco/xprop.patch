--- a/tests/xprop/xprop_tb.sv
+++ b/tests/xprop/xprop_tb.sv
@@ -388,6 +388,8 @@
     end_uplink("power-on reset");
 
     // first table entries on the shadow page, the swap raising an interrupt, and an error response
+    // the samples offered in the uplink slot after reset set DROPPED, which is cleared first
+    write_expect(REG_STATUS, STICKY, OKAY);
     write_expect(REG_IRQ_ENABLE, STICKY, OKAY);
     read_expect(REG_IRQ_ENABLE, STICKY, '1, OKAY);
     for (int table_index = 0; table_index < 5; table_index++) begin
