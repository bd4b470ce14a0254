--- a/tb/balsa_me_tb.sv
+++ b/tb/balsa_me_tb.sv
@@ -2022,44 +2022,129 @@
       fail($sformatf("edge trial anchor %0d offset %0d: %0d withdrawals", anchor, actual, blk_withdrawn[id]));
   endtask
 
-  // Block A waits at the port naming slot 0 while block B, planted in slot 2
-  // and never on slot 0, is searched. Slot 0 is invalidated at the edge where A
-  // transfers (lead 0), or one edge after it (lead 1). Returns the cycles from
-  // A's transfer to B's result.
+  // Block A waits at the port naming slot 0 while block B, planted in slot 2, is
+  // searched, and block C waits behind B when third is not empty. Slot 0 is
+  // invalidated exactly progress_cycles after A's result is presented, and
+  // res_ready rises so that A can transfer lead edges before that edge (1 before,
+  // 0 at, negative after it, when A is withdrawn). Returns B's result edge counted
+  // from A's transfer (delay) and from the invalidation edge (after).
   task automatic repeat_trial(int centre, int progress_cycles, int lead, int gen, logic [3:0] request,
-                              output int delay);
-    int     a;
-    int     b;
-    int     target;
-    int     edge_at;
-    longint access;
+                              logic [3:0] third, int second_frame, bit b_requeued, bit reset_after,
+                              output int delay, output int after);
+    int          a;
+    int          b;
+    int          c;
+    int          offer;
+    int          shift;
+    int          edge_at;
+    int          status;
+    logic [31:0] data;
+    longint      access;
+    delay = -1;
+    after = -1;
     fw_slot(0, 500, 1'b1, 1'b0, 1'b0, gen);
     start_source(4'h1, centre - 2);
     wait_cycles(400);
+    while (win_col_next[0] <= centre + 2)
+      @(posedge clk);
+    wait_cycles(20);
     res_mode = 2;
     a = planted_block(centre, 4'h1, 0, 0, 8);
     b = planted_block(centre, request, 2, 0, 8);
-    send(a);
-    send(b);
-    wait_presented(a, 20000, "repeat trial");
-    target = cycle + progress_cycles;
+    c = (third != 0) ? planted_block(centre, third, 2, 0, 8) : -1;
+
+    // aim the invalidation edge from the offer, as calibration measured
+    offer  = cycle + 60;
     access = -1;
-    while (access < 0) begin
-      access = find_access(target);
-      target++;
+    shift  = 0;
+    while (access < 0 && shift < 8) begin
+      access = find_access(offer + shift + load_offset + load_latency + 1 + progress_cycles);
+      if (access < 0)
+        shift++;
+    end
+    if (access < 0) begin
+      fail($sformatf("repeat trial: no access edge for progress %0d", progress_cycles));
+      return;
     end
+    blk_offer[a] = offer + shift;
+    send(a);
+    send(b);
+    if (c >= 0)
+      send(c);
     edge_at    = core_edge_after(access + apb_ps) + edge_count;
     ready_from = edge_at - 1 - lead;
     res_mode   = 4;
+    wait_presented(a, 20000, "repeat trial");
+    if (edge_at - blk_present_cycle[a] != progress_cycles)
+      fail($sformatf("repeat trial: invalidation aimed %0d cycles after A's result, not %0d",
+                     edge_at - blk_present_cycle[a], progress_cycles));
+
+    // Core reset: the window source stops first so that no column is cut, and
+    // res_ready falls after A's transfer so that B's result waits into the reset.
+    if (reset_after) begin
+      while (cycle < edge_at - 300)
+        @(posedge clk);
+      win_on = '0;
+      while (win_valid)
+        @(posedge clk);
+      fork
+        begin
+          while (now_ps() < access - apb_ps)
+            @(posedge apb_clk);
+          apb_opens_inval = 1'b1;
+          apb_inval_mask  = lost_mask(500);
+          apb_access(1'b1, ADDR_LOST_FRAME, 32'd500, data, status);
+          apb_opens_inval = 1'b0;
+          if (status > 1 || inval_edge != edge_at)
+            fail($sformatf("lost frame before the core reset: status %0d, edge %0d aimed at %0d", status, inval_edge,
+                           edge_at));
+        end
+        begin
+          while (cycle < edge_at)
+            @(negedge clk);
+          res_mode = 2;
+          core_reset(40, 1'b0);
+        end
+      join
+      inval_busy = 1'b0;
+      if (core_reset_fall != edge_at + 1)
+        fail($sformatf("rst_n fell in cycle %0d, not in the cycle after edge %0d", core_reset_fall, edge_at));
+      wait_core_ready("core reset after the invalidation edge");
+      apb_expect(ADDR_STATUS, 32'h0, 32'h0000_017F, "STATUS after the core reset");
+      res_mode = 0;
+      if (blk_done_cycle[a] != edge_at || blk_result[a][61] || blk_result[a][9:8] != 2'd0)
+        fail($sformatf("reset trial: A transferred at edge %0d, aimed at %0d: %s", blk_done_cycle[a], edge_at,
+                       describe(blk_result[a])));
+      if (blk_state[b] != DROPPED)
+        fail($sformatf("reset trial: block B left a result across the core reset: %s", describe(blk_result[b])));
+      return;
+    end
+
     lost_frame_at(access, 500);
     win_on[0] = 1'b0;
-    wait_idle(20000, "repeat trial");
+    if (second_frame >= 0) begin
+      while (cycle < edge_at + 1200)
+        @(posedge clk);
+      fw_lost_frame(second_frame);
+    end
+    wait_idle(40000, "repeat trial");
     res_mode = 0;
-    if (blk_done_cycle[a] != edge_at - lead)
+
+    // A stands when it transfers at the edge or before it, and is withdrawn otherwise
+    if (lead >= 0 && (blk_done_cycle[a] != edge_at - lead || blk_withdrawn[a] != 0))
       fail($sformatf("repeat trial: block A transferred at edge %0d, aimed at %0d", blk_done_cycle[a], edge_at - lead));
-    if (blk_result[a][61] || blk_result[a][9:8] != 2'd0 || blk_result[b][61])
-      fail($sformatf("repeat trial: %s, then %s", describe(blk_result[a]), describe(blk_result[b])));
+    if (lead < 0 && blk_withdrawn[a] != 1)
+      fail($sformatf("repeat trial: block A withdrawn %0d times, ready %0d edges after the invalidation",
+                     blk_withdrawn[a], -lead));
+    if (blk_result[a][61] != (lead < 0) || (lead >= 0 && blk_result[a][9:8] != 2'd0))
+      fail($sformatf("repeat trial lead %0d: block A %s", lead, describe(blk_result[a])));
+    if (blk_result[b][61] != b_requeued)
+      fail($sformatf("repeat trial lead %0d: block B %s, requeued should be %0d", lead, describe(blk_result[b]),
+                     b_requeued));
+    if (c >= 0 && (!blk_result[c][61] || blk_result[c][60:57] != 4'h4))
+      fail($sformatf("repeat trial: block C %s", describe(blk_result[c])));
     delay = blk_present_cycle[b] - blk_done_cycle[a];
+    after = blk_present_cycle[b] - edge_at;
   endtask
 
   // Lost-frame and slot writes back to back while the searched block reads:
@@ -2127,7 +2212,8 @@
     int missing;
     int requeued;
     int stood;
-    int delay [3][2];
+    int delay [5][3];
+    int after [5][3];
     int hits;
     int write_min;
     int write_max;
@@ -2178,12 +2264,14 @@
     $display("edges sweep: offsets %0d to %0d from the last row, %0d to %0d from the result load (ready low and high), %0d missing; %0d re-queued, %0d stood, %0d withdrawals, %0d edges checked",
              first[0], last[0], first[1], last[1], missing, requeued, stood, withdrawals, edge_checks);
 
-    // repeated search: transfer at the invalidation edge against one edge before it
+    // repeated search: A transfers at the invalidation edge (k 0), one edge
+    // before it (k 1), or one edge after it (k 2), when it is withdrawn
     for (int p = 0; p < 2; p++)
-      for (int lead = 0; lead < 2; lead++) begin
+      for (int k = 0; k < 3; k++) begin
         centre++;
         gen++;
-        repeat_trial(centre, (p == 0) ? 1200 : 3400, lead, gen, 4'h4, delay[p][lead]);
+        repeat_trial(centre, (p == 0) ? 1200 : 3400, (k == 2) ? -1 : k, gen, 4'h4, 4'h0, -1, 1'b0, 1'b0,
+                     delay[p][k], after[p][k]);
       end
 
     // the same with three slots searched, slots 1 and 3 valid for it alone
@@ -2191,15 +2279,24 @@
       fw_slot(s, 10 + s, 1'b1, 1'b1, 1'b1, gen + 100 + s);
       start_source(4'b1 << s, centre - 1);
     end
-    for (int lead = 0; lead < 2; lead++) begin
+    for (int k = 0; k < 3; k++) begin
       centre++;
       gen++;
-      repeat_trial(centre, 8800, lead, gen, 4'hE, delay[2][lead]);
+      repeat_trial(centre, 8800, (k == 2) ? -1 : k, gen, 4'hE, 4'h0, -1, 1'b0, 1'b0, delay[2][k], after[2][k]);
     end
     for (int s = 1; s < 4; s += 2) begin
       fw_slot(s, 10 + s, 1'b0, 1'b1, 1'b1, 0);
       win_on[s] = 1'b0;
     end
+
+    // A transfer at the invalidation edge counts as made before it, so it affects
+    // no block here, and the next result can load at that transfer edge. Against
+    // the trial one edge earlier the next result may therefore come one edge
+    // later, which is the edge by which the transfer moved, and never more.
+    for (int p = 0; p < 3; p++)
+      if (after[p][0] > after[p][1] + 1)
+        fail($sformatf("repeated search: a transfer at the invalidation edge delays the next block's result by %0d cycles beyond the trial one edge earlier (case %0d)",
+                       after[p][0] - after[p][1] - 1, p));
     $display("edges repeat: next block's result %0d cycles after a transfer at the invalidation edge, %0d one edge earlier (search under way)",
              delay[0][0], delay[0][1]);
     $display("edges repeat: next block's result %0d cycles after a transfer at the invalidation edge, %0d one edge earlier (search finished)",
@@ -2207,6 +2304,41 @@
     $display("edges repeat: next block's result %0d cycles after a transfer at the invalidation edge, %0d one edge earlier (three slots, search finished)",
              delay[2][0], delay[2][1]);
     $display("FIGURE repeated_search_cycles %0d", delay[2][0] - delay[2][1]);
+    $display("edges repeat: next block's result %0d, %0d and %0d cycles after the invalidation edge with a withdrawal (search under way, finished, three slots)",
+             after[0][2], after[1][2], after[2][2]);
+
+    // next block's set holds slot 0: its result stands only when it waits at the
+    // port at the edge; A is withdrawn in the last trial, ready low for 40 edges
+    for (int k = 0; k < 3; k++) begin
+      centre++;
+      gen++;
+      repeat_trial(centre, 5800, (k == 2) ? -40 : k, gen, 4'h5, 4'h0, -1, k != 1, 1'b0, delay[3][k], after[3][k]);
+    end
+
+    // second lost frame while B is searched again: C behind B loses slot 3, and
+    // B, older than C, keeps its result edge
+    centre++;
+    gen++;
+    fw_slot(3, 400, 1'b1, 1'b0, 1'b0, gen + 100);
+    repeat_trial(centre, 5800, 0, gen, 4'h5, 4'hC, 400, 1'b1, 1'b0, delay[4][0], after[4][0]);
+    if (after[4][0] != after[3][0])
+      fail($sformatf("second lost frame moved the re-queued block's result from %0d to %0d cycles after the first edge",
+                     after[3][0], after[4][0]));
+    $display("edges repeat: set holding slot 0, next block's result %0d cycles after the invalidation edge at the transfer, %0d one edge earlier, %0d with a withdrawal, %0d with a second lost frame",
+             after[3][0], after[3][1], after[3][2], after[4][0]);
+
+    // core reset pin falls in the cycle after the edge at which A transfers, with
+    // B's result waiting; then a new block on slot 2 alone
+    centre++;
+    gen++;
+    repeat_trial(centre, 3400, 0, gen, 4'h4, 4'h0, -1, 1'b0, 1'b1, delay[4][1], after[4][1]);
+    centre++;
+    gen++;
+    fw_slot(2, 50, 1'b1, 1'b1, 1'b1, gen + 100);
+    start_source(4'h4, centre - 2);
+    wait_cycles(400);
+    send(planted_block(centre, 4'h4, 2, 0, 8));
+    wait_idle(20000, "after the core reset");
 
     // generation count: back-to-back writes while candidates are in flight
     write_min   = 1 << 30;
