diff --git a/rtl/dpd_actuator.sv b/rtl/dpd_actuator.sv
index 2e10a5a..6c04033 100644
--- a/rtl/dpd_actuator.sv
+++ b/rtl/dpd_actuator.sv
@@ -12,7 +12,8 @@ module dpd_actuator (
   input  logic [4:0][63:0] gt_rdata,
   output logic [15:0]      out_i,
   output logic [15:0]      out_q,
-  output logic             out_valid
+  output logic             out_valid,
+  output logic             evt_saturated
 );
 
   localparam int BRANCHES = 5;
@@ -22,6 +23,8 @@ module dpd_actuator (
   logic [4:1]  bypassed;
   logic [4:0]  table_read;
   logic [4:0]  gain_load;
+  logic        clip_re;
+  logic        clip_im;
 
   // sample data, indexed by stage
   logic [15:0] sample_i [1:7];
@@ -35,16 +38,18 @@ module dpd_actuator (
   // control pipeline
   always_ff @(posedge clk) begin
     if (rst) begin
-      valid      <= '0;
-      bypassed   <= '0;
-      table_read <= '0;
-      gain_load  <= '0;
-      out_valid  <= 1'b0;
+      valid         <= '0;
+      bypassed      <= '0;
+      table_read    <= '0;
+      gain_load     <= '0;
+      out_valid     <= 1'b0;
+      evt_saturated <= 1'b0;
     end else begin
-      valid     <= {valid[9:1], accept};
-      bypassed  <= {bypassed[3:1], bypass};
-      gain_load <= table_read;
-      out_valid <= valid[10];
+      valid         <= {valid[9:1], accept};
+      bypassed      <= {bypassed[3:1], bypass};
+      gain_load     <= table_read;
+      out_valid     <= valid[10];
+      evt_saturated <= valid[9] && (clip_re || clip_im);
 
       // a lag table is read only when its own sample was valid, so a gap leaves
       // that gain at zero instead of multiplying an unused word by zero.
@@ -265,6 +270,9 @@ module dpd_actuator (
   logic [15:0] result_i;
   logic [15:0] result_q;
 
+  assign clip_re = rounded_re > 22'sd32767 || rounded_re < -22'sd32768;
+  assign clip_im = rounded_im > 22'sd32767 || rounded_im < -22'sd32768;
+
   always_ff @(posedge clk) begin
     if (rounded_re > 22'sd32767) begin
       result_i <= 16'h7fff;
diff --git a/rtl/dpd_core_regs.sv b/rtl/dpd_core_regs.sv
index 9730d8c..3996c71 100644
--- a/rtl/dpd_core_regs.sv
+++ b/rtl/dpd_core_regs.sv
@@ -47,7 +47,8 @@ module dpd_core_regs #(
   input  logic        evt_solve_fail,
   input  logic        evt_obs_lost,
   input  logic        evt_swapped,
-  input  logic        evt_drop
+  input  logic        evt_drop,
+  input  logic        evt_saturated
 );
 
   // register word addresses
@@ -104,9 +105,9 @@ module dpd_core_regs #(
   logic        auto_swap;
   logic        capture_only;
   logic [1:0]  accum_count;
-  logic [5:0]  sticky;
-  logic [5:0]  sticky_set;
-  logic [5:0]  irq_enable;
+  logic [6:0]  sticky;
+  logic [6:0]  sticky_set;
+  logic [6:0]  irq_enable;
   logic [9:0]  obs_delay;
   logic [31:0] obs_gain;
   logic [2:0]  shift3;
@@ -144,8 +145,8 @@ module dpd_core_regs #(
 
   assign control_view      = {26'd0, accum_count, 1'b0, capture_only, auto_swap, bypass};
   // events of this cycle show at once, so BUSY never reads low before the event that ended the sequence
-  assign status_view       = {18'd0, sticky | sticky_set, 2'd0, obs_running, seq_phase, active_page, seq_busy};
-  assign irq_enable_view   = {18'd0, irq_enable, 8'd0};
+  assign status_view       = {17'd0, sticky | sticky_set, 2'd0, obs_running, seq_phase, active_page, seq_busy};
+  assign irq_enable_view   = {17'd0, irq_enable, 8'd0};
   assign obs_delay_view    = {22'd0, obs_delay};
   assign shift_view        = {25'd0, shift5, 1'b0, shift3};
   assign table_addr_view   = {21'd0, table_index, 2'd0, table_entry};
@@ -368,7 +369,7 @@ module dpd_core_regs #(
       auto_swap      <= 1'b0;
       capture_only   <= 1'b0;
       accum_count    <= 2'd0;
-      irq_enable     <= 6'd0;
+      irq_enable     <= 7'd0;
       obs_delay      <= 10'd0;
       shift3         <= 3'd0;
       shift5         <= 3'd0;
@@ -384,7 +385,7 @@ module dpd_core_regs #(
         accum_count  <= written[5:4];
       end
       if (register_write && request_addr == ADDR_IRQ_ENABLE) begin
-        irq_enable <= written[13:8];
+        irq_enable <= written[14:8];
       end
       if (register_write && request_addr == ADDR_OBS_DELAY) begin
         obs_delay <= written[9:0];
@@ -411,14 +412,14 @@ module dpd_core_regs #(
   end
 
   // sticky status, drop count and interrupt
-  logic [5:0] sticky_clear;
+  logic [6:0] sticky_clear;
 
-  assign sticky_set   = {evt_swapped, evt_obs_lost, evt_drop, evt_solve_fail, evt_capture_abort || start_lost, evt_done};
-  assign sticky_clear = register_write && request_addr == ADDR_STATUS ? written[13:8] : 6'd0;
+  assign sticky_set   = {evt_saturated, evt_swapped, evt_obs_lost, evt_drop, evt_solve_fail, evt_capture_abort || start_lost, evt_done};
+  assign sticky_clear = register_write && request_addr == ADDR_STATUS ? written[14:8] : 7'd0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      sticky     <= 6'd0;
+      sticky     <= 7'd0;
       drop_count <= 16'd0;
       core_irq   <= 1'b0;
     end else begin
diff --git a/rtl/hoylake_dpd.sv b/rtl/hoylake_dpd.sv
index d5fae67..f04934b 100644
--- a/rtl/hoylake_dpd.sv
+++ b/rtl/hoylake_dpd.sv
@@ -201,6 +201,7 @@ module hoylake_dpd #(
   logic        evt_obs_lost;
   logic        evt_swapped;
   logic        evt_drop;
+  logic        evt_saturated;
   logic        obs_running;
 
   dpd_core_regs #(.LANES(LANES)) u_core_regs (
@@ -250,7 +251,8 @@ module hoylake_dpd #(
     .evt_solve_fail    (evt_solve_fail),
     .evt_obs_lost      (evt_obs_lost),
     .evt_swapped       (evt_swapped),
-    .evt_drop          (evt_drop)
+    .evt_drop          (evt_drop),
+    .evt_saturated     (evt_saturated)
   );
 
   // observation crossing
@@ -374,20 +376,21 @@ module hoylake_dpd #(
 
   // actuator
   dpd_actuator u_actuator (
-    .clk        (clk_act),
-    .rst        (rst_core),
-    .in_i       (tx_in_i),
-    .in_q       (tx_in_q),
-    .in_valid   (tx_in_valid),
-    .in_accept  (tx_accept),
-    .bypass     (cfg_bypass),
-    .page       (active_page),
-    .gt_ren     (gt_ren),
-    .gt_raddr   (gt_raddr),
-    .gt_rdata   (gt_rdata),
-    .out_i      (tx_out_i),
-    .out_q      (tx_out_q),
-    .out_valid  (tx_out_valid)
+    .clk            (clk_act),
+    .rst            (rst_core),
+    .in_i           (tx_in_i),
+    .in_q           (tx_in_q),
+    .in_valid       (tx_in_valid),
+    .in_accept      (tx_accept),
+    .bypass         (cfg_bypass),
+    .page           (active_page),
+    .gt_ren         (gt_ren),
+    .gt_raddr       (gt_raddr),
+    .gt_rdata       (gt_rdata),
+    .out_i          (tx_out_i),
+    .out_q          (tx_out_q),
+    .out_valid      (tx_out_valid),
+    .evt_saturated  (evt_saturated)
   );
 
   // capture, basis generator, lanes and Gram banks
