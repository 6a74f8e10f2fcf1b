--- a/design.json
+++ b/design.json
@@ -84,7 +84,8 @@
       "+test=obs_drift",
       "+test=registers",
       "+test=narrowband",
-      "+test=dropped"
+      "+test=dropped",
+      "+test=saturated"
     ]
   },
   "spec": "doc/plan.rst",
--- a/design_1474.json
+++ b/design_1474.json
@@ -84,7 +84,8 @@
       "+test=obs_drift",
       "+test=registers",
       "+test=narrowband",
-      "+test=dropped"
+      "+test=dropped",
+      "+test=saturated"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/hoylake_dpd_tb.sv
+++ b/tb/hoylake_dpd_tb.sv
@@ -42,7 +42,8 @@
   localparam logic [31:0] ST_DROPPED = 32'h0800;
   localparam logic [31:0] ST_OBS_LOST = 32'h1000;
   localparam logic [31:0] ST_SWAPPED = 32'h2000;
-  localparam logic [31:0] ST_STICKY = 32'h3F00;
+  localparam logic [31:0] ST_SATURATED = 32'h4000;
+  localparam logic [31:0] ST_STICKY = 32'h7F00;
 
   localparam int PH_IDLE = 0;
   localparam int PH_CAPTURE = 1;
@@ -386,8 +387,9 @@
     imag_sum += gain_real * q + gain_imag * i;
   endfunction
 
-  function automatic logic [31:0] act_ref(int snap, logic [31:0] x0, logic [31:0] x1, logic [31:0] x2,
-                                          output bit known);
+  // rounded components before saturation
+  function automatic void act_rounded(int snap, logic [31:0] x0, logic [31:0] x1, logic [31:0] x2,
+                                      output longint real_part, output longint imag_part, output bit known);
     int words [5];
     longint real_sum;
     longint imag_sum;
@@ -407,7 +409,20 @@
     add_branch(words[2], x2, real_sum, imag_sum);
     add_branch(words[3], x1, real_sum, imag_sum);
     add_branch(words[4], x2, real_sum, imag_sum);
-    return {16'(sat16((imag_sum + 512) >>> 10)), 16'(sat16((real_sum + 512) >>> 10))};
+    real_part = (real_sum + 512) >>> 10;
+    imag_part = (imag_sum + 512) >>> 10;
+  endfunction
+
+  function automatic logic [31:0] act_ref(int snap, logic [31:0] x0, logic [31:0] x1, logic [31:0] x2,
+                                          output bit known);
+    longint real_part;
+    longint imag_part;
+    act_rounded(snap, x0, x1, x2, real_part, imag_part, known);
+    return {16'(sat16(imag_part)), 16'(sat16(real_part))};
+  endfunction
+
+  function automatic bit clipped(longint value);
+    return value > 32767 || value < -32768;
   endfunction
 
   // bench arithmetic against the model
@@ -626,6 +641,11 @@
   logic        out_valid_h [0:HIST-1];
   logic [31:0] out_data_h [0:HIST-1];
   longint      obs_index_h [0:HIST-1];
+  int          clip_h [0:HIST-1];
+  longint      clip_count_h [0:HIST-1];
+  longint      unknown_count_h [0:HIST-1];
+  longint      clip_count;
+  longint      unknown_count;
   bit          check_on;
   longint      drops_expected;
   bit          drops_uncertain;
@@ -646,7 +666,12 @@
       out_valid_h[k] = 0;
       out_data_h[k] = 0;
       obs_index_h[k] = 0;
+      clip_h[k] = 0;
+      clip_count_h[k] = 0;
+      unknown_count_h[k] = 0;
     end
+    clip_count = 0;
+    unknown_count = 0;
   end
 
   function automatic int slot(longint edge_number);
@@ -695,8 +720,13 @@
     obs_index_h[e] = obs_next;
     if (tx_out_valid)
       outputs_valid++;
+    clip_h[e] = 0;
     if (check_on)
       check_output(cyc);
+    clip_count += (clip_h[e] == 1);
+    unknown_count += (clip_h[e] == 2);
+    clip_count_h[e] = clip_count;
+    unknown_count_h[e] = unknown_count;
   end
 
   initial begin
@@ -710,6 +740,20 @@
       samples_through_tables++;
   endfunction
 
+  // whether the matched output was clipped: 1 clipped, 0 not, 2 not known
+  function automatic void note_clip(longint now, int view, int match, logic [31:0] x0, logic [31:0] x1,
+                                    logic [31:0] x2);
+    longint real_part;
+    longint imag_part;
+    bit known;
+    if (view_bypass[view] != 0) begin
+      clip_h[slot(now)] = 0;
+      return;
+    end
+    act_rounded((match == 2) ? view_alt[view] : view_snap[view], x0, x1, x2, real_part, imag_part, known);
+    clip_h[slot(now)] = !known ? 2 : (clipped(real_part) || clipped(imag_part)) ? 1 : 0;
+  endfunction
+
   function automatic void check_output(longint now);
     longint      source;
     int          s;
@@ -755,6 +799,8 @@
     next_allowed = (view_now + 1 < view_from.size()) && (now >= view_from[view_now + 1]);
 
     if (uncertain) begin
+      if (tx_out_valid)
+        clip_h[slot(now)] = 2;
       if (tx_out_valid && out != x0 && view_bypass[view_now] != 0
           && !(next_allowed && view_bypass[view_now + 1] == 0))
         fail($sformatf("output %s next to a core reset is neither bypass of %s nor table output",
@@ -779,6 +825,7 @@
     if (match_now != 0) begin
       if (match_now == 2)
         view_used_alt[view_now] = 1;
+      note_clip(now, view_now, match_now, x0, x1, x2);
       count_checked();
       return;
     end
@@ -789,12 +836,15 @@
         view_seen[view_now] = now;
         if (match_next == 2)
           view_used_alt[view_now] = 1;
+        note_clip(now, view_now, match_next, x0, x1, x2);
         count_checked();
         return;
       end
     end
-    if (lag_uncertain && view_bypass[view_now] == 0)
+    if (lag_uncertain && view_bypass[view_now] == 0) begin
+      clip_h[slot(now)] = 2;
       return;
+    end
     kind = (view_bypass[view_now] != 0) ? "bypass" : "table";
     expected = (view_bypass[view_now] != 0) ? x0 : act_ref(view_snap[view_now], x0, x1, x2, known_now);
     fail($sformatf("tx_out %s at edge %0d for input %s, lags %s %s: %s view %0d expects %s", sample_text(out), now,
@@ -1169,8 +1219,16 @@
     repeat (cycles) @(posedge clk_fabric);
   endtask
 
+  // clip counts before the hand-over and at the response of the last clear_sticky
+  longint clips_before_clear;
+  longint clips_after_clear;
+  longint unknown_before_clear;
+
   task automatic clear_sticky();
     reg_write(REG_STATUS, ST_STICKY);
+    clips_before_clear = clip_count_h[slot(axi_issue_edge - 1)];
+    clips_after_clear = clip_count_h[slot(axi_done_edge)];
+    unknown_before_clear = unknown_count_h[slot(axi_issue_edge - 1)];
   endtask
 
   // bench copy of the state that decides the expected output
@@ -1489,6 +1547,27 @@
       fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h in mask 0x%08h", label, status, expected, mask));
   endtask
 
+  // clipped outputs seen by the monitor at edges first to last, -1 if any of them is not known
+  function automatic int clips_between(longint first, longint last);
+    if (unknown_count_h[slot(last)] != unknown_count_h[slot(first - 1)])
+      return -1;
+    return int'(clip_count_h[slot(last)] - clip_count_h[slot(first - 1)]);
+  endfunction
+
+  // SATURATED in a status just read, against the clips seen at tx_out since the last clear_sticky. It is not
+  // judged when a clip came while the clear or the read was under way, because the core takes each at an edge
+  // inside its access.
+  task automatic check_saturated(input string label, input logic [31:0] status);
+    longint between;
+    longint overlapping;
+    if (unknown_count_h[slot(axi_done_edge - 1)] != unknown_before_clear)
+      return;
+    between = clip_count_h[slot(axi_issue_edge)] - clips_after_clear;
+    overlapping = clip_count_h[slot(axi_done_edge - 1)] - clips_before_clear;
+    if (between > 0 || overlapping == 0)
+      expect_status(label, status, (between > 0) ? ST_SATURATED : 0, ST_SATURATED);
+  endtask
+
   // +test=workload
   task automatic run_workload();
     logic [31:0] status;
@@ -1601,7 +1680,8 @@
     else
       $display("FIGURE accumulate_cycles %0d", accumulate_end - accumulate_first);
     expect_status("adaptation end", status, ST_DONE | ST_SWAPPED | ((active_page != 0) ? 0 : ST_PAGE),
-                  ST_STICKY | ST_PAGE | 32'h1F);
+                  (ST_STICKY & ~ST_SATURATED) | ST_PAGE | 32'h1F);
+    check_saturated("adaptation end", status);
     active_page = 1 - active_page;
     page_snap[active_page] = new_snap;
     view_settle(fill_view, done_edge + LATENCY + 8);
@@ -1914,8 +1994,9 @@
     read_status(status);
     if (status[0])
       fail($sformatf("phase %0d after the held SWAP was answered", phase_of(status)));
-    expect_status("adaptation with conflicts", status,
-                  ST_DONE | ST_SWAPPED | ((active_page != 0) ? ST_PAGE : 0), ST_STICKY | ST_PAGE | 32'h1F);
+    expect_status("adaptation with conflicts", status, ST_DONE | ST_SWAPPED | ((active_page != 0) ? ST_PAGE : 0),
+                  (ST_STICKY & ~ST_SATURATED) | ST_PAGE | 32'h1F);
+    check_saturated("adaptation with conflicts", status);
     note($sformatf("model result: %0d of 640 gain parts saturated at Q2.10", conflicts_params[PAR_SATURATED]));
 
     // filled page, then the other page, entry by entry
@@ -2013,7 +2094,9 @@
     wait_idle(20000, status);
 
     fill_page = 1 - active_page;
-    expect_status(label, status, ST_DONE | ST_SWAPPED | ((fill_page != 0) ? ST_PAGE : 0), ST_STICKY | ST_PAGE | 32'h1F);
+    expect_status(label, status, ST_DONE | ST_SWAPPED | ((fill_page != 0) ? ST_PAGE : 0),
+                  (ST_STICKY & ~ST_SATURATED) | ST_PAGE | 32'h1F);
+    check_saturated(label, status);
     active_page = fill_page;
     page_snap[fill_page] = snap_from_words(tables);
 
@@ -2444,7 +2527,8 @@
     rst_obs_n <= 1;
     wait_idle(40, status);
     expect_status("observation reset in the capture", status, ST_ABORT | ST_OBS_LOST,
-                  ST_STICKY | 32'h1D);
+                  (ST_STICKY & ~ST_SATURATED) | 32'h1D);
+    check_saturated("observation reset in the capture", status);
     /*verilator unroll_disable*/
     for (int k = 0; k < 40; k++) begin
       read_status(status);
@@ -2547,7 +2631,8 @@
     clear_sticky();
     reg_write(REG_COMMAND, CMD_START);
     read_status(status);
-    expect_status("START in an uplink slot", status, ST_ABORT, ST_STICKY | 32'h1D);
+    expect_status("START in an uplink slot", status, ST_ABORT, (ST_STICKY & ~ST_SATURATED) | 32'h1D);
+    check_saturated("START in an uplink slot", status);
     uplink_level = 0;
     wait_core(5);
     tx_mode = TX_RANDOM;
@@ -2566,7 +2651,8 @@
     tx_mode = TX_RANDOM;
     wait_idle(40, status);
     expect_status("uplink in the capture", status, ST_ABORT | ((active_page != 0) ? ST_PAGE : 0),
-                  ST_STICKY | ST_PAGE | 32'h1D);
+                  (ST_STICKY & ~ST_SATURATED) | ST_PAGE | 32'h1D);
+    check_saturated("uplink in the capture", status);
     /*verilator unroll_disable*/
     for (int k = 0; k < 30; k++) begin
       read_status(status);
@@ -2611,7 +2697,8 @@
     if (accumulate_first < 0)
       fail($sformatf("first pass did not reach accumulate, STATUS 0x%08h", status));
     expect_status("second pass in an uplink slot", status, ST_ABORT | ((active_page != 0) ? ST_PAGE : 0),
-                  ST_STICKY | ST_PAGE | 32'h1D);
+                  (ST_STICKY & ~ST_SATURATED) | ST_PAGE | 32'h1D);
+    check_saturated("second pass in an uplink slot", status);
 
     // The span runs from the first poll that reads accumulate to the first that reads idle. Its lower bound shows
     // that the slot left the first accumulation whole, and the upper one that no second capture window ran.
@@ -2828,7 +2915,7 @@
     check_rw(REG_LAMBDA, 32'hFFFF_FFFF, 0);
     check_rw(REG_OBS_DELAY, 32'h0000_03FF, 0);
     check_rw(REG_SHIFT, 32'h0000_0077, 0);
-    check_rw(REG_IRQ_ENABLE, 32'h0000_3F00, 0);
+    check_rw(REG_IRQ_ENABLE, 32'h0000_7F00, 0);
     check_rw(REG_TABLE_ADDR, 32'h0000_073F, 0);
     check_rw(REG_CAPTURE_ADDR, 32'h0000_13FF, 0);
     reg_write(REG_CONTROL, 32'hFFFF_FFFF, OKAY, 4'b1110);
@@ -3355,6 +3442,539 @@
     wait_core(200);
   endtask
 
+  // +test=saturated
+  // The exact-cycle checks count from the core edge that takes a register access. An access accepted at fabric edge
+  // A with the slave idle (AR, or AW with W) is issued at the next fabric edge, and the core reads or writes the
+  // register two core edges after the issue (hoylake_dpd specification, section Fabric-to-core requests), at A + 4.
+  // The interface fixes no access latency, so these checks rest on that table and on the issue at the next edge.
+  localparam int ACCESS_EDGES = 4;
+  localparam int READ_RACE_FIRST = -4;
+  localparam int READ_RACE_SPAN = 9;
+  localparam int CLEAR_RACE_FIRST = -4;
+  localparam int CLEAR_RACE_SPAN = 11;
+  localparam logic [23:0] GAIN_NEAR_UNITY = 24'h000401;
+  localparam logic [23:0] GAIN_DOUBLE = 24'h0007FF;
+
+  longint      read_taken_edge;
+  logic [31:0] planned_data[$];
+
+  initial read_taken_edge = -1;
+
+  always @(posedge clk_fabric) begin : read_monitor
+    if (s_axi_arvalid && s_axi_arready)
+      read_taken_edge = cyc;
+  end
+
+  function automatic logic [31:0] iq(int i, int q);
+    return {16'(q), 16'(i)};
+  endfunction
+
+  // the same gain at every entry of table 0, the other tables zero
+  function automatic void flat_page(logic [23:0] gain);
+    for (int k = 0; k < PAGE_WORDS; k++)
+      page_buffer[k] = (k < ENTRIES) ? {8'h0, gain} : 32'h0;
+  endfunction
+
+  function automatic void plan_clear();
+    planned.delete();
+    planned_data.delete();
+  endfunction
+
+  function automatic void plan_sample(longint edge_number, logic [31:0] data);
+    planned.push_back(edge_number);
+    planned_data.push_back(data);
+  endfunction
+
+  // one valid sample with its planned data at each planned edge, and no valid sample between
+  task automatic send_samples();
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
+      tx_script.push_back({1'b1, planned_data[k]});
+      next++;
+    end
+    tx_mode = TX_SCRIPT;
+  endtask
+
+  function automatic logic [31:0] planned_at(longint edge_number);
+    foreach (planned[k])
+      if (planned[k] == edge_number)
+        return planned_data[k];
+    return 32'h0;
+  endfunction
+
+  // the planned samples left tx_out clipped exactly where the model clips them on the active page, and nothing else
+  // clipped around them
+  function automatic void check_planned_clips(string label);
+    longint real_part;
+    longint imag_part;
+    bit known;
+    bit clip;
+    int expected;
+    int seen;
+    longint last;
+    expected = 0;
+    foreach (planned[k]) begin
+      act_rounded(page_snap[active_page], planned_data[k], planned_at(planned[k] - 1), planned_at(planned[k] - 2),
+                  real_part, imag_part, known);
+      clip = !control_value[0] && (clipped(real_part) || clipped(imag_part));
+      if (!known || !out_valid_h[slot(planned[k] + LATENCY)] || clip_h[slot(planned[k] + LATENCY)] != int'(clip))
+        fail($sformatf("bench: %s: planned sample at edge %0d not seen at tx_out as the model has it", label,
+                       planned[k]));
+      expected += int'(clip);
+    end
+    last = planned[planned.size() - 1] + LATENCY + 20;
+    seen = clips_between(planned[0] + LATENCY - 20, (last < cyc) ? last : cyc - 1);
+    if (seen != expected)
+      fail($sformatf("bench: %s: %0d clipped outputs around the planned samples, %0d planned", label, seen,
+                     expected));
+  endfunction
+
+  // one sample after a gap on the active page, its rounded components checked against the planned ones, and
+  // SATURATED read afterwards
+  task automatic lone_sample(input string label, input int i, input int q, input longint want_real,
+                             input longint want_imag);
+    longint      real_part;
+    longint      imag_part;
+    bit          known;
+    bit          clip;
+    longint      edge_number;
+    logic [31:0] status;
+    act_rounded(page_snap[active_page], iq(i, q), 32'h0, 32'h0, real_part, imag_part, known);
+    if (!known || real_part != want_real || imag_part != want_imag)
+      fail($sformatf("bench: %s: the model rounds (%0d, %0d) to (%0d, %0d), planned (%0d, %0d)", label, i, q,
+                     real_part, imag_part, want_real, want_imag));
+    clip = clipped(real_part) || clipped(imag_part);
+    reg_write(REG_STATUS, ST_SATURATED);
+    reg_expect(REG_STATUS, 0, ST_SATURATED);
+    plan_clear();
+    edge_number = cyc + 8;
+    plan_sample(edge_number, iq(i, q));
+    send_samples();
+    wait_edge(edge_number + LATENCY + 4);
+    check_planned_clips(label);
+    if (out_data_h[slot(edge_number + LATENCY)] != iq(int'(sat16(real_part)), int'(sat16(imag_part))))
+      fail($sformatf("%s: tx_out %s, expected (%0d, %0d)", label, sample_text(out_data_h[slot(edge_number + LATENCY)]),
+                     sat16(real_part), sat16(imag_part)));
+    read_status(status);
+    expect_status(label, status, clip ? ST_SATURATED : 0, ST_SATURATED);
+  endtask
+
+  task automatic send_lone(input logic [31:0] sample, input string label);
+    longint edge_number;
+    plan_clear();
+    edge_number = cyc + 8;
+    plan_sample(edge_number, sample);
+    send_samples();
+    wait_edge(edge_number + LATENCY + 4);
+    check_planned_clips(label);
+  endtask
+
+  // STATUS read handed over at a fabric edge, with one clipped sample loaded into tx_out at the given offset from
+  // the core edge that takes the read
+  task automatic read_against_clip(input int offset, input logic [31:0] sample, output bit shown);
+    longint read_edge;
+    longint sample_edge;
+    reg_write(REG_STATUS, ST_SATURATED);
+    reg_expect(REG_STATUS, 0, ST_SATURATED);
+    next_fabric_edge(40, read_edge);
+    sample_edge = read_edge + ACCESS_EDGES + offset - (LATENCY - 1);
+    plan_clear();
+    plan_sample(sample_edge, sample);
+    send_samples();
+    axi_read_raw(REG_STATUS, read_edge);
+    if (axi_resp !== OKAY)
+      fail($sformatf("STATUS read against a clip at offset %0d answered %s", offset, resp_name(axi_resp)));
+    shown = (axi_rdata & ST_SATURATED) != 0;
+    wait_edge(sample_edge + LATENCY + 20);
+    if (read_taken_edge != read_edge)
+      fail($sformatf("bench: STATUS read planned for edge %0d taken at edge %0d", read_edge, read_taken_edge));
+    check_planned_clips($sformatf("clip at offset %0d from the read", offset));
+    reg_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
+  endtask
+
+  // SATURATED set by an early clip and cleared by a write handed over at a fabric edge, with a second clip loaded
+  // into tx_out at the given offset from the core edge that takes the write
+  task automatic clear_against_clip(input int offset, input logic [31:0] sample, output bit kept, output bit dipped);
+    longint      clear_edge;
+    logic [31:0] status;
+    next_fabric_edge(60, clear_edge);
+    plan_clear();
+    plan_sample(clear_edge + ACCESS_EDGES - 40 - (LATENCY - 1), sample);
+    plan_sample(clear_edge + ACCESS_EDGES + offset - (LATENCY - 1), sample);
+    send_samples();
+    fork
+      axi_write_raw(REG_STATUS, ST_SATURATED, 4'hF, clear_edge);
+      begin
+        wait_edge(clear_edge - 2);
+        if (irq !== 1'b1)
+          fail($sformatf("irq low before the clear at offset %0d, with SATURATED set and enabled", offset));
+        irq_low_seen = 0;
+        irq_watch = 1;
+      end
+    join
+    if (axi_resp !== OKAY)
+      fail($sformatf("write-1-to-clear of SATURATED answered %s", resp_name(axi_resp)));
+    wait_edge(clear_edge + ACCESS_EDGES + offset + 40);
+    irq_watch = 0;
+    dipped = irq_low_seen;
+    if (write_taken_edge != clear_edge)
+      fail($sformatf("bench: write-1-to-clear planned for edge %0d taken at edge %0d", clear_edge, write_taken_edge));
+    check_planned_clips($sformatf("clip at offset %0d from the clear", offset));
+    read_status(status);
+    kept = (status & ST_SATURATED) != 0;
+  endtask
+
+  task automatic run_saturated();
+    logic [31:0] status;
+    longint      first;
+    longint      uplink_edge;
+    int          view;
+    int          clips;
+    int          set_count;
+    int          clear_count;
+    bit          shown [READ_RACE_SPAN];
+    bit          kept [CLEAR_RACE_SPAN];
+    bit          dipped [CLEAR_RACE_SPAN];
+    string       shown_text;
+    string       kept_text;
+    string       dipped_text;
+    int          values [5] = '{32767, -32768, 0, 16384, -16385};
+
+    watchdog_limit = 120000;
+    init_common();
+    sweep_has_file = 0;
+    obs_mode = OBS_RANDOM;
+    tx_mode = TX_IDLE;
+    wait_obs_running();
+    reg_expect(REG_STATUS, 0, ST_SATURATED);
+    reg_expect(REG_IRQ_ENABLE, 0);
+
+    // twice unity on page 1, made active, and a gain just above unity on page 0
+    flat_page(GAIN_DOUBLE);
+    write_shadow_page(page_buffer);
+    swap_pages();
+    flat_page(GAIN_NEAR_UNITY);
+    write_shadow_page(page_buffer);
+
+    // IRQ_ENABLE bit 14 reads back
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_expect(REG_IRQ_ENABLE, ST_STICKY);
+    reg_write(REG_IRQ_ENABLE, ST_SATURATED);
+    reg_expect(REG_IRQ_ENABLE, ST_SATURATED);
+
+    // bypass: corner values alone and back to back, then full-scale random samples, and no set
+    clear_sticky();
+    irq_high_seen = 0;
+    irq_watch = 1;
+    plan_clear();
+    first = cyc + 10;
+    foreach (values[a])
+      foreach (values[b]) begin
+        plan_sample(first, iq(values[a], values[b]));
+        plan_sample(first + 1, iq(values[b], values[a]));
+        plan_sample(first + 3, iq(values[a], values[b]));
+        first += 6;
+      end
+    send_samples();
+    wait_edge(first + LATENCY + 4);
+    check_planned_clips("corner values in bypass");
+    tx_amplitude = 32767;
+    tx_gap_percent = 10;
+    tx_mode = TX_RANDOM;
+    wait_core(2000);
+    tx_mode = TX_IDLE;
+    wait_core(LATENCY + 8);
+    irq_watch = 0;
+    read_status(status);
+    expect_status("bypass, full-scale samples", status, 0, ST_SATURATED);
+    if (irq_high_seen)
+      fail("irq rose in bypass with only SATURATED enabled");
+    note("bypass: no SATURATED from corner values and full-scale samples");
+
+    // through the tables, then bypass again in mid-stream
+    set_control(0);
+    tx_mode = TX_RANDOM;
+    first = cyc;
+    wait_core(400);
+    clips = clips_between(first, cyc - 1);
+    read_status(status);
+    expect_status("full-scale samples through the tables", status, ST_SATURATED, ST_SATURATED);
+    expect_irq(1, "clips through the tables");
+    set_control(CTRL_BYPASS);
+    wait_core(LATENCY + 20);
+    reg_write(REG_STATUS, ST_SATURATED);
+    expect_irq(0, "SATURATED cleared, bypass");
+    wait_core(1000);
+    tx_mode = TX_IDLE;
+    wait_core(LATENCY + 8);
+    read_status(status);
+    expect_status("bypass set in mid-stream", status, 0, ST_SATURATED);
+    if (clips < 50)
+      fail($sformatf("bench: only %0d clipped outputs in 400 cycles through the tables", clips));
+    note($sformatf("%0d of the outputs through the tables clipped, none in bypass", clips));
+
+    // each component, above and at full scale, on a gain of 1025/1024
+    swap_pages();
+    set_control(0);
+    lone_sample("I clipped high", 32736, 0, 32768, 0);
+    lone_sample("I at full scale", 32735, 0, 32767, 0);
+    lone_sample("I clipped low", -32737, 0, -32769, 0);
+    lone_sample("I at negative full scale", -32736, 0, -32768, 0);
+    lone_sample("Q clipped high", 0, 32736, 0, 32768);
+    lone_sample("Q at full scale", 0, 32735, 0, 32767);
+    lone_sample("Q clipped low", 0, -32737, 0, -32769);
+    lone_sample("Q at negative full scale", 0, -32736, 0, -32768);
+    lone_sample("I and Q at full scale", 32735, -32736, 32767, -32768);
+    lone_sample("I clipped, Q at full scale", -32737, 32735, -32769, 32767);
+    lone_sample("I and Q clipped", 32767, -32768, 32799, -32800);
+    note("SATURATED set by a clip of I, of Q and of both, and not by a rounded value of 32767 or -32768");
+
+    // only the write-1-to-clear of bit 14 clears it
+    reg_write(REG_STATUS, ST_STICKY & ~ST_SATURATED);
+    reg_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
+    reg_write(REG_STATUS, ST_SATURATED);
+    reg_expect(REG_STATUS, 0, ST_SATURATED);
+    swap_pages();
+    wait_core(LATENCY + 20);
+    send_lone(iq(20000, -300), "clip with SWAPPED set");
+    reg_expect(REG_STATUS, ST_SATURATED | ST_SWAPPED, ST_SATURATED | ST_SWAPPED);
+    reg_write(REG_STATUS, ST_SATURATED);
+    reg_expect(REG_STATUS, ST_SWAPPED, ST_SATURATED | ST_SWAPPED);
+    reg_write(REG_STATUS, ST_SWAPPED);
+    note("SATURATED cleared by its write-1-to-clear alone");
+
+    // irq from SATURATED only with its enable
+    reg_write(REG_IRQ_ENABLE, ST_STICKY & ~ST_SATURATED);
+    clear_sticky();
+    read_status(status);
+    expect_status("before the enable test", status, 0, ST_STICKY);
+    irq_high_seen = 0;
+    irq_watch = 1;
+    send_lone(iq(-300, 25000), "clip with bit 14 not enabled");
+    wait_fabric(20);
+    irq_watch = 0;
+    if (irq_high_seen)
+      fail("irq rose with SATURATED set and IRQ_ENABLE bit 14 clear");
+    reg_expect(REG_STATUS, ST_SATURATED, ST_STICKY);
+    reg_write(REG_IRQ_ENABLE, ST_SATURATED);
+    expect_irq(1, "SATURATED set and enabled");
+    reg_write(REG_STATUS, ST_STICKY & ~ST_SATURATED);
+    expect_irq(1, "other sticky bits cleared");
+    reg_write(REG_STATUS, ST_SATURATED);
+    expect_irq(0, "SATURATED cleared");
+    irq_high_seen = 0;
+    irq_watch = 1;
+    send_lone(iq(1000, -2000), "sample without a clip");
+    wait_fabric(20);
+    irq_watch = 0;
+    if (irq_high_seen)
+      fail("irq rose after SATURATED was cleared, with no clip");
+    send_lone(iq(-30000, -30000), "clip with the enable set");
+    expect_irq(1, "clip with the enable already set");
+    reg_write(REG_IRQ_ENABLE, 0);
+    expect_irq(0, "enable cleared with SATURATED set");
+    reg_write(REG_IRQ_ENABLE, ST_SATURATED);
+    expect_irq(1, "enable set again");
+    reg_write(REG_STATUS, ST_SATURATED);
+    expect_irq(0, "SATURATED cleared");
+    note("irq follows SATURATED and IRQ_ENABLE bit 14");
+
+    // the first STATUS read to show a clip is the one that the core takes at the edge that loads tx_out with it
+    /*verilator unroll_disable*/
+    for (int k = 0; k < READ_RACE_SPAN; k++)
+      read_against_clip(READ_RACE_FIRST + k, iq(30000, -30000), shown[k]);
+    shown_text = "";
+    for (int k = 0; k < READ_RACE_SPAN; k++) begin
+      shown_text = {shown_text, shown[k] ? "1" : "0"};
+      if (shown[k] != (READ_RACE_FIRST + k <= 0))
+        fail($sformatf("clip loaded into tx_out at offset %0d from the core edge of a STATUS read: SATURATED read %s",
+                       READ_RACE_FIRST + k, shown[k] ? "set" : "clear"));
+    end
+    note($sformatf("clip loaded into tx_out at offsets %0d to %0d from the read's core edge: SATURATED read %s",
+                   READ_RACE_FIRST, READ_RACE_FIRST + READ_RACE_SPAN - 1, shown_text));
+
+    // a clip against the write-1-to-clear of SATURATED, over a span of core edges around the clear
+    reg_write(REG_IRQ_ENABLE, ST_SATURATED);
+    /*verilator unroll_disable*/
+    for (int k = 0; k < CLEAR_RACE_SPAN; k++)
+      clear_against_clip(CLEAR_RACE_FIRST + k, iq(-30000, 30000), kept[k], dipped[k]);
+    kept_text = "";
+    dipped_text = "";
+    for (int k = 0; k < CLEAR_RACE_SPAN; k++) begin
+      kept_text = {kept_text, kept[k] ? "1" : "0"};
+      dipped_text = {dipped_text, dipped[k] ? "1" : "0"};
+    end
+    note($sformatf("clip at offsets %0d to %0d from the clear's core edge: SATURATED kept %s, irq fell %s",
+                   CLEAR_RACE_FIRST, CLEAR_RACE_FIRST + CLEAR_RACE_SPAN - 1, kept_text, dipped_text));
+
+    // A clip before the clear's edge is cleared and irq falls. The clip at that edge keeps SATURATED, and irq
+    // never falls. One after it keeps SATURATED too, and from three edges on irq is seen low between the two.
+    for (int k = 0; k < CLEAR_RACE_SPAN; k++) begin
+      if (kept[k] != (CLEAR_RACE_FIRST + k >= 0))
+        fail($sformatf("clip at offset %0d from the write-1-to-clear: SATURATED %s", CLEAR_RACE_FIRST + k,
+                       kept[k] ? "kept" : "cleared"));
+      if (CLEAR_RACE_FIRST + k < 0 && !dipped[k])
+        fail($sformatf("clip at offset %0d, before the clear: irq did not fall", CLEAR_RACE_FIRST + k));
+      if (CLEAR_RACE_FIRST + k == 0 && dipped[k])
+        fail("clip in the cycle of the write-1-to-clear: irq fell");
+      if (CLEAR_RACE_FIRST + k >= 3 && !dipped[k])
+        fail($sformatf("clip at offset %0d, after the clear: irq never fell", CLEAR_RACE_FIRST + k));
+    end
+
+    // bursts of random samples through the fullscale case's tables, each read against the testbench's own clips
+    for (int k = 0; k < PAGE_WORDS; k++)
+      page_buffer[k] = fullscale_tables[k];
+    write_shadow_page(page_buffer);
+    swap_pages();
+    wait_core(LATENCY + 20);
+    set_count = 0;
+    clear_count = 0;
+    /*verilator unroll_disable*/
+    for (int trial = 0; trial < 40; trial++) begin
+      reg_write(REG_STATUS, ST_SATURATED);
+      reg_expect(REG_STATUS, 0, ST_SATURATED);
+      first = cyc;
+      tx_amplitude = 10000 + 600 * (trial % 20);
+      tx_gap_percent = 30;
+      tx_mode = TX_RANDOM;
+      wait_core(12);
+      tx_mode = TX_IDLE;
+      wait_core(LATENCY + 8);
+      clips = clips_between(first, cyc - 1);
+      read_status(status);
+      if (clips < 0)
+        fail($sformatf("bench: burst %0d: outputs not known", trial));
+      else
+        expect_status($sformatf("burst %0d with %0d clipped outputs", trial, clips), status,
+                      (clips > 0) ? ST_SATURATED : 0, ST_SATURATED);
+      if (clips > 0)
+        set_count++;
+      else
+        clear_count++;
+    end
+    if (set_count < 8 || clear_count < 8)
+      fail($sformatf("bench: %0d bursts clipped and %0d did not, too few of one kind", set_count, clear_count));
+    note($sformatf("random bursts through the fullscale tables: %0d with a clip, %0d without", set_count,
+                   clear_count));
+
+    // clips in the last samples before an uplink slot, then nothing while the actuator clock is stopped; the SWAP
+    // in the slot brings back twice unity, which a core reset leaves active
+    swap_pages();
+    flat_page(GAIN_DOUBLE);
+    write_shadow_page(page_buffer);
+    reg_write(REG_IRQ_ENABLE, ST_SATURATED);
+    clear_sticky();
+    wait_core(LATENCY + 20);
+    plan_clear();
+    first = cyc + 10;
+    for (int k = 0; k < 12; k++)
+      plan_sample(first + k, {random_part(1000), random_part(1000)});
+    plan_sample(first + 12, iq(17000, 100));
+    plan_sample(first + 13, iq(-200, -17000));
+    plan_sample(first + 14, iq(32767, -32768));
+    uplink_edge = first + 15;
+    send_samples();
+    while (cyc < uplink_edge - 1)
+      @(negedge clk_core);
+    uplink_level = 1;
+    tx_amplitude = 32767;
+    tx_gap_percent = 0;
+    tx_mode = TX_RANDOM;
+    wait_core(60);
+    if (uplink_h[slot(uplink_edge - 1)] || !uplink_h[slot(uplink_edge)])
+      fail($sformatf("bench: uplink slot planned to begin at edge %0d", uplink_edge));
+    check_planned_clips("last samples before the slot");
+    read_status(status);
+    expect_status("clips before the slot, clock stopped", status, ST_SATURATED, ST_SATURATED);
+    expect_irq(1, "clips before the slot");
+    wait_core(100);
+    reg_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
+    reg_write(REG_STATUS, ST_SATURATED);
+    expect_irq(0, "SATURATED cleared in the slot");
+    irq_high_seen = 0;
+    irq_watch = 1;
+    reg_expect(REG_STATUS, 0, ST_SATURATED);
+    swap_pages();
+    wait_core(200);
+    reg_expect(REG_STATUS, 0, ST_SATURATED);
+    @(negedge clk_core);
+    tx_mode = TX_IDLE;
+    wait_core(2);
+    uplink_level = 0;
+    wait_core(6);
+    tx_amplitude = 1000;
+    tx_mode = TX_RANDOM;
+    first = cyc;
+    wait_core(300);
+    tx_mode = TX_IDLE;
+    wait_core(LATENCY + 8);
+    irq_watch = 0;
+    if (clips_between(first, cyc - 1) != 0)
+      fail("bench: small samples after the slot clipped");
+    reg_expect(REG_STATUS, 0, ST_SATURATED);
+    if (irq_high_seen)
+      fail("irq rose in or after the slot with SATURATED cleared and no clip");
+    note("clips before an uplink slot set SATURATED, nothing set it while the actuator clock was stopped");
+
+    // core reset alone, every sample clipping, then a STATUS read presented at the first fabric edge after it. The
+    // reset is held for four core cycles, the shortest that the interface allows, so that the saturation stage still
+    // holds clipped sums of samples that the reset cut off when it ends.
+    tx_seq[0] = iq(30000, -30000);
+    tx_seq[1] = iq(-32768, 32767);
+    tx_seq[2] = iq(20000, 25000);
+    tx_seq[3] = iq(-25000, -20000);
+    tx_period = 4;
+    tx_base = cyc;
+    tx_mode = TX_SEQ;
+    wait_core(200);
+    reg_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
+    expect_irq(1, "SATURATED set before the core reset");
+    @(negedge clk_fabric);
+    view = view_push(1, page_snap[0]);
+    rst_core_n <= 0;
+    wait_core(4);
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
+    if (s_axi_rresp !== OKAY || (s_axi_rdata & ST_SATURATED) != 0)
+      fail($sformatf("first read after the core reset: %s STATUS 0x%08h, expected OKAY and SATURATED clear",
+                     resp_name(s_axi_rresp), s_axi_rdata));
+    s_axi_rready = 0;
+    read_outstanding = 0;
+    expect_irq(0, "after the core reset");
+    reg_expect(REG_IRQ_ENABLE, 0);
+    reg_write(REG_IRQ_ENABLE, ST_SATURATED);
+    wait_core(300);
+    reg_expect(REG_STATUS, 0, ST_SATURATED);
+    expect_irq(0, "bypass after the core reset");
+    first = cyc;
+    set_control(0);
+    wait_core(100);
+    reg_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
+    if (clips_between(first, cyc - 1) <= 0)
+      fail("bench: no clipped output through the tables after the core reset");
+    expect_irq(1, "clip after the core reset");
+    tx_mode = TX_IDLE;
+    note("core reset: SATURATED cleared, set again by the next clip");
+    wait_core(100);
+  endtask
+
   // each run is its own process, which keeps every compiled process small
   bit go = 0;
 
@@ -3373,7 +3993,7 @@
     check_reference();
     note($sformatf("+test=%s, core period %0.4f ns, observation phase %0.3f ns", test_name, period_ns, obs_phase_ns));
     if (!(test_name inside {"workload", "fullscale", "conflicts", "solve_fail", "resets", "uplink", "obs_drift",
-                            "registers", "narrowband", "dropped"})) begin
+                            "registers", "narrowband", "dropped", "saturated"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -3464,5 +4084,13 @@
       end_of_run();
     end
   end
+
+  initial begin : saturated_run
+    wait (go);
+    if (test_name == "saturated") begin
+      run_saturated();
+      end_of_run();
+    end
+  end
 
 endmodule
