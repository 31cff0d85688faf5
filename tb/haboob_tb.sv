`timescale 1ns/1ps

module haboob_tb;
  import haboob_pkg::*;
  import haboob_bench_pkg::*;

  // ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [ELEM_W-1:0] in_data = '0;
  logic [PEER_W-1:0] in_peer = '0;
  logic [SLOT_W-1:0] in_slot = '0;
  logic in_last = 1'b0;
  logic in_ready;
  logic cr_valid;
  logic [PEER_W-1:0] cr_peer;
  logic [LIMIT_W-1:0] cr_count;
  logic out_valid;
  logic [ELEM_W-1:0] out_data;
  logic out_last;
  logic out_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  haboob dut (.*);

  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 1.0667;
  real ring_period = 5.0;
  bit started = 1'b0;

  // join_none and a count in place of fork-join, which the split C++ build mishandles
  int branches_done;
  int fork_round;
  int fork_target;
  int core_cyc = 0;
  int ring_cyc = 0;
  logic [REC_W-1:0] case_mem [CASE_DEPTH];
  haboob_bench bench = new();

  always @(posedge core_clk) core_cyc <= core_cyc + 1;
  always @(posedge ring_clk) ring_cyc <= ring_cyc + 1;

  // outputs are sampled and inputs driven half a cycle before the edge that takes them
  always @(negedge core_clk) begin
    if (started) begin
      bench.core_cyc = core_cyc;
      bench.ring_cyc = ring_cyc;
      bench.in_ready = in_ready;
      bench.cr_valid = cr_valid;
      bench.cr_peer = cr_peer;
      bench.cr_count = cr_count;
      bench.out_valid = out_valid;
      bench.out_data = out_data;
      bench.out_last = out_last;
      bench.core_step();
      in_valid = bench.in_valid;
      in_data = bench.in_data;
      in_peer = bench.in_peer;
      in_slot = bench.in_slot;
      in_last = bench.in_last;
      out_ready = bench.out_ready;
    end
  end

  always @(negedge ring_clk) begin
    if (started) begin
      bench.core_cyc = core_cyc;
      bench.ring_cyc = ring_cyc;
      bench.ring_out_valid = ring_out_valid;
      bench.ring_out_data = ring_out_data;
      bench.ring_step();
      ring_in_valid = bench.ring_in_valid;
      ring_in_data = bench.ring_in_data;
    end
  end

  // case files
  task automatic load_case(string test, int passes);
    string name = {"tests/cases/", test, ".hex"};
    int fd = $fopen(name, "r");
    if (fd == 0) begin
      bench.fail($sformatf("case file %s missing", name));
      bench.finish_run();
    end
    $fclose(fd);
    for (int i = 0; i < CASE_DEPTH; i++) case_mem[i] = 'x;
    $readmemh(name, case_mem);
    for (int pass = 0; pass < passes; pass++) begin
      int i = 0;
      bench.parse_begin();
      while (i < CASE_DEPTH && bench.parse_record(case_mem[i], name, i)) i++;
      if (i >= CASE_DEPTH) bench.fail($sformatf("%s: no end record", name));
    end
    $display("case %s x%0d: %0d collectives, %0d inputs, %0d outputs", name, passes, bench.collectives,
             bench.item_peer.size(), bench.expect_data.size());
  endtask

  // register access over the ring
  task automatic ring_wait(int id, output bit ok);
    int start = ring_cyc;
    while (bench.frame_state[id] < FRAME_RETURNED) begin
      @(negedge ring_clk);
      if (ring_cyc - start > 4000) begin
        bench.fail($sformatf("ring frame %0d never returned", id));
        ok = 1'b0;
        return;
      end
    end
    ok = bench.frame_state[id] == FRAME_RETURNED;
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] value);
    int id;
    bit ok;
    bench.ring_issue(8'h00, addr, bench.random_word(), id);
    ring_wait(id, ok);
    if (!ok) bench.fail($sformatf("read of register %h lost", addr));
    value = bench.frame_data[id];
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] value);
    int id;
    bit ok;
    bench.ring_issue(8'h40, addr, value, id);
    ring_wait(id, ok);
    if (!ok) bench.fail($sformatf("write of register %h lost", addr));
    if (addr == REG_PEER_ENABLE) bench.pending_mask = value & 32'(ALL_PEERS);
    if (addr >= REG_CREDIT_LIMIT && addr < REG_CREDIT_LIMIT + 8'(PEERS))
      bench.pending_limit[int'(addr) - int'(REG_CREDIT_LIMIT)] = value > 64 ? 7'd64 : 7'(value);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) bench.fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  task automatic ring_wait_cycles(int n);
    repeat (n) @(negedge ring_clk);
  endtask

  task automatic core_wait_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic core_wait_until(int edge_number);
    while (core_cyc + 1 < edge_number) @(negedge core_clk);
  endtask

  // two snapshot periods and the handshake that follows
  task automatic wait_snapshot();
    ring_wait_cycles(48);
  endtask

  // aligned pulses start a phase after the next rising edge; otherwise the caller
  // keeps the delay clear of a rising edge
  task automatic core_reset_pulse(int edges, real phase, bit align);
    int assert_edge;
    int n = bench.core_window_low.size();
    if (align) @(posedge core_clk);
    #(phase * core_period);
    core_rst_n = 1'b0;
    assert_edge = core_cyc + 1;
    bench.core_window_low.push_back(assert_edge + 3);
    bench.core_window_high.push_back(FOREVER);
    bench.core_resets++;
    repeat (edges) @(posedge core_clk);
    #(real'(bench.random_range(5, 95)) / 100.0 * core_period);
    core_rst_n = 1'b1;
    bench.core_release_edge = core_cyc + 1;
    for (int i = n; i < bench.core_window_high.size(); i++) bench.core_window_high[i] = bench.core_release_edge + 3;

    // transfers up to edge assert_edge + 2 still complete and are lost with the reset
    while (core_cyc + 1 < assert_edge + 3) @(negedge core_clk);
    bench.core_reset_effects();
  endtask

  task automatic ring_reset_pulse(int edges, real phase, bit align);
    int assert_edge;
    int n = bench.ring_window_low.size();
    if (align) @(posedge ring_clk);
    #(phase * ring_period);
    ring_rst_n = 1'b0;
    assert_edge = ring_cyc + 1;
    bench.ring_window_low.push_back(assert_edge + 3);
    bench.ring_window_high.push_back(FOREVER);
    bench.ring_window_release.push_back(-1);
    bench.ring_resets++;
    if (bench.tx_hold_in_reset) bench.tx_block_until = FOREVER;
    repeat (edges) @(posedge ring_clk);
    #(real'(bench.random_range(5, 95)) / 100.0 * ring_period);
    ring_rst_n = 1'b1;
    bench.ring_release_edge = ring_cyc + 1;
    for (int i = n; i < bench.ring_window_release.size(); i++) bench.ring_window_release[i] = bench.ring_release_edge;
    if (bench.tx_hold_in_reset) begin
      bench.tx_block_until = bench.ring_release_edge + 4;
      bench.tx_gap = 1;
    end
    bench.pending_mask = 32'(ALL_PEERS);
    for (int p = 0; p < PEERS; p++) bench.pending_limit[p] = 7'd64;
  endtask

  task automatic wait_core_settled();
    while (bench.core_window(core_cyc + 1) || core_cyc + 1 <= bench.core_release_edge + 3) @(negedge core_clk);
  endtask

  task automatic wait_ring_settled();
    bit open = 1'b1;
    while (open) begin
      open = 1'b0;
      for (int i = 0; i < bench.ring_window_high.size(); i++)
        if (bench.ring_window_high[i] == FOREVER || ring_cyc + 1 <= bench.ring_window_high[i]) open = 1'b1;
      if (open) @(negedge ring_clk);
    end
  endtask

  task automatic write_config(logic [PEERS-1:0] mask, logic [PEERS*LIMIT_W-1:0] limits, bit all);
    if (all || bench.pending_mask != 32'(mask)) reg_write(REG_PEER_ENABLE, 32'(mask));
    for (int p = 0; p < PEERS; p++)
      if (all || bench.pending_limit[p] != bench.limit_of(limits, p)) reg_write(REG_CREDIT_LIMIT + 8'(p), 32'(bench.limit_of(limits, p)));
  endtask

  task automatic commit_idle_wait();
    logic [31:0] value;
    int polls = 0;
    do begin
      reg_read(REG_COMMIT, value);
      polls++;
      if (polls > 200) begin
        bench.fail("commit stays in flight");
        return;
      end
    end while (value[0]);
  endtask

  task automatic commit_poll(logic [31:0] old_count);
    logic [31:0] value;
    int start = core_cyc;
    do begin
      reg_read(REG_COMMIT_COUNT, value);
      if (core_cyc - start > 60000) begin
        bench.fail($sformatf("COMMIT_COUNT stays at %0d after a commit", value));
        return;
      end
    end while (value == old_count);
    if (value != old_count + 1) bench.fail($sformatf("COMMIT_COUNT went from %0d to %0d after one commit", old_count, value));
    bench.expected_commits = int'(value);
  endtask

  task automatic check_active(logic [PEERS-1:0] mask, logic [PEERS*LIMIT_W-1:0] limits, bit full);
    reg_expect(REG_ACTIVE_ENABLE, 32'(mask), "ACTIVE_ENABLE");
    for (int p = 0; p < PEERS; p++)
      if (full || p % 5 == 0) reg_expect(REG_ACTIVE_LIMIT + 8'(p), 32'(bench.limit_of(limits, p)), "ACTIVE_LIMIT");
  endtask

  task automatic read_commit_count(output logic [31:0] value);
    commit_idle_wait();
    reg_read(REG_COMMIT_COUNT, value);
    if (bench.expected_commits >= 0 && value != bench.expected_commits)
      bench.fail($sformatf("COMMIT_COUNT reads %0d, expected %0d", value, bench.expected_commits));
  endtask

  // write, commit, wait until applied, read back
  task automatic apply_config(logic [PEERS-1:0] mask, logic [PEERS*LIMIT_W-1:0] limits, bit all, bit full);
    logic [31:0] old_count;
    write_config(mask, limits, all);
    read_commit_count(old_count);
    bench.limits_in_transition(mask, limits);
    reg_write(REG_COMMIT, bench.random_word());
    commit_poll(old_count);
    bench.limits_applied(mask, limits);
    check_active(mask, limits, full);
  endtask

  // a commit must land at the boundary after the collective before c
  task automatic wait_commit_point(int c);
    forever begin
      bit ok = 1'b1;
      for (int j = 0; j < c - 1; j++) if (bench.collective_state[j] == RELEASED) ok = 1'b0;
      if (c > 0 && bench.collective_state[c-1] == RELEASED && bench.collective_seen[c-1] == 0) ok = 1'b0;
      if (c > 0 && bench.collective_state[c-1] == WAITING) ok = 1'b0;
      if (ok) break;
      @(negedge core_clk);
    end
  endtask

  task automatic wait_ahead();
    while (bench.outstanding() > bench.ahead) @(negedge core_clk);
  endtask

  task automatic wait_complete(int last);
    while (1) begin
      bit open = 1'b0;
      for (int c = 0; c <= last; c++) if (bench.collective_state[c] == RELEASED || bench.collective_state[c] == WAITING) open = 1'b1;
      if (!open) break;
      @(negedge core_clk);
    end
  endtask

  task automatic run_collectives(int first, int last, bit full_readback);
    for (int c = first; c <= last; c++) begin
      if (bench.collective_state[c] != WAITING) continue;
      if (bench.config_differs(c)) begin
        wait_commit_point(c);
        apply_config(bench.collective_mask[c], bench.collective_limits[c], 1'b0, full_readback);
      end
      bench.release_collective(c);
      wait_ahead();
    end
    wait_complete(last);
  endtask

  task automatic check_counters(string what, bit dropped_exact);
    logic [31:0] value;
    wait_snapshot();
    reg_expect(REG_CNT_ELEMENTS, bench.expected_elements, {what, " CNT_ELEMENTS"});
    reg_expect(REG_CNT_POPS, bench.expected_pops, {what, " CNT_POPS"});
    reg_expect(REG_CNT_RUNS, bench.expected_runs, {what, " CNT_RUNS"});
    reg_expect(REG_CNT_COLLECTIVES, bench.expected_collectives, {what, " CNT_COLLECTIVES"});
    if (dropped_exact) reg_expect(REG_CNT_DROPPED, bench.expected_dropped, {what, " CNT_DROPPED"});
    reg_expect(REG_CNT_PROTOCOL, bench.expected_protocol, {what, " CNT_PROTOCOL"});
    reg_read(REG_CNT_HEAD_STALLS, value);
    $display("%s: head stalls %0d", what, value);
    reg_read(REG_CNT_EGRESS_STALLS, value);
    $display("%s: egress stalls %0d", what, value);
    reg_read(REG_CNT_BANK_CONFLICTS, value);
    $display("%s: bank conflicts %0d", what, value);
  endtask

  task automatic check_counters_zero(string what);
    wait_snapshot();
    for (logic [7:0] a = REG_CNT_ELEMENTS; a <= REG_CNT_PROTOCOL; a++) reg_expect(a, 32'd0, what);
  endtask

  task automatic stream_test(string name, int passes);
    load_case(name, passes);
    run_collectives(0, bench.collectives - 1, 1'b0);
    check_counters(name, 1'b1);
  endtask

  task automatic test_workload();
    int rate;
    int rate_collective;
    bench.send_mode = SEND_ORDERED;
    bench.send_idle_percent = 0;
    bench.ready_mode = READY_HIGH;
    bench.ahead = 2;
    load_case("workload", 1);
    run_collectives(0, bench.collectives - 1, 1'b0);
    bench.report_rate("workload", 0, bench.collectives - 1, -1, rate, rate_collective);
    if (rate < 750) bench.fail($sformatf("workload sustains %0d pops per 1000 cycles, the limit is 750", rate));
    check_counters("workload", 1'b1);
  endtask

  // every other peer fills its credit window while peer 0 holds back, so the pops
  // measure the engine rather than the one-element-per-cycle ingress port
  task automatic test_distinct();
    int rate;
    int rate_collective;
    int start;
    logic [31:0] stalls;
    bench.send_mode = SEND_ORDERED;
    bench.send_idle_percent = 0;
    bench.ready_mode = READY_HIGH;
    bench.ahead = 1;
    load_case("distinct", 1);
    bench.peer_held[0] = 1'b1;
    bench.release_collective(0);
    wait_drained();
    core_wait_cycles(40);
    bench.peer_held[0] = 1'b0;
    start = core_cyc + 1;
    run_collectives(0, bench.collectives - 1, 1'b0);
    bench.report_rate("distinct", 0, bench.collectives - 1, start, rate, rate_collective);
    rate = rate_collective;
    if (rate < 975) bench.fail($sformatf("distinct keys reach %0d pops per 1000 cycles, expected near 1000", rate));
    check_counters("distinct", 1'b1);
    reg_read(REG_CNT_EGRESS_STALLS, stalls);
    if (stalls != 0) bench.fail($sformatf("CNT_EGRESS_STALLS is %0d with out_ready high", stalls));
  endtask

  // every peer but the held ones has sent all that its credits allow
  task automatic wait_drained();
    forever begin
      bit waiting = 1'b0;
      for (int p = 0; p < PEERS; p++) if (!bench.peer_held[p] && !bench.peer_drained(p)) waiting = 1'b1;
      if (!waiting && bench.inject_peer.size() == 0) break;
      @(negedge core_clk);
    end
  endtask

  task automatic test_backpressure();
    int release_edge;
    bench.send_mode = SEND_RANDOM;
    bench.send_idle_percent = 5;
    bench.send_reorder_percent = 60;
    bench.ready_mode = READY_HIGH;
    bench.ahead = 1;
    load_case("backpressure", 2);

    // nothing pops while peer 0 has no head
    bench.peer_held[0] = 1'b1;
    bench.release_collective(0);
    wait_drained();
    core_wait_cycles(100);
    if (bench.collective_seen[0] != 0) bench.fail("egress record before every live peer had a head");
    bench.send_mode = SEND_ORDERED;
    bench.peer_held[0] = 1'b0;
    wait (bench.sent_front[0] > 0);
    release_edge = bench.collective_last_send[0];
    wait (bench.collective_first_result[0] >= 0);
    $display("backpressure: first result %0d cycles after the last missing head arrived",
             bench.collective_first_result[0] - release_edge);

    // the next collective's first keys arrive early, no backpressure
    bench.send_mode = SEND_RANDOM;
    bench.ahead = 2;
    run_collectives(0, 1, 1'b0);
    bench.check_next_result("backpressure", 1);

    bench.ahead = 1;
    bench.ready_mode = READY_BURSTS;
    run_collectives(2, bench.collectives - 1, 1'b0);
    check_counters("backpressure", 1'b1);
  endtask

  task automatic test_terminators();
    bench.send_mode = SEND_RANDOM;
    bench.send_idle_percent = 5;
    bench.send_reorder_percent = 50;
    bench.ready_mode = READY_RANDOM;
    bench.ready_percent = 85;
    bench.ahead = 8;
    bench.done_bound = 100;
    stream_test("terminators", 1);
  endtask

  task automatic test_fp();
    bench.send_mode = SEND_RANDOM;
    bench.ready_mode = READY_RANDOM;
    bench.ready_percent = 60;
    bench.ahead = 2;
    stream_test("fp", 1);
  endtask

  task automatic test_random();
    bench.send_mode = SEND_RANDOM;
    bench.send_idle_percent = bench.random_range(0, 30);
    bench.send_reorder_percent = bench.random_range(0, 80);
    bench.ready_mode = bench.random_range(0, 2);
    bench.ready_percent = bench.random_range(40, 95);
    bench.ahead = bench.random_range(1, 3);
    bench.tx_gap_max = bench.random_range(1, 4);
    $display("random: idle %0d%%, out of order %0d%%, ready mode %0d at %0d%%, ahead %0d",
             bench.send_idle_percent, bench.send_reorder_percent, bench.ready_mode, bench.ready_percent, bench.ahead);
    load_case("random", 1);
    run_collectives(0, bench.collectives - 1, 1'b1);
    check_counters("random", 1'b1);
  endtask

  // commits swept around a collective end: the terminator of the peer that pops last
  // is held back until every run has left egress, and the commit is timed against its
  // release
  task automatic test_config();
    int offsets [$];
    int sweep = 0;
    int commit_wire;
    int offset;
    int offset_low = FOREVER;
    int offset_high = -FOREVER;
    logic [31:0] old_count;
    logic [31:0] dropped;
    bit issued;
    bit released;
    bit order_checked = 1'b0;
    for (int s = -40; s <= 60; s += 5) offsets.push_back(s);
    bench.send_mode = SEND_RANDOM;
    bench.send_idle_percent = 5;
    bench.ready_mode = READY_HIGH;
    bench.ahead = 1;
    load_case("config", 2);
    for (int c = 0; c < bench.collectives; c++) begin
      bit next_changes = c + 1 < bench.collectives && (bench.collective_mask[c+1] != bench.collective_mask[c] || bench.collective_limits[c+1] != bench.collective_limits[c]);
      longint top = -1;
      int release_at;
      int commit_at;
      int id;
      // every collective before c is complete here
      if (!order_checked && c > 0) check_credit_order(order_checked);
      if (bench.config_differs(c)) apply_config(bench.collective_mask[c], bench.collective_limits[c], 1'b0, 1'b1);
      if (next_changes) begin
        int last_peer = -1;
        for (int i = bench.collective_first_item[c]; i < bench.collective_first_item[c] + bench.collective_items[c]; i++)
          if (!bench.item_last[i] && longint'(bench.item_index[i]) > top) top = longint'(bench.item_index[i]);
        for (int i = bench.collective_first_item[c]; i < bench.collective_first_item[c] + bench.collective_items[c]; i++)
          if (!bench.item_last[i] && longint'(bench.item_index[i]) == top && bench.item_peer[i] > last_peer) last_peer = bench.item_peer[i];
        if (last_peer < 0) last_peer = bench.first_live(c);
        for (int i = bench.collective_first_item[c]; i < bench.collective_first_item[c] + bench.collective_items[c]; i++)
          if (bench.item_last[i] && bench.item_peer[i] == last_peer) bench.item_held[i] = 1'b1;
      end
      bench.release_collective(c);
      if (!next_changes) begin
        wait_complete(c);
        continue;
      end
      wait (bench.collective_seen[c] >= bench.collective_outputs[c] - 1);
      core_wait_cycles(20);
      write_config(bench.collective_mask[c+1], bench.collective_limits[c+1], 1'b0);
      read_commit_count(old_count);
      bench.limits_in_transition(bench.collective_mask[c+1], bench.collective_limits[c+1]);

      // a frame takes about 34 core cycles from issue to the commit request
      release_at = core_cyc + 80;
      commit_at = release_at + offsets[sweep % offsets.size()] - 34;
      sweep++;
      // commit and terminator release in one loop, so the sweep needs no parallel branch
      commit_wire = -1;
      issued = 1'b0;
      released = 1'b0;
      while (!(released && commit_wire >= 0)) begin
        if (!issued && core_cyc + 1 >= commit_at) begin
          bench.ring_issue(8'h40, REG_COMMIT, bench.random_word(), id);
          issued = 1'b1;
        end
        if (!released && core_cyc + 1 >= release_at) begin
          for (int i = bench.collective_first_item[c]; i < bench.collective_first_item[c] + bench.collective_items[c]; i++) bench.item_held[i] = 1'b0;
          released = 1'b1;
        end
        if (issued && commit_wire < 0 && bench.frame_state[id] != FRAME_QUEUED) commit_wire = core_cyc;
        @(negedge core_clk);
      end
      commit_poll(old_count);
      wait_complete(c);
      // the end record passes the select about 7 cycles before out_last
      offset = commit_wire + 33 - (bench.collective_end[c] - 7);
      if (offset < offset_low) offset_low = offset;
      if (offset > offset_high) offset_high = offset;
      bench.limits_applied(bench.collective_mask[c+1], bench.collective_limits[c+1]);
      check_active(bench.collective_mask[c+1], bench.collective_limits[c+1], 1'b1);
    end
    $display("config: %0d commits swept from %0d to %0d cycles around a collective end",
             sweep, offset_low, offset_high);
    if (!order_checked) bench.fail("credit order: no point between collectives left a peer above 0 room for a credit");
    check_counters("config", 1'b1);
    reg_read(REG_CNT_DROPPED, dropped);
    if (dropped != 0) bench.fail($sformatf("CNT_DROPPED is %0d after configuration changes", dropped));
  endtask

  // Credit message order (Haboob-SRE interface, section Credits): with every collective complete
  // each peer's window is the credits that the transport holds. Limits equal to the windows leave
  // nothing pending; one more credit for peer k alone gives one message to k; one more for every
  // peer with room then makes them pending at one edge, and round robin must serve them in
  // ascending order from the peer after k, one a cycle. k is the lowest peer above 0 with room,
  // so that the order from k differs from the order from any other start. Without such a peer
  // nothing is run and done stays low.
  task automatic check_credit_order(output bit done);
    logic [PEERS*LIMIT_W-1:0] limits;
    int window [PEERS];
    int expected [$];
    int k = -1;
    // the grants for the terminator slots that the last end freed go out one peer a cycle
    core_wait_cycles(40);
    for (int p = 0; p < PEERS; p++) begin
      window[p] = bench.granted[p] - bench.sent_count[p];
      limits[p*LIMIT_W +: LIMIT_W] = LIMIT_W'(window[p]);
    end
    // k: the lowest peer above 0 with room for two credits while another peer above it, or peer
    // 0, has room for one, so that the last burst holds a peer on either side of the start
    for (int p = 1; p < PEERS && k < 0; p++)
      if (window[p] < SLOTS - 1)
        for (int q = 0; q < PEERS; q++)
          if ((q > p || q == 0) && window[q] < SLOTS) k = p;
    done = k >= 0;
    if (!done) return;
    apply_config(ALL_PEERS, limits, 1'b0, 1'b0);
    core_wait_cycles(40);
    bench.credit_log_edge.delete();
    bench.credit_log_peer.delete();
    bench.credit_log_count.delete();
    bench.credit_logging = 1'b1;
    limits[k*LIMIT_W +: LIMIT_W] = LIMIT_W'(window[k] + 1);
    apply_config(ALL_PEERS, limits, 1'b0, 1'b0);
    core_wait_cycles(40);
    if (bench.credit_log_peer.size() != 1 || bench.credit_log_peer[0] != k || bench.credit_log_count[0] != 1)
      bench.fail($sformatf("credit order: %0d messages after one credit more for peer %0d, expected one to it",
                           bench.credit_log_peer.size(), k));
    bench.credit_log_edge.delete();
    bench.credit_log_peer.delete();
    bench.credit_log_count.delete();
    for (int i = 1; i <= PEERS; i++) begin
      int p = (k + i) % PEERS;
      int room = p == k ? window[p] + 1 : window[p];
      if (room < SLOTS) begin
        limits[p*LIMIT_W +: LIMIT_W] = LIMIT_W'(room + 1);
        expected.push_back(p);
      end
    end
    apply_config(ALL_PEERS, limits, 1'b0, 1'b0);
    core_wait_cycles(40);
    bench.credit_logging = 1'b0;
    if (bench.credit_log_peer.size() != expected.size())
      bench.fail($sformatf("credit order: %0d messages after one credit more for %0d peers",
                           bench.credit_log_peer.size(), expected.size()));
    else
      for (int i = 0; i < expected.size(); i++) begin
        if (bench.credit_log_peer[i] != expected[i] || bench.credit_log_count[i] != 1)
          bench.fail($sformatf("credit order: message %0d went to peer %0d with %0d credits, expected peer %0d with 1",
                               i, bench.credit_log_peer[i], bench.credit_log_count[i], expected[i]));
        if (i > 0 && bench.credit_log_edge[i] != bench.credit_log_edge[i-1] + 1)
          bench.fail($sformatf("credit order: message %0d came %0d cycles after the one before",
                               i, bench.credit_log_edge[i] - bench.credit_log_edge[i-1]));
      end
    $display("config: credit order after peer %0d, %0d peers served in round robin", k, expected.size());
  endtask

  // dropped elements: duplicates of queued and present slots, slots outside the window
  task automatic test_errors();
    logic [PEERS*LIMIT_W-1:0] limits = {PEERS{7'd64}};
    int outside = 0;
    bench.send_mode = SEND_RANDOM;
    bench.send_idle_percent = 5;
    bench.ready_mode = READY_RANDOM;
    bench.ready_percent = 80;
    bench.ahead = 1;
    load_case("errors", 3);
    limits[LIMIT_W*1 +: LIMIT_W] = 7'd40;
    for (int c = 0; c < bench.collectives; c++) bench.collective_limits[c] = limits;
    apply_config(ALL_PEERS, limits, 1'b0, 1'b1);

    for (int c = 0; c < bench.collectives; c++) begin
      bench.peer_held[0] = 1'b1;
      bench.duplicate_peer = c % 2 == 0 ? 5 : 9;
      bench.release_collective(c);
      wait_drained();
      bench.duplicate_peer = -1;
      core_wait_cycles(40);

      // nothing can pop while peer 0 has no head, so every sent slot is still claimed
      for (int p = 1; p < 4; p++) begin
        bench.inject_peer.push_back(PEER_W'(p));
        bench.inject_slot.push_back(SLOT_W'(bench.queue_sequence[p]));
        bench.inject_last.push_back(1'b0);
      end
      bench.inject_peer.push_back(PEER_W'(2));
      bench.inject_slot.push_back(SLOT_W'(bench.queue_sequence[2] + bench.sent_front[2] - 1));
      bench.inject_last.push_back(1'b1);
      // a lowered limit holds returns back, so peer 1's window shrinks below 64 slots
      // after its first collective; the slots from its end to the one before the free
      // pointer lie outside it
      begin
        int window = bench.granted[1] - bench.queue_sequence[1];
        if (window < SLOTS) begin
          bench.inject_peer.push_back(PEER_W'(1));
          bench.inject_slot.push_back(SLOT_W'(bench.queue_sequence[1] + window + bench.random_range(0, SLOTS - 1 - window)));
          bench.inject_last.push_back(1'b0);
          bench.inject_peer.push_back(PEER_W'(1));
          bench.inject_slot.push_back(SLOT_W'(bench.queue_sequence[1] + SLOTS - 1));
          bench.inject_last.push_back(1'b1);
          outside++;
        end
      end
      wait (bench.inject_peer.size() == 0);
      core_wait_cycles(20);
      bench.peer_held[0] = 1'b0;
      wait_complete(c);
    end
    $display("errors: %0d elements injected to be dropped, %0d collectives with slots outside the window",
             bench.expected_dropped, outside);
    if (outside == 0) bench.fail("no slot outside the window was sent");
    check_counters("errors", 1'b1);
  endtask

  // ring framing, hop counts, malformed bursts and register behaviour
  task automatic test_ring_registers();
    int lengths [8] = '{1, 2, 3, 4, 5, 7, 8, 12};
    int id;
    bit ok;
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_PEER_ENABLE, 32'(ALL_PEERS), "PEER_ENABLE reset");
    reg_expect(REG_CREDIT_LIMIT + 8'd7, 32'd64, "CREDIT_LIMIT reset");
    reg_write(REG_PEER_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_PEER_ENABLE, 32'(ALL_PEERS), "PEER_ENABLE upper bits");
    reg_write(REG_PEER_ENABLE, 32'h0000_A5C3);
    reg_expect(REG_PEER_ENABLE, 32'h0000_A5C3 & 32'(ALL_PEERS), "PEER_ENABLE");
    reg_write(REG_CREDIT_LIMIT + 8'd3, 32'd100);
    reg_expect(REG_CREDIT_LIMIT + 8'd3, 32'd64, "CREDIT_LIMIT above 64");
    reg_write(REG_CREDIT_LIMIT + 8'd4, 32'd127);
    reg_expect(REG_CREDIT_LIMIT + 8'd4, 32'd64, "CREDIT_LIMIT 127");
    reg_write(REG_CREDIT_LIMIT + 8'd5, 32'd17);
    reg_expect(REG_CREDIT_LIMIT + 8'd5, 32'd17, "CREDIT_LIMIT");
    reg_write(REG_CREDIT_LIMIT + 8'd15, 32'd0);
    reg_expect(REG_CREDIT_LIMIT + 8'd15, 32'd0, "CREDIT_LIMIT zero");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after write");
    reg_write(8'h05, 32'hDEAD_BEEF);
    reg_expect(8'h05, 32'd0, "unknown address");
    reg_expect(8'h39, 32'd0, "unknown address");
    reg_expect(8'h40, 32'd0, "unknown address");
    reg_expect(8'hFF, 32'd0, "unknown address");

    // frames for nodes further on: forwarded with hop - 1, never executed here
    for (int hop = 1; hop < 64; hop += 9) begin
      bench.ring_issue(8'h40 | 8'(hop), REG_PEER_ENABLE, 32'h0000_0001, id);
      bench.ring_issue(8'h00 | 8'(hop), REG_ID, 32'h1234_5678, id);
      ring_wait(id, ok);
    end
    bench.ring_issue(8'hC0, REG_PEER_ENABLE, 32'h0000_0002, id);
    bench.ring_issue(8'h80, REG_ID, 32'h0BAD_F00D, id);
    ring_wait(id, ok);
    if (bench.frame_data[id] != 32'h0BAD_F00D) bench.fail("done read frame was answered");
    reg_expect(REG_PEER_ENABLE, 32'h0000_A5C3 & 32'(ALL_PEERS), "PEER_ENABLE after frames for other nodes");

    // bursts that are not six bytes long execute nothing
    foreach (lengths[i]) begin
      int len = lengths[i];
      logic [127:0] raw = {bench.random_word(), bench.random_word(), bench.random_word(), bench.random_word()};
      raw[7:0] = 8'h40;
      raw[15:8] = REG_PEER_ENABLE;
      raw[23:16] = 8'h11;
      if (len > 6) begin
        raw[55:48] = 8'h40;
        raw[63:56] = REG_PEER_ENABLE;
      end
      bench.ring_issue_raw(raw, len, id);
    end
    ring_wait(id, ok);
    reg_expect(REG_PEER_ENABLE, 32'h0000_A5C3 & 32'(ALL_PEERS), "PEER_ENABLE after malformed bursts");

    // every bit of every active limit and enable read back at both values
    begin
      logic [PEERS*LIMIT_W-1:0] pattern_a;
      logic [PEERS*LIMIT_W-1:0] pattern_b;
      logic [PEERS-1:0] saved_mask = bench.applied_mask;
      logic [PEERS*LIMIT_W-1:0] saved_limits = bench.applied_limits;
      for (int p = 0; p < PEERS; p++) begin
        pattern_a[LIMIT_W*p +: LIMIT_W] = (p % 2 == 0) ? 7'd42 : 7'd21;
        pattern_b[LIMIT_W*p +: LIMIT_W] = (p % 2 == 0) ? 7'd21 : 7'd42;
      end
      apply_config(PEERS'(16'h5A5A), pattern_a, 1'b1, 1'b1);
      apply_config(PEERS'(16'hA5A5), pattern_b, 1'b1, 1'b1);
      apply_config(saved_mask, saved_limits, 1'b1, 1'b1);
    end

    // restore the pending copy
    write_config(bench.applied_mask, bench.applied_limits, 1'b1);
  endtask

  // back-to-back counter reads drift across the snapshot period, so every byte position
  // of a read meets a snapshot update
  task automatic counter_reads(int count);
    logic [31:0] last_value [3];
    logic [7:0] addrs [3] = '{REG_CNT_ELEMENTS, REG_CNT_POPS, REG_CNT_RUNS};
    for (int i = 0; i < 3; i++) last_value[i] = 0;
    for (int n = 0; n < count; n++) begin
      int id [3];
      bit ok;
      for (int i = 0; i < 3; i++) bench.ring_issue(8'h00, addrs[i], bench.random_word(), id[i]);
      for (int i = 0; i < 3; i++) begin
        ring_wait(id[i], ok);
        if (ok) begin
          if (bench.frame_data[id[i]] - last_value[i] >= 32'h8000_0000)
            bench.fail($sformatf("counter %h went back from %h to %h", addrs[i], last_value[i], bench.frame_data[id[i]]));
          last_value[i] = bench.frame_data[id[i]];
        end
      end
    end
  endtask

  // a ring reset while byte pos of the first of three back-to-back frames is on the wire,
  // so the node leaves reset inside a later frame and must wait for an idle; the frames
  // are for the next node and their data bytes look like writes to this one
  task automatic ring_reset_in_frame(int pos);
    int id;
    int gap_max = bench.tx_gap_max;
    logic [127:0] raw = {80'd0, 8'h00, 8'h05, REG_CREDIT_LIMIT + 8'd2, 8'h40, REG_CREDIT_LIMIT + 8'd2, 8'h41};
    wait (bench.tx_queue.size() == 0 && bench.tx_frame < 0);
    bench.tx_gap_max = 1;
    bench.ring_issue_raw(raw, 6, id);
    bench.hit_frame = id;
    bench.hit_position = pos;
    bench.hit_seen = 1'b0;
    bench.ring_issue_raw(raw, 6, id);
    bench.ring_issue_raw(raw, 6, id);
    wait (bench.hit_seen);
    bench.hit_frame = -1;
    bench.tx_hold_in_reset = 1'b0;
    ring_reset_pulse(2, real'(bench.random_range(5, 40)) / 100.0, 1'b0);
    wait (bench.tx_queue.size() == 0 && bench.tx_frame < 0);
    bench.tx_hold_in_reset = 1'b1;
    bench.tx_gap_max = gap_max;
    ring_reset_values();
  endtask

  // a read of ID in the first cycle that the node can take after its reset
  task automatic ring_first_frame();
    int id;
    bit ok;
    int allowed = bench.ring_release_edge + 4;

    // a frame cut by the reset is still sent to its end, and the next one follows an idle
    if (bench.tx_frame >= 0 && bench.frame_start[bench.tx_frame] + bench.frame_length[bench.tx_frame] + 1 > allowed)
      allowed = bench.frame_start[bench.tx_frame] + bench.frame_length[bench.tx_frame] + 1;
    if (bench.tx_frame < 0 && bench.tx_last_edge + 2 > allowed) allowed = bench.tx_last_edge + 2;
    bench.ring_issue(8'h00, REG_ID, bench.random_word(), id);
    ring_wait(id, ok);
    if (!ok || bench.frame_data[id] != ID_VALUE) bench.fail("first frame after ring reset not answered");
    else if (bench.frame_start[id] != allowed)
      bench.fail($sformatf("first frame after ring reset started at edge %0d, allowed from %0d, release edge %0d",
                       bench.frame_start[id], allowed, bench.ring_release_edge));
  endtask

  task automatic ring_reset_values();
    wait_ring_settled();
    reg_expect(REG_PEER_ENABLE, 32'(ALL_PEERS), "PEER_ENABLE after ring reset");
    reg_expect(REG_CREDIT_LIMIT + 8'd2, 32'd64, "CREDIT_LIMIT after ring reset");
    reg_expect(REG_CREDIT_LIMIT + 8'd9, 32'd64, "CREDIT_LIMIT after ring reset");
  endtask

  // rewrite and commit after a reset of either domain alone
  task automatic recommit(bit full);
    logic [31:0] old_count;
    wait_snapshot();
    write_config(bench.applied_mask, bench.applied_limits, 1'b1);
    commit_idle_wait();
    wait_snapshot();
    reg_read(REG_COMMIT_COUNT, old_count);
    bench.limits_in_transition(bench.applied_mask, bench.applied_limits);
    reg_write(REG_COMMIT, bench.random_word());
    commit_poll(old_count);
    check_active(bench.applied_mask, bench.applied_limits, full);
  endtask

  task automatic test_ring();
    bench.send_mode = SEND_RANDOM;
    bench.send_idle_percent = 10;
    bench.ready_mode = READY_RANDOM;
    bench.ready_percent = 80;
    bench.ahead = 2;
    load_case("backpressure", 2);
    test_ring_registers();
    branches_done = 0;
    fork
      begin
        run_collectives(0, bench.collectives - 1, 1'b0);
        branches_done++;
      end
      begin
        counter_reads(20);
        for (int pos = 0; pos < 6; pos++) begin
          ring_reset_in_frame(pos);
          counter_reads(3);
        end
        while (bench.completed < bench.collectives) counter_reads(1);
        branches_done++;
      end
    join_none
    wait (branches_done == 2);
    recommit(1'b1);
    check_counters("ring", 1'b1);
  endtask

  task automatic test_ring_reset();
    bench.send_mode = SEND_RANDOM;
    bench.send_idle_percent = 10;
    bench.ready_mode = READY_RANDOM;
    bench.ready_percent = 80;
    bench.ahead = 2;
    load_case("backpressure", 2);
    branches_done = 0;
    fork
      begin
        run_collectives(0, bench.collectives - 1, 1'b0);
        branches_done++;
      end
      begin
        for (int i = 0; i < 8; i++) begin
          core_wait_cycles(bench.random_range(100, 600));
          if (i % 2 == 0) begin
            ring_reset_in_frame(bench.random_range(0, 5));
          end else begin
            ring_reset_pulse(2, real'(bench.random_range(5, 95)) / 100.0, 1'b1);
            ring_first_frame();
            ring_reset_values();
          end
          recommit(i % 4 == 1);
        end
        branches_done++;
      end
    join_none
    wait (branches_done == 2);
    check_counters("ring_reset", 1'b1);
  endtask

  // core resets in mid traffic: the first credits and elements come in the first cycles
  // allowed, while the ring keeps answering
  task automatic test_core_reset();
    logic [PEERS*LIMIT_W-1:0] limits;
    for (int p = 0; p < PEERS; p++) limits[LIMIT_W*p +: LIMIT_W] = 7'(bench.random_range(8, 64));
    bench.send_mode = SEND_RANDOM;
    bench.send_idle_percent = 5;
    bench.ready_mode = READY_RANDOM;
    bench.ready_percent = 80;
    bench.ahead = 1;
    load_case("backpressure", 4);
    for (int c = 0; c < bench.collectives; c++) bench.collective_limits[c] = limits;
    apply_config(ALL_PEERS, limits, 1'b1, 1'b1);
    for (int round = 0; round < 5; round++) begin
      int target = bench.next_waiting();
      int depth = bench.random_range(2, 200);
      if (target >= bench.collectives) break;
      bench.release_collective(target);
      wait (bench.collective_seen[target] > depth || bench.collective_state[target] == COMPLETE);
      fork_round = round;
      fork_target = target;
      branches_done = 0;
      fork
        begin
          core_reset_pulse(2, real'(bench.random_range(5, 95)) / 100.0, 1'b1);
          bench.ready_mode = READY_HIGH;

          // same peer set as after reset, so the transport starts at once
          if (fork_round % 2 == 0) begin
            bench.send_idle_percent = 0;
            fork_target = bench.next_waiting();
            if (fork_target < bench.collectives) bench.release_collective(fork_target);
          end
          branches_done++;
        end
        begin
          for (int n = 0; n < 3; n++) reg_expect(REG_ID, ID_VALUE, "ID during core reset");
          branches_done++;
        end
      join_none
      wait (branches_done == 2);
      target = fork_target;
      if (round % 2 == 0) begin
        if (target < bench.collectives) begin
          wait (bench.first_send_edge >= 0);
          $display("core_reset: release edge %0d, first credit edge %0d, first element edge %0d",
                   bench.core_release_edge, bench.first_credit_edge, bench.first_send_edge);
          if (bench.first_credit_edge > bench.core_release_edge + 20) bench.fail("no credit within 20 cycles of a core reset");
          if (bench.first_send_edge != bench.first_credit_edge + 1) bench.fail("bench did not send in the first allowed cycle");
        end
        bench.send_idle_percent = 5;
      end else begin
        check_counters_zero("counter after core reset");
      end
      bench.applied_mask = ALL_PEERS;
      bench.applied_limits = limits;
      recommit(1'b1);
      bench.limits_applied(ALL_PEERS, limits);
      bench.ready_mode = READY_RANDOM;
      if (target < bench.collectives) wait_complete(target);
    end
    run_collectives(0, bench.collectives - 1, 1'b0);
    check_counters("core_reset", 1'b1);
  endtask

  // resets of each kind stepped through the cycles of a commit handshake; the snapshot
  // runs freely, so the same sweep crosses every cycle of a snapshot update
  task automatic test_both_resets();
    logic [PEERS*LIMIT_W-1:0] limits;
    for (int p = 0; p < PEERS; p++) limits[LIMIT_W*p +: LIMIT_W] = 7'(bench.random_range(4, 64));
    bench.send_mode = SEND_RANDOM;
    bench.send_idle_percent = 5;
    bench.ready_mode = READY_RANDOM;
    bench.ready_percent = 80;
    bench.ahead = 1;
    load_case("terminators", 4);
    for (int c = 0; c < bench.collectives; c++) bench.collective_limits[c] = limits;
    apply_config(ALL_PEERS, limits, 1'b1, 1'b1);
    for (int step = 0; step < 48; step++) begin
      int kind = step % 4;
      int target = bench.next_waiting();
      int id;
      int issue;
      bit traffic = step % 3 != 2;
      if (target >= bench.collectives) break;
      if (traffic) bench.release_collective(target);
      core_wait_cycles(bench.random_range(5, 60));
      bench.ring_issue(8'h40, REG_COMMIT, bench.random_word(), id);
      wait (bench.frame_state[id] != FRAME_QUEUED);
      issue = core_cyc;
      core_wait_until(issue + 30 + step);
      case (kind)
        0: core_reset_pulse(2, real'(bench.random_range(5, 95)) / 100.0, 1'b1);
        1: begin
          ring_reset_pulse(2, real'(bench.random_range(5, 95)) / 100.0, 1'b1);
          ring_first_frame();
        end
        2: begin
          branches_done = 0;
          fork
            begin
              core_reset_pulse(2, 0.3, 1'b0);
              branches_done++;
            end
            begin
              ring_reset_pulse(2, 0.3 * core_period / ring_period, 1'b0);
              ring_first_frame();
              branches_done++;
            end
          join_none
          wait (branches_done == 2);
        end
        default: begin
          branches_done = 0;
          fork
            begin
              core_reset_pulse(2 + bench.random_range(0, 12), real'(bench.random_range(5, 95)) / 100.0, 1'b1);
              branches_done++;
            end
            begin
              core_wait_cycles(bench.random_range(1, 6));
              ring_reset_pulse(2, real'(bench.random_range(5, 95)) / 100.0, 1'b1);
              ring_first_frame();
              branches_done++;
            end
          join_none
          wait (branches_done == 2);
        end
      endcase
      wait_core_settled();
      wait_ring_settled();
      if (traffic) wait_complete(target);
      if (kind != 1) check_counters_zero("counter after core reset");
      if (kind != 0) ring_reset_values();
      bench.applied_mask = ALL_PEERS;
      bench.applied_limits = limits;
      recommit(step % 8 == 0);
      bench.limits_applied(ALL_PEERS, limits);
    end
    run_collectives(0, bench.collectives - 1, 1'b0);
    check_counters("both_resets", 1'b1);
  endtask

  initial begin : progress_watchdog
    wait (started);
    forever begin
      core_wait_cycles(1000);
      if (bench.outstanding() > 0 && core_cyc - bench.last_progress > 30000) begin
        bench.fail("no progress for 30000 cycles");
        bench.dump_state();
        bench.finish_run();
      end
    end
  end

  // start-up

  initial begin : main
    real ring_phase;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0667;
    bench.random_state = seed * 32'h9E37_79B9 + 32'h1234_5678;
    if (bench.random_state == 0) bench.random_state = 1;
    for (int i = 0; i < 4; i++) void'(bench.random_word());
    for (int p = 0; p < PEERS; p++) begin
      bench.queue_sequence[p] = 0;
      bench.sent_front[p] = 0;
      bench.granted[p] = 0;
      bench.sent_count[p] = 0;
      bench.peer_held[p] = 1'b0;
      bench.limit_check[p] = SLOTS;
      bench.pending_limit[p] = 7'd64;
    end
    ring_phase = real'(bench.random_range(1, 99)) / 100.0 * ring_period;
    $display("test %s seed %0d core period %.4f ns", test_name, seed, core_period);

    // both resets asserted from time zero, so the first window opens at edge 4
    bench.core_window_low.push_back(4);
    bench.core_window_high.push_back(FOREVER);
    bench.ring_window_low.push_back(4);
    bench.ring_window_high.push_back(FOREVER);
    bench.ring_window_release.push_back(-1);
    started = 1'b1;
    fork
      forever #(core_period / 2.0) core_clk = !core_clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = !ring_clk;
      end
    join_none
    // power-up: the core pin stays low until the ring reset has acted (five ring edges at least)
    repeat (6) @(posedge ring_clk);
    #(real'(bench.random_range(5, 95)) / 100.0 * ring_period);
    ring_rst_n = 1'b1;
    bench.ring_release_edge = ring_cyc + 1;
    bench.ring_window_release[0] = bench.ring_release_edge;
    bench.tx_block_until = bench.ring_release_edge + 4;
    repeat (8) @(posedge core_clk);
    #(real'(bench.random_range(5, 95)) / 100.0 * core_period);
    core_rst_n = 1'b1;
    bench.core_release_edge = core_cyc + 1;
    bench.core_window_high[0] = bench.core_release_edge + 3;
    wait_core_settled();
    wait_ring_settled();

    case (test_name)
      "workload": test_workload();
      "distinct": test_distinct();
      "backpressure": test_backpressure();
      "terminators": test_terminators();
      "config": test_config();
      "fp": test_fp();
      "errors": test_errors();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "random": test_random();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    if (bench.offer_active || bench.inject_peer.size() > 0) bench.fail("transport still holds an element at the end");
    bench.finish_run();
  end

  initial begin : watchdog
    #2_000_000;
    bench.fail("watchdog: simulation time limit");
    bench.dump_state();
    bench.finish_run();
  end

endmodule
