--- a/design.json
+++ b/design.json
@@ -80,7 +80,8 @@
       "+test=solve_fail",
       "+test=obs_drift",
       "+test=registers",
-      "+test=narrowband"
+      "+test=narrowband",
+      "+test=dropped"
     ]
   },
   "spec": "doc/plan.rst",
--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -543,7 +543,7 @@
 STATUS_DONE = 1 << 8
 STATUS_CAPTURE_ABORT = 1 << 9
 STATUS_SOLVE_FAIL = 1 << 10
-STATUS_SATURATED = 1 << 11
+STATUS_DROPPED = 1 << 11
 
 
 def capability(lanes=2):
--- a/tb/hoylake_dpd_tb.sv
+++ b/tb/hoylake_dpd_tb.sv
@@ -39,7 +39,7 @@
   localparam logic [31:0] ST_DONE = 32'h0100;
   localparam logic [31:0] ST_ABORT = 32'h0200;
   localparam logic [31:0] ST_SOLVE_FAIL = 32'h0400;
-  localparam logic [31:0] ST_SATURATED = 32'h0800;
+  localparam logic [31:0] ST_DROPPED = 32'h0800;
   localparam logic [31:0] ST_OBS_LOST = 32'h1000;
   localparam logic [31:0] ST_SWAPPED = 32'h2000;
   localparam logic [31:0] ST_STICKY = 32'h3F00;
@@ -1666,7 +1666,7 @@
     reg_write(REG_OBS_GAIN, fullscale_params[PAR_OBS_GAIN]);
     reg_write(REG_SHIFT, fullscale_params[PAR_SHIFT]);
     reg_write(REG_LAMBDA, fullscale_params[PAR_LAMBDA]);
-    reg_write(REG_IRQ_ENABLE, ST_DONE | ST_SATURATED);
+    reg_write(REG_IRQ_ENABLE, ST_DONE | ST_DROPPED);
     set_control(CTRL_BYPASS | CTRL_AUTO_SWAP | (fullscale_params[PAR_ACCUM_COUNT] << 4));
     reg_write(REG_TABLE_ADDR, 32'h005);
     clear_sticky();
@@ -1688,8 +1688,8 @@
       if (phase == PH_ACCUMULATE && last_phase != PH_ACCUMULATE)
         accumulates++;
       last_phase = phase;
-      if (status & ST_SATURATED)
-        fail("SATURATED set by a corner-valued stream");
+      if ((status & ST_DROPPED) && drops_expected == 0)
+        fail("DROPPED set with no sample dropped");
       if (phase == PH_FILL)
         fill_seen = 1;
       if (!status[0] || fill_seen)
@@ -1970,7 +1970,7 @@
 
     wait_idle(20000, status);
     expect_status("zero observation", status, ST_SOLVE_FAIL | ((active_page != 0) ? ST_PAGE : 0),
-                  ST_SOLVE_FAIL | ST_SWAPPED | ST_SATURATED | ST_ABORT | ST_PAGE | 32'h1F);
+                  ST_SOLVE_FAIL | ST_SWAPPED | ST_DROPPED | ST_ABORT | ST_PAGE | 32'h1F);
     wait_fabric(4);
     if (irq !== 1'b1)
       fail("irq low with SOLVE_FAIL set and enabled");
@@ -2953,6 +2953,408 @@
     table_sweep("other page");
   endtask
 
+  // +test=dropped
+  localparam int RACE_FIRST = -8;
+  localparam int RACE_SPAN = 25;
+
+  longint      write_taken_edge;
+  bit          irq_watch;
+  bit          irq_low_seen;
+  bit          irq_high_seen;
+  longint      planned[$];
+
+  initial begin
+    write_taken_edge = -1;
+    irq_watch = 0;
+    irq_low_seen = 0;
+    irq_high_seen = 0;
+  end
+
+  always @(posedge clk_fabric) begin : dropped_monitor
+    if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
+      write_taken_edge = cyc;
+    if (irq_watch && irq !== 1'b1)
+      irq_low_seen = 1;
+    if (irq_watch && irq !== 1'b0)
+      irq_high_seen = 1;
+  end
+
+  // one valid sample at each planned edge, then a burst of valid samples, and no valid sample between
+  task automatic send_planned(input int burst = 0);
+    longint next;
+    @(negedge clk_core);
+    tx_script.delete();
+    next = cyc + 1;
+    foreach (planned[k]) begin
+      if (planned[k] < next)
+        fail($sformatf("bench: sample planned for edge %0d, but edge %0d is the first free one", planned[k], next));
+      while (next < planned[k]) begin
+        tx_script.push_back(33'h0);
+        next++;
+      end
+      tx_script.push_back({1'b1, random_part(11000), random_part(11000)});
+      next++;
+    end
+    /*verilator unroll_disable*/
+    for (int k = 0; k < burst; k++)
+      tx_script.push_back({1'b1, random_part(11000), random_part(11000)});
+    tx_mode = TX_SCRIPT;
+  endtask
+
+  task automatic wait_edge(input longint edge_number);
+    while (cyc < edge_number)
+      @(posedge clk_core);
+  endtask
+
+  task automatic next_fabric_edge(input int ahead, output longint edge_number);
+    @(posedge clk_fabric);
+    edge_number = cyc + 2 * ((ahead + 1) / 2);
+  endtask
+
+  // the monitor saw the planned sample, dropped, and no other valid sample within four edges
+  function automatic void check_placed(longint edge_number, string label);
+    if (!in_valid_h[slot(edge_number)] || !uplink_h[slot(edge_number)])
+      fail($sformatf("bench: %s: no dropped sample at edge %0d", label, edge_number));
+    for (int k = -4; k <= 4; k++)
+      if (k != 0 && in_valid_h[slot(edge_number + k)])
+        fail($sformatf("bench: %s: stray valid sample at edge %0d", label, edge_number + k));
+  endfunction
+
+  // quiet uplink slot, then one valid sample the given number of edges after the last edge with tx_uplink high
+  task automatic sample_after_slot(input int length, input int after);
+    longint last_high;
+    tx_script.delete();
+    tx_mode = TX_SCRIPT;
+    wait_core(8);
+    @(negedge clk_core);
+    uplink_level = 1;
+    repeat (length)
+      @(negedge clk_core);
+    uplink_level = 0;
+    last_high = cyc;
+    planned.delete();
+    planned.push_back(last_high + after);
+    send_planned();
+    wait_core(after + 30);
+    if (!uplink_h[slot(last_high)] || uplink_h[slot(last_high + 1)] || !in_valid_h[slot(last_high + after)])
+      fail($sformatf("bench: slot end at edge %0d or the sample %0d edges after it not as planned", last_high, after));
+  endtask
+
+  task automatic expect_irq(input logic level, input string label);
+    wait_fabric(6);
+    if (irq !== level)
+      fail($sformatf("irq %b, expected %b: %s", irq, level, label));
+  endtask
+
+  // DROPPED set by an early drop and cleared by a write handed over at a fabric edge, with a second drop the given
+  // number of core edges after that edge. kept says whether DROPPED survived, and dipped whether irq fell meanwhile.
+  task automatic race_clear(input int offset, output bit kept, output bit dipped);
+    longint clear_edge;
+    logic [31:0] status;
+    next_fabric_edge(60, clear_edge);
+    planned.delete();
+    planned.push_back(clear_edge - 40);
+    planned.push_back(clear_edge + offset);
+    send_planned();
+    fork
+      axi_write_raw(REG_STATUS, ST_DROPPED, 4'hF, clear_edge);
+      begin
+        wait_edge(clear_edge - 2);
+        if (irq !== 1'b1)
+          fail($sformatf("irq low before the clear at offset %0d, with DROPPED set and enabled", offset));
+        irq_low_seen = 0;
+        irq_watch = 1;
+      end
+    join
+    if (axi_resp !== OKAY)
+      fail($sformatf("write-1-to-clear of DROPPED answered %s", resp_name(axi_resp)));
+    wait_edge(clear_edge + offset + 40);
+    irq_watch = 0;
+    dipped = irq_low_seen;
+    if (write_taken_edge != clear_edge)
+      fail($sformatf("bench: write-1-to-clear planned for edge %0d taken at edge %0d", clear_edge, write_taken_edge));
+    check_placed(clear_edge - 40, "drop before the clear");
+    check_placed(clear_edge + offset, "racing drop");
+    read_status(status);
+    kept = (status & ST_DROPPED) != 0;
+  endtask
+
+  // DROP_COUNT cleared by a write handed over at a fabric edge, DROPPED clear before, one drop at the offset
+  task automatic race_count_clear(input int offset, output logic [31:0] count, output bit dropped_set);
+    longint first_edge;
+    longint clear_edge;
+    logic [31:0] status;
+    next_fabric_edge(20, first_edge);
+    planned.delete();
+    planned.push_back(first_edge);
+    send_planned();
+    wait_edge(first_edge + 10);
+    reg_write(REG_STATUS, ST_DROPPED);
+    next_fabric_edge(40, clear_edge);
+    planned.delete();
+    planned.push_back(clear_edge + offset);
+    send_planned();
+    axi_write_raw(REG_DROP_COUNT, 0, 4'hF, clear_edge);
+    if (axi_resp !== OKAY)
+      fail($sformatf("DROP_COUNT clear answered %s", resp_name(axi_resp)));
+    wait_edge(clear_edge + offset + 40);
+    if (write_taken_edge != clear_edge)
+      fail($sformatf("bench: DROP_COUNT clear planned for edge %0d taken at edge %0d", clear_edge, write_taken_edge));
+    check_placed(clear_edge + offset, "drop racing the DROP_COUNT clear");
+    reg_read(REG_DROP_COUNT, count);
+    read_status(status);
+    dropped_set = (status & ST_DROPPED) != 0;
+    drops_expected = count;
+    drops_uncertain = 0;
+  endtask
+
+  task automatic run_dropped();
+    logic [31:0] status;
+    logic [31:0] value;
+    bit          kept [RACE_SPAN];
+    bit          dipped [RACE_SPAN];
+    logic [31:0] counts [RACE_SPAN];
+    bit          dropped_set [RACE_SPAN];
+    int          meets_clear;
+    int          meets_count_clear;
+    int          view;
+
+    watchdog_limit = 140000;
+    init_common();
+    sweep_has_file = 0;
+    obs_mode = OBS_RANDOM;
+    tx_amplitude = 11000;
+    tx_gap_percent = 0;
+    tx_mode = TX_RANDOM;
+    wait_obs_running();
+    reg_expect(REG_STATUS, 0, ST_DROPPED);
+    clear_sticky();
+    check_drop_count("after reset");
+
+    // valid samples streaming through a slot set DROPPED, and only the write-1-to-clear of bit 11 clears it
+    uplink_slot(6, 200);
+    if (drops_expected < 10)
+      fail("bench: too few samples dropped in the slot");
+    read_status(status);
+    expect_status("drops in mid-traffic", status, ST_DROPPED, ST_STICKY & ~ST_OBS_LOST);
+    check_drop_count("drops in mid-traffic");
+    reg_write(REG_STATUS, ST_STICKY & ~ST_DROPPED);
+    reg_expect(REG_STATUS, ST_DROPPED, ST_DROPPED);
+    reg_write(REG_STATUS, ST_DROPPED);
+    reg_expect(REG_STATUS, 0, ST_DROPPED);
+    check_drop_count("DROPPED cleared, DROP_COUNT kept");
+    uplink_slot(6, 200);
+    reg_expect(REG_STATUS, ST_DROPPED, ST_DROPPED);
+    clear_drop_count();
+    check_drop_count("DROP_COUNT cleared");
+    reg_expect(REG_STATUS, ST_DROPPED, ST_DROPPED);
+    reg_write(REG_STATUS, ST_DROPPED);
+    reg_expect(REG_STATUS, 0, ST_DROPPED);
+
+    // a quiet slot leaves DROPPED clear; a sample four edges after the slot is dropped, five edges after is not
+    sample_after_slot(10, 5);
+    if (drops_expected != 0)
+      fail("bench: the sample five edges after the slot counted as dropped");
+    reg_expect(REG_STATUS, 0, ST_DROPPED);
+    check_drop_count("quiet slot, sample five edges after");
+    sample_after_slot(10, 4);
+    if (drops_expected != 1)
+      fail("bench: the sample four edges after the slot not counted as dropped");
+    reg_expect(REG_STATUS, ST_DROPPED, ST_DROPPED);
+    check_drop_count("quiet slot, sample four edges after");
+    reg_write(REG_STATUS, ST_DROPPED);
+    tx_mode = TX_RANDOM;
+    wait_core(200);
+    note("DROPPED set by dropped valid samples alone, cleared by its write-1-to-clear");
+
+    // irq from DROPPED only with its enable
+    reg_write(REG_IRQ_ENABLE, ST_STICKY & ~ST_DROPPED);
+    clear_sticky();
+    read_status(status);
+    expect_status("before the enable test", status, 0, ST_STICKY);
+    irq_high_seen = 0;
+    irq_watch = 1;
+    uplink_slot(6, 200);
+    wait_fabric(20);
+    irq_watch = 0;
+    if (irq_high_seen)
+      fail("irq rose with DROPPED set and IRQ_ENABLE bit 11 clear");
+    reg_expect(REG_STATUS, ST_DROPPED, ST_STICKY);
+    reg_write(REG_IRQ_ENABLE, ST_DROPPED);
+    expect_irq(1, "DROPPED set and enabled");
+    reg_write(REG_STATUS, ST_STICKY & ~ST_DROPPED);
+    expect_irq(1, "other sticky bits cleared");
+    reg_write(REG_STATUS, ST_DROPPED);
+    expect_irq(0, "DROPPED cleared");
+    irq_high_seen = 0;
+    irq_watch = 1;
+    wait_fabric(20);
+    irq_watch = 0;
+    if (irq_high_seen)
+      fail("irq rose after DROPPED was cleared, with no drop");
+    uplink_slot(3, 200);
+    expect_irq(1, "drop with the enable already set");
+    reg_write(REG_IRQ_ENABLE, 0);
+    expect_irq(0, "enable cleared with DROPPED set");
+    reg_write(REG_IRQ_ENABLE, ST_DROPPED);
+    expect_irq(1, "enable set again");
+    reg_write(REG_STATUS, ST_DROPPED);
+    expect_irq(0, "DROPPED cleared");
+    note("irq follows DROPPED and IRQ_ENABLE bit 11");
+
+    // a drop against the write-1-to-clear of DROPPED, over a span of core edges around the clear
+    tx_script.delete();
+    tx_mode = TX_SCRIPT;
+    @(negedge clk_core);
+    uplink_level = 1;
+    wait_core(8);
+    /*verilator unroll_disable*/
+    for (int k = 0; k < RACE_SPAN; k++)
+      race_clear(RACE_FIRST + k, kept[k], dipped[k]);
+    check_drop_count("drops against the write-1-to-clear");
+    begin
+      string kept_text;
+      string dipped_text;
+      kept_text = "";
+      dipped_text = "";
+      for (int k = 0; k < RACE_SPAN; k++) begin
+        kept_text = {kept_text, kept[k] ? "1" : "0"};
+        dipped_text = {dipped_text, dipped[k] ? "1" : "0"};
+      end
+      note($sformatf("offsets %0d to %0d: DROPPED kept %s, irq fell %s", RACE_FIRST, RACE_FIRST + RACE_SPAN - 1,
+                     kept_text, dipped_text));
+    end
+
+    // The first offset that leaves DROPPED set must be the one whose drop met the clear, because irq never fell
+    // there. A drop one cycle later can leave irq high too, when its one-cycle gap falls between fabric edges,
+    // but then the offset before it also kept DROPPED.
+    meets_clear = -1;
+    for (int k = 0; k < RACE_SPAN; k++)
+      if (kept[k] && meets_clear < 0)
+        meets_clear = k;
+    if (meets_clear <= 0 || meets_clear > RACE_SPAN - 4)
+      fail($sformatf("drops from offset %0d to %0d around the write-1-to-clear: DROPPED kept first at index %0d",
+                     RACE_FIRST, RACE_FIRST + RACE_SPAN - 1, meets_clear));
+    else begin
+      for (int k = 0; k < RACE_SPAN; k++) begin
+        if (k < meets_clear && !dipped[k])
+          fail($sformatf("drop at offset %0d before the clear: irq did not fall", RACE_FIRST + k));
+        if (k > meets_clear && !kept[k])
+          fail($sformatf("drop at offset %0d after the clear: DROPPED cleared", RACE_FIRST + k));
+        if (k >= meets_clear + 3 && !dipped[k])
+          fail($sformatf("bench: drop at offset %0d, after the clear: irq never fell", RACE_FIRST + k));
+      end
+      if (dipped[meets_clear])
+        fail($sformatf("drop at offset %0d, the first to leave DROPPED set, came after the clear (irq fell)",
+                       RACE_FIRST + meets_clear));
+      else
+        note($sformatf("drop at offset %0d met the write-1-to-clear: DROPPED stayed set, irq stayed high",
+                       RACE_FIRST + meets_clear));
+    end
+
+    // a drop against the DROP_COUNT clear, over the same span
+    /*verilator unroll_disable*/
+    for (int k = 0; k < RACE_SPAN; k++)
+      race_count_clear(RACE_FIRST + k, counts[k], dropped_set[k]);
+    begin
+      string count_text;
+      count_text = "";
+      for (int k = 0; k < RACE_SPAN; k++)
+        count_text = {count_text, $sformatf("%0d", counts[k])};
+      note($sformatf("offsets %0d to %0d: DROP_COUNT %s", RACE_FIRST, RACE_FIRST + RACE_SPAN - 1, count_text));
+    end
+    meets_count_clear = -1;
+    for (int k = 0; k < RACE_SPAN; k++) begin
+      if (counts[k] > 1)
+        fail($sformatf("drop at offset %0d from the DROP_COUNT clear: count %0d", RACE_FIRST + k, counts[k]));
+      if (counts[k] == 1 && meets_count_clear < 0)
+        meets_count_clear = k;
+      if (meets_count_clear >= 0 && counts[k] != 1)
+        fail($sformatf("drop at offset %0d after the DROP_COUNT clear: count %0d", RACE_FIRST + k, counts[k]));
+      if (!dropped_set[k])
+        fail($sformatf("drop at offset %0d from the DROP_COUNT clear: DROPPED clear", RACE_FIRST + k));
+    end
+
+    // Both writes are register writes handed over at a fabric edge, so they reach the core registers equally
+    // late. The drop that met the write-1-to-clear therefore also meets the DROP_COUNT clear.
+    if (meets_count_clear != meets_clear)
+      fail($sformatf("drop at offset %0d meets the DROP_COUNT clear, drop at offset %0d the write-1-to-clear",
+                     RACE_FIRST + meets_count_clear, RACE_FIRST + meets_clear));
+    else
+      note($sformatf("drop at offset %0d met the DROP_COUNT clear: count 1 and DROPPED set",
+                     RACE_FIRST + meets_count_clear));
+
+    // DROP_COUNT to 0xFFFE, then drops at 0xFFFF, each one setting DROPPED
+    clear_drop_count();
+    reg_write(REG_STATUS, ST_DROPPED);
+    planned.delete();
+    send_planned(65534);
+    wait_core(65534 + 20);
+    reg_expect(REG_DROP_COUNT, 32'h0000_FFFE);
+    check_drop_count("65,534 drops");
+    reg_expect(REG_STATUS, ST_DROPPED, ST_DROPPED);
+    reg_write(REG_STATUS, ST_DROPPED);
+    expect_irq(0, "DROPPED cleared at a count of 0xFFFE");
+    /*verilator unroll_disable*/
+    for (int k = 0; k < 3; k++) begin
+      send_planned(1);
+      wait_core(30);
+      reg_expect(REG_DROP_COUNT, 32'h0000_FFFF);
+      reg_expect(REG_STATUS, ST_DROPPED, ST_DROPPED);
+      expect_irq(1, "drop with DROP_COUNT at 0xFFFF");
+      reg_write(REG_STATUS, ST_DROPPED);
+      reg_expect(REG_STATUS, 0, ST_DROPPED);
+      expect_irq(0, "DROPPED cleared at a count of 0xFFFF");
+    end
+    send_planned(40);
+    wait_core(60);
+    reg_expect(REG_DROP_COUNT, 32'h0000_FFFF);
+    check_drop_count("drops at saturation");
+    clear_drop_count();
+    reg_expect(REG_DROP_COUNT, 0);
+    reg_expect(REG_STATUS, ST_DROPPED, ST_DROPPED);
+    note("DROPPED set by drops with DROP_COUNT at 0xFFFF");
+
+    // core reset alone in mid-traffic with DROPPED set, and a STATUS read presented at the first fabric edge after it
+    uplink_level = 0;
+    wait_core(8);
+    tx_mode = TX_RANDOM;
+    wait_core(300);
+    uplink_slot(6, 200);
+    reg_expect(REG_STATUS, ST_DROPPED, ST_DROPPED);
+    expect_irq(1, "DROPPED set before the core reset");
+    @(negedge clk_fabric);
+    view = view_push(1, page_snap[0]);
+    rst_core_n <= 0;
+    wait_core(8);
+    @(negedge clk_fabric);
+    rst_core_n <= 1;
+    core_defaults();
+    view_settle(view, cyc + LATENCY + 8);
+    read_outstanding = 1;
+    s_axi_arvalid = 1;
+    s_axi_araddr = REG_STATUS;
+    s_axi_rready = 1;
+    wait_ready("STATUS read at the end of the core reset", HS_AR);
+    s_axi_arvalid = 0;
+    wait_ready("STATUS read at the end of the core reset", HS_R);
+    if (s_axi_rresp !== OKAY || (s_axi_rdata & ST_DROPPED) != 0)
+      fail($sformatf("first read after the core reset: %s STATUS 0x%08h, expected OKAY and DROPPED clear",
+                     resp_name(s_axi_rresp), s_axi_rdata));
+    s_axi_rready = 0;
+    read_outstanding = 0;
+    expect_irq(0, "after the core reset");
+    reg_expect(REG_IRQ_ENABLE, 0);
+    reg_expect(REG_DROP_COUNT, 0);
+    reg_write(REG_IRQ_ENABLE, ST_DROPPED);
+    uplink_slot(6, 200);
+    reg_expect(REG_STATUS, ST_DROPPED, ST_DROPPED);
+    check_drop_count("drops after the core reset");
+    expect_irq(1, "drop after the core reset");
+    note("core reset: DROPPED cleared, set again by the next drop");
+    wait_core(200);
+  endtask
+
   // each run is its own process, which keeps every compiled process small
   bit go = 0;
 
@@ -2971,7 +3373,7 @@
     check_reference();
     note($sformatf("+test=%s, core period %0.4f ns, observation phase %0.3f ns", test_name, period_ns, obs_phase_ns));
     if (!(test_name inside {"workload", "fullscale", "conflicts", "solve_fail", "resets", "uplink", "obs_drift",
-                            "registers", "narrowband"})) begin
+                            "registers", "narrowband", "dropped"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -3054,5 +3456,13 @@
       end_of_run();
     end
   end
+
+  initial begin : dropped_run
+    wait (go);
+    if (test_name == "dropped") begin
+      run_dropped();
+      end_of_run();
+    end
+  end
 
 endmodule
