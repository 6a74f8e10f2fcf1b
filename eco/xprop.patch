diff --git a/tests/xprop/xprop_tb.sv b/tests/xprop/xprop_tb.sv
index 151244a..7474618 100644
--- a/tests/xprop/xprop_tb.sv
+++ b/tests/xprop/xprop_tb.sv
@@ -22,7 +22,7 @@ module xprop_tb;
   localparam logic [11:0] REG_TABLE_DATA = 12'h034;
   localparam logic [11:0] REG_UNMAPPED = 12'hFFC;
   localparam logic [31:0] ID_VALUE = 32'h4450_4431;
-  localparam logic [31:0] STICKY = 32'h0000_3F00;
+  localparam logic [31:0] STICKY = 32'h0000_7F00;
   localparam logic [31:0] CMD_START = 32'h1;
   localparam logic [31:0] CMD_SWAP = 32'h2;
   localparam logic [31:0] UNITY_GAIN = 32'h0000_0400;
