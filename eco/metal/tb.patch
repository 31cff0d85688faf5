--- a/tb/haboob_bench_pkg.sv
+++ b/tb/haboob_bench_pkg.sv
@@ -172,6 +172,29 @@
     int summaries_checked = 0;
     int summaries_with_error = 0;
 
+    // Terminators taken since the last core reset, which SEQUENCE counts modulo 256. A terminator
+    // written to the store is either taken or lost with the store in the same reset that clears
+    // the count, so the ones taken stand for the ones written.
+    int sequence_seen = 0;
+    int sequence_highest = 0;
+    int sequence_wraps = 0;
+    int sequence_resets = 0;
+
+    // The case numbers the collectives of each pass from 0, as if the pass began at a core reset.
+    // Every collective from the first one released after a core reset (sequence_origin) onwards
+    // sends its terminator, so the case's number, moved by the pass's first collective less the
+    // origin, is the count that the design must send.
+    int collective_pass_first [$];
+    int sequence_origin = 0;
+    int sequence_as_written = 0;
+    int sequence_after_reset = 0;
+    bit sequence_reset_pending = 1'b0;
+
+    // out_ready held low once collective hold_collective has hold_left records to go
+    int hold_collective = -1;
+    int hold_left = 1;
+    bit hold_applied = 1'b0;
+
     // run latency: edges of the pops whose records have not left egress, the last edge with
     // out_ready low, the previous record's edge and whether it waited on out_ready
     int latency_pop_edge [$];
@@ -266,12 +289,14 @@
     logic [PEERS*LIMIT_W-1:0] parse_limits;
     bit parse_open;
     int parse_collective;
+    int parse_first;
 
     function void parse_begin();
       parse_mask = ALL_PEERS;
       parse_limits = {PEERS{7'd64}};
       parse_open = 1'b0;
       parse_collective = -1;
+      parse_first = collectives;
     endfunction
 
     // one case record; returns 0 at the end record
@@ -332,6 +357,10 @@
       report_latency();
       $display("summaries: %0d terminators checked, %0d with ERROR, %0d egress stalls at a collective end",
                summaries_checked, summaries_with_error, stalls_applied);
+      $display("sequence: highest count %0d, %0d wraps from 255 to 0, %0d core resets with the count above 0",
+               sequence_highest, sequence_wraps, sequence_resets);
+      $display("sequence: %0d terminators equal to the case as written, %0d first terminators after a core reset",
+               sequence_as_written, sequence_after_reset);
       if (errors == 0) $display("BENCH PASS");
       else $display("BENCH FAIL %0d errors", errors);
       $finish;
@@ -383,6 +412,7 @@
       collective_limits.push_back(limits);
       collective_live.push_back('0);
       collective_live_count.push_back(0);
+      collective_pass_first.push_back(parse_first);
       collective_first_item.push_back(item_peer.size());
       collective_items.push_back(0);
       collective_elements.push_back(0);
@@ -420,17 +450,17 @@
       collective_live_count[c] = $countones(collective_live[c]);
       begin
         logic [ELEM_W-1:0] word = expect_data[collective_first_output[c] + collective_outputs[c] - 1];
-        logic [ELEM_W-1:0] own = summary_word(collective_outputs[c] - 1, collective_protocol[c] > 0);
+        logic [ELEM_W-1:0] own = summary_word(collective_outputs[c] - 1, collective_protocol[c] > 0, c - parse_first);
         if (word !== own)
-          fail($sformatf("case collective %0d: terminator holds RUNS=%0d ERROR=%0d, its records give RUNS=%0d ERROR=%0d",
-                         c, word[31:0], word[32], own[31:0], own[32]));
+          fail($sformatf("case collective %0d: terminator holds RUNS=%0d ERROR=%0d SEQUENCE=%0d, its records give RUNS=%0d ERROR=%0d SEQUENCE=%0d",
+                         c, word[31:0], word[32], word[40:33], own[31:0], own[32], own[40:33]));
       end
       if (collective_live[c] != collective_mask[c])
         fail($sformatf("case collective %0d: terminators from %h but enables %h", c, collective_live[c], collective_mask[c]));
     endfunction
 
-    function logic [ELEM_W-1:0] summary_word(int runs, bit error);
-      return {{(ELEM_W - 33){1'b0}}, error, 32'(runs)};
+    function logic [ELEM_W-1:0] summary_word(int runs, bit error, int number);
+      return {{(ELEM_W - 41){1'b0}}, 8'(number), error, 32'(runs)};
     endfunction
 
     function void update_reach();
@@ -703,19 +733,29 @@
       end
     endfunction
 
-    // The summary must match the case, and its RUNS the run elements that egress gave since
-    // the previous terminator or core reset.
+    // The summary must match the case with its SEQUENCE moved to the last core reset, its RUNS the
+    // run elements that egress gave since the previous terminator or core reset, and its SEQUENCE
+    // the terminators taken since the last core reset.
     function void check_summary(int c, logic [ELEM_W-1:0] data, logic [ELEM_W-1:0] expected);
+      logic [ELEM_W-1:0] from_case = expected;
       string upper = "";
       summaries_checked++;
       if (expected[32]) summaries_with_error++;
-      if (data[ELEM_W-1:33] !== '0) upper = $sformatf(" and bits 287:33 %h", data[ELEM_W-1:33]);
-      if (data !== expected)
-        fail($sformatf("collective %0d terminator: seen RUNS=%0d ERROR=%0d%s, expected RUNS=%0d ERROR=%0d",
-                       c, data[31:0], data[32], upper, expected[31:0], expected[32]));
+      if (sequence_seen % 256 == 0 && sequence_seen > 0) sequence_wraps++;
+      if (sequence_reset_pending) sequence_after_reset++;
+      sequence_reset_pending = 1'b0;
+      from_case[40:33] = expected[40:33] + 8'(collective_pass_first[c] - sequence_origin);
+      if (from_case == expected) sequence_as_written++;
+      if (data[ELEM_W-1:41] !== '0) upper = $sformatf(" and bits 287:41 %h", data[ELEM_W-1:41]);
+      if (data !== from_case)
+        fail($sformatf("collective %0d terminator: seen RUNS=%0d ERROR=%0d SEQUENCE=%0d%s, expected RUNS=%0d ERROR=%0d SEQUENCE=%0d from the case",
+                       c, data[31:0], data[32], data[40:33], upper, from_case[31:0], from_case[32], from_case[40:33]));
       if (data[31:0] !== 32'(summary_runs_seen))
         fail($sformatf("collective %0d terminator: seen RUNS=%0d, expected RUNS=%0d from the run elements since the last terminator or core reset",
                        c, data[31:0], summary_runs_seen));
+      if (data[40:33] !== 8'(sequence_seen))
+        fail($sformatf("collective %0d terminator: seen SEQUENCE=%0d, expected SEQUENCE=%0d from the terminators since the last core reset",
+                       c, data[40:33], 8'(sequence_seen)));
     endfunction
 
     function void skip_finished();
@@ -737,8 +777,13 @@
       else if (last !== expect_last[e] || data !== expect_data[e])
         fail($sformatf("collective %0d record %0d: got last=%0d data=%h, expected last=%0d data=%h",
                        board_collective, board_position, last, data, expect_last[e], expect_data[e]));
-      if (last === 1'b1) summary_runs_seen = 0;
-      else summary_runs_seen++;
+      if (last === 1'b1) begin
+        summary_runs_seen = 0;
+        sequence_seen++;
+        if (sequence_seen > sequence_highest) sequence_highest = sequence_seen;
+      end else begin
+        summary_runs_seen++;
+      end
       collective_seen[board_collective]++;
       if (collective_first_result[board_collective] < 0) collective_first_result[board_collective] = edge_number;
       if (!expect_last[e]) collective_last_result[board_collective] = edge_number;
@@ -821,6 +866,13 @@
       bit ready = next_ready();
       if (core_checking && !in_window && out_valid === 1'b1) stall_trigger(edge_number);
       if (ready_hold || edge_number < stall_until) ready = 1'b0;
+      if (core_checking && !in_window && out_valid === 1'b1 && hold_collective >= 0) begin
+        skip_finished();
+        if (board_collective == hold_collective && collective_outputs[hold_collective] - board_position <= hold_left) begin
+          ready = 1'b0;
+          hold_applied = 1'b1;
+        end
+      end
       out_ready = ready;
       if (!core_checking || in_window) begin
         latency_flush();
@@ -1007,6 +1059,10 @@
       expected_protocol = 0;
       expected_commits = -1;
       summary_runs_seen = 0;
+      if (sequence_seen > 0) sequence_resets++;
+      sequence_seen = 0;
+      sequence_origin = next_waiting();
+      sequence_reset_pending = 1'b1;
       applied_mask = ALL_PEERS;
       applied_limits = {PEERS{7'd64}};
       for (int p = 0; p < PEERS; p++) limit_check[p] = SLOTS;
@@ -1133,6 +1189,12 @@
       end
     endfunction
 
+    function bit collective_sent(int c);
+      for (int i = collective_first_item[c]; i < collective_first_item[c] + collective_items[c]; i++)
+        if (!item_sent[i]) return 1'b0;
+      return 1'b1;
+    endfunction
+
     function int first_live(int c);
       for (int p = 0; p < PEERS; p++) if (collective_live[c][p]) return p;
       return 0;
--- a/tb/haboob_tb.sv
+++ b/tb/haboob_tb.sv
@@ -87,7 +87,7 @@
 
   // case files
   task automatic load_case(string test, int passes);
-    string name = {"build/summary/tests/cases/", test, ".hex"};
+    string name = {"build/metal/tests/cases/", test, ".hex"};
     int fd = $fopen(name, "r");
     if (fd == 0) begin
       bench.fail($sformatf("case file %s missing", name));
@@ -450,11 +450,58 @@
     bench.send_reorder_percent = 50;
     bench.ready_mode = READY_RANDOM;
     bench.ready_percent = 85;
+    sequence_wrap();
     bench.ahead = 8;
     bench.done_bound = 100;
     stream_test("terminators", 1);
   endtask
 
+  // More collectives than SEQUENCE counts, from the reset at the start, so that it wraps from 255
+  // to 0 at the case's own wrap. At every 25th collective egress stops until the next collective
+  // has been sent whole and 40 more cycles have passed, so that the next terminator is written to
+  // the store while this one waits. Egress stops with the terminator offered, or with the last
+  // run offered and the terminator in the store, about equally often. The waiting terminator must
+  // keep its own number, and the next collective's records must follow it on consecutive edges,
+  // which shows that they were in the store.
+  task automatic sequence_wrap();
+    int first = bench.collectives;
+    int holds = 0;
+    int stored = 0;
+    load_case("sequence", 1);
+    bench.done_bound = 0;
+    bench.ahead = 2;
+    for (int c = first; c < bench.collectives; c++) begin
+      int next = c + 1;
+      if ((c - first) % 25 != 12 || next >= bench.collectives || bench.collective_outputs[next] > 5) begin
+        bench.release_collective(c);
+        wait_ahead();
+        continue;
+      end
+      bench.ready_mode = READY_HIGH;
+      bench.hold_applied = 1'b0;
+      bench.hold_left = bench.collective_outputs[c] > 1 && 2 * stored < holds ? 2 : 1;
+      bench.hold_collective = c;
+      bench.release_collective(c);
+      bench.release_collective(next);
+      while (!bench.hold_applied || !bench.collective_sent(next)) @(negedge core_clk);
+      core_wait_cycles(40);
+      bench.hold_collective = -1;
+      wait_complete(next);
+      if (bench.collective_end[next] != bench.collective_end[c] + bench.collective_outputs[next])
+        bench.fail($sformatf("sequence: collective %0d ended %0d cycles after the held terminator of %0d, expected %0d",
+                             next, bench.collective_end[next] - bench.collective_end[c], c, bench.collective_outputs[next]));
+      holds++;
+      if (bench.hold_left == 2) stored++;
+      bench.ready_mode = READY_RANDOM;
+      c = next;
+    end
+    wait_complete(bench.collectives - 1);
+    $display("sequence: %0d terminators held while the next one was written, %0d of them in the store", holds, stored);
+    if (bench.sequence_wraps == 0) bench.fail("sequence: the count never wrapped");
+    if (stored < 4 || holds - stored < 4)
+      bench.fail($sformatf("sequence: %0d terminators held, %0d in the store, expected 4 at least of each kind", holds, stored));
+  endtask
+
   task automatic test_fp();
     bench.send_mode = SEND_RANDOM;
     bench.ready_mode = READY_RANDOM;
@@ -1000,9 +1047,91 @@
     run_collectives(0, short_first - 1, 1'b0);
     terminator_resets(limits);
     run_collectives(0, bench.collectives - 1, 1'b0);
+    sequence_reset(limits);
+    held_terminator_resets(limits);
+    $display("core_reset: %0d first terminators after a core reset", bench.sequence_after_reset);
+    if (bench.sequence_after_reset < 10)
+      bench.fail($sformatf("core_reset: %0d first terminators after a core reset, expected 10 at least", bench.sequence_after_reset));
     check_counters("core_reset", 1'b1);
   endtask
 
+  // Core resets while a terminator waits in egress on out_ready, offered at the port or in the
+  // store behind the last run, after two terminators at least since the last reset. out_ready
+  // rises at edge E1 + rise (rise from 0 to 3). A record taken up to edge E1 + 2 leaves with the
+  // fields that it was written with, and a later one is lost with the store.
+  task automatic held_terminator_resets(logic [PEERS*LIMIT_W-1:0] limits);
+    int c = bench.collectives;
+    int step = 0;
+    load_case("sequence", 1);
+    for (int n = c; n < bench.collectives; n++) bench.collective_limits[n] = limits;
+    bench.ready_mode = READY_HIGH;
+    while (step < 8) begin
+      int left = 1 + step % 2;
+      int rise = step / 2;
+      int counted;
+      bit sent;
+      while (c < bench.collectives && (bench.sequence_seen < 2 || bench.collective_outputs[c] < 3)) begin
+        run_collectives(c, c, 1'b0);
+        c++;
+      end
+      if (c >= bench.collectives) break;
+      bench.hold_applied = 1'b0;
+      bench.hold_left = left;
+      bench.hold_collective = c;
+      bench.release_collective(c);
+      wait (bench.hold_applied);
+      core_wait_cycles(20);
+      counted = bench.sequence_seen;
+
+      // out_ready is low at the next edge either way, and E1 comes two edges after this one
+      bench.stall_until = core_cyc + 2 + rise;
+      bench.hold_collective = -1;
+      core_reset_pulse(2, real'(bench.random_range(5, 95)) / 100.0, 1'b1);
+      wait_core_settled();
+      sent = bench.collective_state[c] == COMPLETE;
+      $display("core_reset: collective %0d held with %0d records to go, out_ready at E1 + %0d, terminator %s with SEQUENCE %0d",
+               c, left, rise, sent ? "sent" : "lost", counted);
+      if (sent != (rise + left - 1 <= 2))
+        bench.fail($sformatf("core_reset: terminator of collective %0d %s with out_ready from E1 + %0d and %0d records to go",
+                             c, sent ? "sent" : "lost", rise, left));
+      bench.applied_mask = ALL_PEERS;
+      bench.applied_limits = limits;
+      recommit(1'b0);
+      bench.limits_applied(ALL_PEERS, limits);
+      c++;
+      step++;
+    end
+    if (step < 8) bench.fail("core_reset: too few collectives for the resets against a held terminator");
+    run_collectives(c, bench.collectives - 1, 1'b0);
+    bench.ready_mode = READY_RANDOM;
+  endtask
+
+  // A core reset in mid collective once ten terminators at least have been counted. The count
+  // restarts, so the first terminator after the reset carries SEQUENCE 0.
+  task automatic sequence_reset(logic [PEERS*LIMIT_W-1:0] limits);
+    int first = bench.collectives;
+    int target = first + 10;
+    int counted;
+    load_case("errors", 1);
+    for (int c = first; c < bench.collectives; c++) bench.collective_limits[c] = limits;
+    run_collectives(first, target - 1, 1'b0);
+    counted = bench.sequence_seen;
+    bench.release_collective(target);
+    wait (bench.collective_seen[target] >= 4);
+    core_reset_pulse(2, real'(bench.random_range(5, 95)) / 100.0, 1'b1);
+    wait_core_settled();
+    if (bench.collective_state[target] != ABANDONED)
+      bench.fail($sformatf("core_reset: collective %0d was not cut by the reset", target));
+    bench.applied_mask = ALL_PEERS;
+    bench.applied_limits = limits;
+    recommit(1'b0);
+    bench.limits_applied(ALL_PEERS, limits);
+    run_collectives(target + 1, bench.collectives - 1, 1'b0);
+    $display("core_reset: reset in collective %0d with %0d terminators counted, %0d terminators after it",
+             target, counted, bench.sequence_seen);
+    if (counted < 10) bench.fail($sformatf("core_reset: %0d terminators counted before the reset, expected 10 at least", counted));
+  endtask
+
   // Core resets against the terminator's write to the egress store, in collectives whose last
   // two pops are of one peer. The last pop's element is held until every other run has left
   // egress, so that its accept starts a fixed sequence (missing head, pop, terminator, end
