diff --git a/tb/haboob_bench_pkg.sv b/tb/haboob_bench_pkg.sv
index 0ae8d9a..7e08fe9 100644
--- a/tb/haboob_bench_pkg.sv
+++ b/tb/haboob_bench_pkg.sv
@@ -158,6 +158,20 @@ package haboob_bench_pkg;
     int last_progress = 0;
     int ahead = 1;
 
+    // out_ready held low: throughout while ready_hold is set, and for stall_cycles from the
+    // edge at which a collective has stall_left[c % size] records to go, terminator included
+    bit ready_hold = 1'b0;
+    int stall_left [$];
+    int stall_cycles = 0;
+    int stall_until = -1;
+    int stall_collective = -1;
+    int stalls_applied = 0;
+
+    // collective summary: run elements taken since the last terminator or core reset
+    int summary_runs_seen = 0;
+    int summaries_checked = 0;
+    int summaries_with_error = 0;
+
     // run latency: edges of the pops whose records have not left egress, the last edge with
     // out_ready low, the previous record's edge and whether it waited on out_ready
     int latency_pop_edge [$];
@@ -300,7 +314,7 @@ package haboob_bench_pkg;
           else collective_elements[c]++;
         end
         REC_OUTPUT, REC_OUT_TERM: begin
-          expect_data.push_back(kind == REC_OUT_TERM ? '0 : record[ELEM_W-1:0]);
+          expect_data.push_back(record[ELEM_W-1:0]);
           expect_last.push_back(kind == REC_OUT_TERM);
           expect_pops.push_back(0);
           collective_outputs[c]++;
@@ -316,6 +330,8 @@ package haboob_bench_pkg;
 
     function void finish_run();
       report_latency();
+      $display("summaries: %0d terminators checked, %0d with ERROR, %0d egress stalls at a collective end",
+               summaries_checked, summaries_with_error, stalls_applied);
       if (errors == 0) $display("BENCH PASS");
       else $display("BENCH FAIL %0d errors", errors);
       $finish;
@@ -402,10 +418,21 @@ package haboob_bench_pkg;
       for (int e = collective_first_output[c]; e < collective_first_output[c] + collective_outputs[c]; e++)
         if (!expect_last[e]) expect_pops[e] = count.exists(expect_data[e][31:0]) ? count[expect_data[e][31:0]] : 0;
       collective_live_count[c] = $countones(collective_live[c]);
+      begin
+        logic [ELEM_W-1:0] word = expect_data[collective_first_output[c] + collective_outputs[c] - 1];
+        logic [ELEM_W-1:0] own = summary_word(collective_outputs[c] - 1, collective_protocol[c] > 0);
+        if (word !== own)
+          fail($sformatf("case collective %0d: terminator holds RUNS=%0d ERROR=%0d, its records give RUNS=%0d ERROR=%0d",
+                         c, word[31:0], word[32], own[31:0], own[32]));
+      end
       if (collective_live[c] != collective_mask[c])
         fail($sformatf("case collective %0d: terminators from %h but enables %h", c, collective_live[c], collective_mask[c]));
     endfunction
 
+    function logic [ELEM_W-1:0] summary_word(int runs, bit error);
+      return {{(ELEM_W - 33){1'b0}}, error, 32'(runs)};
+    endfunction
+
     function void update_reach();
       while (reachable < collectives && (collective_state[reachable] == COMPLETE || collective_state[reachable] == ABANDONED ||
              (collective_state[reachable] == RELEASED && collective_terminators_sent[reachable] == collective_live_count[reachable])))
@@ -676,6 +703,21 @@ package haboob_bench_pkg;
       end
     endfunction
 
+    // The summary must match the case, and its RUNS the run elements that egress gave since
+    // the previous terminator or core reset.
+    function void check_summary(int c, logic [ELEM_W-1:0] data, logic [ELEM_W-1:0] expected);
+      string upper = "";
+      summaries_checked++;
+      if (expected[32]) summaries_with_error++;
+      if (data[ELEM_W-1:33] !== '0) upper = $sformatf(" and bits 287:33 %h", data[ELEM_W-1:33]);
+      if (data !== expected)
+        fail($sformatf("collective %0d terminator: seen RUNS=%0d ERROR=%0d%s, expected RUNS=%0d ERROR=%0d",
+                       c, data[31:0], data[32], upper, expected[31:0], expected[32]));
+      if (data[31:0] !== 32'(summary_runs_seen))
+        fail($sformatf("collective %0d terminator: seen RUNS=%0d, expected RUNS=%0d from the run elements since the last terminator or core reset",
+                       c, data[31:0], summary_runs_seen));
+    endfunction
+
     function void skip_finished();
       while (board_collective < collectives && (collective_state[board_collective] == ABANDONED || collective_state[board_collective] == COMPLETE)) begin
         board_collective++;
@@ -691,9 +733,12 @@ package haboob_bench_pkg;
         return;
       end
       e = collective_first_output[board_collective] + board_position;
-      if (last !== expect_last[e] || data !== expect_data[e])
+      if (last === 1'b1 && expect_last[e]) check_summary(board_collective, data, expect_data[e]);
+      else if (last !== expect_last[e] || data !== expect_data[e])
         fail($sformatf("collective %0d record %0d: got last=%0d data=%h, expected last=%0d data=%h",
                        board_collective, board_position, last, data, expect_last[e], expect_data[e]));
+      if (last === 1'b1) summary_runs_seen = 0;
+      else summary_runs_seen++;
       collective_seen[board_collective]++;
       if (collective_first_result[board_collective] < 0) collective_first_result[board_collective] = edge_number;
       if (!expect_last[e]) collective_last_result[board_collective] = edge_number;
@@ -759,8 +804,23 @@ package haboob_bench_pkg;
       if (latency_checked > 0) $display("FIGURE run_latency_cycles %0d", latency_worst);
     endfunction
 
+    function void stall_trigger(int edge_number);
+      int c;
+      if (stall_left.size() == 0) return;
+      skip_finished();
+      c = board_collective;
+      if (c >= collectives || c == stall_collective || collective_state[c] != RELEASED) return;
+      if (collective_outputs[c] - board_position == stall_left[c % stall_left.size()]) begin
+        stall_collective = c;
+        stall_until = edge_number + stall_cycles;
+        stalls_applied++;
+      end
+    endfunction
+
     function void egress_step(int edge_number, bit in_window);
       bit ready = next_ready();
+      if (core_checking && !in_window && out_valid === 1'b1) stall_trigger(edge_number);
+      if (ready_hold || edge_number < stall_until) ready = 1'b0;
       out_ready = ready;
       if (!core_checking || in_window) begin
         latency_flush();
@@ -946,6 +1006,7 @@ package haboob_bench_pkg;
       expected_dropped = 0;
       expected_protocol = 0;
       expected_commits = -1;
+      summary_runs_seen = 0;
       applied_mask = ALL_PEERS;
       applied_limits = {PEERS{7'd64}};
       for (int p = 0; p < PEERS; p++) limit_check[p] = SLOTS;
@@ -1046,6 +1107,32 @@ package haboob_bench_pkg;
                        c, collective_first_result[c] - collective_end[c-1], bound));
     endfunction
 
+    // The item of the collective's last pop, by the select rule, when the pop before it is of
+    // the same peer, else -1. Held back, that item stops the select after every other pop.
+    function int last_pop_pair(int c);
+      int items [PEERS][$];
+      int position [PEERS];
+      int last = -1;
+      int previous = -1;
+      for (int i = collective_first_item[c]; i < collective_first_item[c] + collective_items[c]; i++)
+        items[item_peer[i]].push_back(i);
+      for (int p = 0; p < PEERS; p++) position[p] = 0;
+      forever begin
+        int next = -1;
+        longint smallest = TERM_KEY;
+        for (int p = 0; p < PEERS; p++)
+          if (position[p] < items[p].size() && !item_last[items[p][position[p]]] &&
+              longint'(item_index[items[p][position[p]]]) < smallest) begin
+            smallest = longint'(item_index[items[p][position[p]]]);
+            next = p;
+          end
+        if (next < 0) return previous >= 0 && item_peer[previous] == item_peer[last] ? last : -1;
+        previous = last;
+        last = items[next][position[next]];
+        position[next]++;
+      end
+    endfunction
+
     function int first_live(int c);
       for (int p = 0; p < PEERS; p++) if (collective_live[c][p]) return p;
       return 0;
diff --git a/tb/haboob_tb.sv b/tb/haboob_tb.sv
index eebaac2..2fe8e31 100644
--- a/tb/haboob_tb.sv
+++ b/tb/haboob_tb.sv
@@ -87,7 +87,7 @@ module haboob_tb;
 
   // case files
   task automatic load_case(string test, int passes);
-    string name = {"tests/cases/", test, ".hex"};
+    string name = {"build/summary/tests/cases/", test, ".hex"};
     int fd = $fopen(name, "r");
     if (fd == 0) begin
       bench.fail($sformatf("case file %s missing", name));
@@ -407,7 +407,7 @@ module haboob_tb;
     bench.send_reorder_percent = 60;
     bench.ready_mode = READY_HIGH;
     bench.ahead = 1;
-    load_case("backpressure", 2);
+    load_case("backpressure", 3);
 
     // nothing pops while peer 0 has no head
     bench.peer_held[0] = 1'b1;
@@ -429,9 +429,18 @@ module haboob_tb;
     run_collectives(0, 1, 1'b0);
     bench.check_next_result("backpressure", 1);
 
+    // Egress stops at the end of every later collective: from ten records before the end, so
+    // that the output register and the eight store entries fill with runs and the end record
+    // waits for a credit, from nine, so that the terminator takes the last store entry, or with
+    // the terminator offered while the next collective's runs are written behind it.
     bench.ahead = 1;
     bench.ready_mode = READY_BURSTS;
+    bench.stall_left = '{10, 9, 1};
+    bench.stall_cycles = 100;
     run_collectives(2, bench.collectives - 1, 1'b0);
+    if (bench.stalls_applied != bench.collectives - 2)
+      bench.fail($sformatf("backpressure: %0d egress stalls at a collective end, expected %0d",
+                           bench.stalls_applied, bench.collectives - 2));
     check_counters("backpressure", 1'b1);
   endtask
 
@@ -499,6 +508,15 @@ module haboob_tb;
       // every collective before c is complete here
       if (!order_checked && c > 0) check_credit_order(order_checked);
       if (bench.config_differs(c)) apply_config(bench.collective_mask[c], bench.collective_limits[c], 1'b0, 1'b1);
+      if (!next_changes && c + 1 < bench.collectives) begin
+        int last = c + 1;
+        while (last + 1 < bench.collectives && bench.collective_mask[last+1] == bench.collective_mask[c] &&
+               bench.collective_limits[last+1] == bench.collective_limits[c])
+          last++;
+        run_back_to_back(c, last);
+        c = last;
+        continue;
+      end
       if (next_changes) begin
         int last_peer = -1;
         for (int i = bench.collective_first_item[c]; i < bench.collective_first_item[c] + bench.collective_items[c]; i++)
@@ -557,6 +575,19 @@ module haboob_tb;
     if (dropped != 0) bench.fail($sformatf("CNT_DROPPED is %0d after configuration changes", dropped));
   endtask
 
+  // Collectives of one configuration are all sent while out_ready is held low. Once it rises,
+  // each end record finds the next collective's keys already queued, so the collectives follow
+  // at the select's shortest spacing.
+  task automatic run_back_to_back(int first, int last);
+    bench.ready_hold = 1'b1;
+    for (int c = first; c <= last; c++) bench.release_collective(c);
+    wait_drained();
+    core_wait_cycles(20);
+    bench.ready_hold = 1'b0;
+    wait_complete(last);
+    $display("config: collectives %0d to %0d back to back", first, last);
+  endtask
+
   // Credit message order (Haboob-SRE interface, section Credits): with every collective complete
   // each peer's window is the credits that the transport holds. Limits equal to the windows leave
   // nothing pending; one more credit for peer k alone gives one message to k; one more for every
@@ -906,6 +937,7 @@ module haboob_tb;
   // allowed, while the ring keeps answering
   task automatic test_core_reset();
     logic [PEERS*LIMIT_W-1:0] limits;
+    int short_first;
     for (int p = 0; p < PEERS; p++) limits[LIMIT_W*p +: LIMIT_W] = 7'(bench.random_range(8, 64));
     bench.send_mode = SEND_RANDOM;
     bench.send_idle_percent = 5;
@@ -913,6 +945,8 @@ module haboob_tb;
     bench.ready_percent = 80;
     bench.ahead = 1;
     load_case("backpressure", 4);
+    short_first = bench.collectives;
+    load_case("errors", 2);
     for (int c = 0; c < bench.collectives; c++) bench.collective_limits[c] = limits;
     apply_config(ALL_PEERS, limits, 1'b1, 1'b1);
     for (int round = 0; round < 5; round++) begin
@@ -963,10 +997,74 @@ module haboob_tb;
       bench.ready_mode = READY_RANDOM;
       if (target < bench.collectives) wait_complete(target);
     end
+    run_collectives(0, short_first - 1, 1'b0);
+    terminator_resets(limits);
     run_collectives(0, bench.collectives - 1, 1'b0);
     check_counters("core_reset", 1'b1);
   endtask
 
+  // Core resets against the terminator's write to the egress store, in collectives whose last
+  // two pops are of one peer. The last pop's element is held until every other run has left
+  // egress, so that its accept starts a fixed sequence (missing head, pop, terminator, end
+  // record), measured on the first such collective without a reset. In the later ones the first
+  // edge that samples the reset low (E1) steps from the terminator's write edge back to six
+  // edges before it, which also cuts a protocol error of the last pops on its way to the summary.
+  // The terminator must leave only when written before E1 + 2, where out_valid drops. The other
+  // collectives run between them, each the first summary after a reset.
+  task automatic terminator_resets(logic [PEERS*LIMIT_W-1:0] limits);
+    int latency = -1;
+    int offset = 1;
+    bench.ready_mode = READY_HIGH;
+    while (offset > -6) begin
+      int c = bench.next_waiting();
+      int hold;
+      int accept;
+      int write_edge;
+      bit sent;
+      if (c >= bench.collectives) break;
+      hold = bench.last_pop_pair(c);
+      if (hold < 0) begin
+        bench.release_collective(c);
+        wait_complete(c);
+        continue;
+      end
+      bench.item_held[hold] = 1'b1;
+      bench.release_collective(c);
+      wait (bench.collective_seen[c] >= bench.collective_outputs[c] - 2);
+      core_wait_cycles(20);
+      bench.item_held[hold] = 1'b0;
+      wait (bench.item_sent[hold]);
+      accept = bench.collective_last_send[c];
+      if (latency < 0) begin
+        wait_complete(c);
+        latency = bench.collective_end[c] - accept;
+        $display("core_reset: terminator taken from egress %0d cycles after the last element's accept", latency);
+        continue;
+      end
+      offset--;
+
+      // the terminator is offered after its write edge and taken at the next one
+      write_edge = accept + latency - 1;
+      if (core_cyc + 2 > write_edge + offset) bench.fail("core_reset: terminator latency too short to place the reset");
+      core_wait_until(write_edge + offset - 1);
+      core_reset_pulse(2, real'(bench.random_range(5, 95)) / 100.0, 1'b1);
+      wait_core_settled();
+      sent = bench.collective_state[c] == COMPLETE;
+      $display("core_reset: collective %0d, E1 %0d edges before the terminator's write edge, terminator %s", c, -offset, sent ? "sent" : "lost");
+      if (sent && bench.collective_end[c] != write_edge + 1)
+        bench.fail($sformatf("core_reset: terminator taken at edge %0d, expected %0d", bench.collective_end[c], write_edge + 1));
+      if (sent != (offset >= -1))
+        bench.fail($sformatf("core_reset: terminator written at edge %0d %s with E1 at edge %0d",
+                             write_edge, sent ? "sent" : "lost", write_edge + offset));
+      bench.applied_mask = ALL_PEERS;
+      bench.applied_limits = limits;
+      recommit(1'b0);
+      bench.limits_applied(ALL_PEERS, limits);
+    end
+    if (offset > -6) bench.fail("core_reset: too few collectives for the resets against the terminator");
+    bench.ready_mode = READY_RANDOM;
+  endtask
+
   // resets of each kind stepped through the cycles of a commit handshake; the snapshot
   // runs freely, so the same sweep crosses every cycle of a snapshot update
   task automatic test_both_resets();
