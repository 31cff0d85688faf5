`timescale 1ns/1ps

package haboob_bench_pkg;
  import haboob_pkg::*;

  localparam int CASE_DEPTH = 1 << 16;
  localparam int REC_W = 296;
  localparam int MAX_ERRORS = 10;
  localparam int FOREVER = 32'h7fffffff;
  localparam longint TERM_KEY = 64'h1_0000_0000;

  // record types
  localparam logic [3:0] REC_INPUT = 4'd1;
  localparam logic [3:0] REC_TERM = 4'd2;
  localparam logic [3:0] REC_OUTPUT = 4'd3;
  localparam logic [3:0] REC_OUT_TERM = 4'd4;
  localparam logic [3:0] REC_CONFIG = 4'd5;
  localparam logic [3:0] REC_END = 4'd15;

  // collective states
  localparam int WAITING = 0;
  localparam int RELEASED = 1;
  localparam int COMPLETE = 2;
  localparam int ABANDONED = 3;

  // frame states
  localparam int FRAME_QUEUED = 0;
  localparam int FRAME_WIRE = 1;
  localparam int FRAME_RETURNED = 2;
  localparam int FRAME_LOST = 3;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_PEER_ENABLE = 8'h01;
  localparam logic [7:0] REG_COMMIT = 8'h02;
  localparam logic [7:0] REG_COMMIT_COUNT = 8'h03;
  localparam logic [7:0] REG_ACTIVE_ENABLE = 8'h04;
  localparam logic [7:0] REG_CREDIT_LIMIT = 8'h10;
  localparam logic [7:0] REG_ACTIVE_LIMIT = 8'h20;
  localparam logic [7:0] REG_CNT_ELEMENTS = 8'h30;
  localparam logic [7:0] REG_CNT_POPS = 8'h31;
  localparam logic [7:0] REG_CNT_RUNS = 8'h32;
  localparam logic [7:0] REG_CNT_COLLECTIVES = 8'h33;
  localparam logic [7:0] REG_CNT_HEAD_STALLS = 8'h34;
  localparam logic [7:0] REG_CNT_EGRESS_STALLS = 8'h35;
  localparam logic [7:0] REG_CNT_BANK_CONFLICTS = 8'h36;
  localparam logic [7:0] REG_CNT_DROPPED = 8'h37;
  localparam logic [7:0] REG_CNT_PROTOCOL = 8'h38;
  localparam logic [31:0] ID_VALUE = 32'h4842_5331;
  localparam logic [PEERS-1:0] ALL_PEERS = {PEERS{1'b1}};

  // first result of a collective whose first keys are already present, counted from the
  // previous out_last: the end record clears the stops in its cycle 1 (2), refill 3,
  // sixteen inserts (16), the pop (1), pop to out_valid at most 8 and the transfer (9),
  // less the 8 cycles at least from the end pop to the out_last transfer
  localparam int NEXT_RESULT_BOUND = 23;

  // Haboob-SRE requirements: a run's sum leaves at most 8 cycles after the run's last pop
  localparam int RUN_LATENCY_BOUND = 8;

  // Pops seen by the select probe (tb/haboob_probe.sv): the edge that takes each pop that ends
  // a run or a collective, in order. The probe exists only where the design has the select as a
  // module of its own, so probe_present tells whether the latency can be measured.
  bit probe_present = 1'b0;
  int probe_edge [$];
  bit probe_is_end [$];

  // transport and egress modes
  localparam int SEND_ORDERED = 0;
  localparam int SEND_RANDOM = 1;
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;


  class haboob_bench;

    int unsigned random_state = 32'h1234_5678;
    int errors = 0;
    int core_cyc = 0;
    int ring_cyc = 0;

    // case data
    int item_peer [$];
    int item_collective [$];
    logic [31:0] item_index [$];
    logic [ELEM_W-1:0] item_data [$];
    bit item_last [$];
    bit item_sent [$];
    bit item_held [$];

    int collective_state [$];
    logic [PEERS-1:0] collective_mask [$];
    logic [PEERS*LIMIT_W-1:0] collective_limits [$];
    logic [PEERS-1:0] collective_live [$];
    int collective_live_count [$];
    int collective_first_item [$];
    int collective_items [$];
    int collective_elements [$];
    int collective_first_output [$];
    int collective_outputs [$];
    int collective_protocol [$];
    int collective_terminators_sent [$];
    longint collective_lowest_top [$];
    longint peer_top_index [$];
    int collective_seen [$];
    int collective_first_send [$];
    int collective_peers_started [$];
    int collective_all_started [$];
    int collective_last_send [$];
    int collective_first_result [$];
    int collective_last_result [$];
    int collective_end [$];

    logic [ELEM_W-1:0] expect_data [$];
    bit expect_last [$];
    int expect_pops [$];

    int collectives = 0;
    int reachable = 0;
    int board_collective = 0;
    int board_position = 0;
    int completed = 0;
    int released = 0;

    // transport state, per peer
    int peer_queue [PEERS][$];
    int queue_sequence [PEERS];
    int sent_front [PEERS];
    int granted [PEERS];
    int sent_count [PEERS];
    bit peer_held [PEERS];
    int limit_check [PEERS];
    int send_mode = SEND_RANDOM;
    int send_idle_percent = 10;
    int send_reorder_percent = 40;
    int ingress_waits = 0;
    int ingress_gaps = 0;
    bit send_enable = 1'b1;
    bit offer_active = 1'b0;
    int offer_item = -1;
    int duplicate_peer = -1;
    int first_credit_edge = -1;
    int first_send_edge = -1;

    // injected elements that must be dropped
    logic [PEER_W-1:0] inject_peer [$];
    logic [SLOT_W-1:0] inject_slot [$];
    bit inject_last [$];

    // egress
    int ready_mode = READY_HIGH;
    int ready_percent = 70;
    bit ready_state = 1'b1;
    bit egress_stalled = 1'b0;
    logic [ELEM_W-1:0] egress_held_data;
    logic egress_held_last;
    int last_progress = 0;
    int ahead = 1;

    // run latency: edges of the pops whose records have not left egress, the last edge with
    // out_ready low, the previous record's edge and whether it waited on out_ready
    int latency_pop_edge [$];
    bit latency_pop_end [$];
    int ready_low_edge = -1;
    int previous_beat_edge = -1;
    bit previous_beat_waited = 1'b0;
    int latency_worst = -1;
    int latency_checked = 0;
    int latency_waited = 0;

    // credit messages in order, logged while credit_logging is set
    bit credit_logging = 1'b0;
    int credit_log_edge [$];
    int credit_log_peer [$];
    int credit_log_count [$];
    int done_bound = 0;

    // expected counters since the last core reset
    int expected_elements = 0;
    int expected_pops = 0;
    int expected_runs = 0;
    int expected_collectives = 0;
    int expected_dropped = 0;
    int expected_protocol = 0;

    // configuration as the bench believes it
    logic [PEERS-1:0] applied_mask = ALL_PEERS;
    logic [PEERS*LIMIT_W-1:0] applied_limits = {PEERS{7'd64}};
    logic [31:0] pending_mask = 32'(ALL_PEERS);
    logic [LIMIT_W-1:0] pending_limit [PEERS];
    int expected_commits = -1;

    // reset windows: edges at which every port valid and ready must be low
    int core_window_low [$];
    int core_window_high [$];
    int ring_window_low [$];
    int ring_window_high [$];
    int ring_window_release [$];
    bit core_checking = 1'b0;
    bit ring_checking = 1'b0;
    int core_resets = 0;
    int ring_resets = 0;
    int core_release_edge = -1;
    int ring_release_edge = -1;

    // ring frames
    logic [127:0] frame_bytes [$];
    int frame_length [$];
    int frame_state [$];
    logic [31:0] frame_data [$];
    int frame_start [$];
    int tx_queue [$];
    int tx_frame = -1;
    int tx_position = 0;
    int tx_idle = 8;
    int tx_gap = 1;
    int tx_gap_max = 2;
    int tx_block_until = 0;
    bit tx_hold_in_reset = 1'b1;
    int tx_last_edge = 0;
    int tx_by_start [int];
    logic [7:0] rx_bytes [16];
    int rx_length = 0;
    int rx_start = 0;
    bit ring_last_in_valid = 1'b0;
    int hit_frame = -1;
    int hit_position = -1;
    bit hit_seen = 1'b0;

    // sampled outputs and driven inputs of the engine
    logic in_ready;
    logic cr_valid;
    logic [PEER_W-1:0] cr_peer;
    logic [LIMIT_W-1:0] cr_count;
    logic out_valid;
    logic [ELEM_W-1:0] out_data;
    logic out_last;
    logic ring_out_valid;
    logic [7:0] ring_out_data;
    logic in_valid = 1'b0;
    logic [ELEM_W-1:0] in_data = '0;
    logic [PEER_W-1:0] in_peer = '0;
    logic [SLOT_W-1:0] in_slot = '0;
    logic in_last = 1'b0;
    logic out_ready = 1'b0;
    logic ring_in_valid = 1'b0;
    logic [7:0] ring_in_data = '0;

    // case parsing
    logic [PEERS-1:0] parse_mask;
    logic [PEERS*LIMIT_W-1:0] parse_limits;
    bit parse_open;
    int parse_collective;

    function void parse_begin();
      parse_mask = ALL_PEERS;
      parse_limits = {PEERS{7'd64}};
      parse_open = 1'b0;
      parse_collective = -1;
    endfunction

    // one case record; returns 0 at the end record
    function bit parse_record(logic [REC_W-1:0] record, string name, int i);
      logic [3:0] kind = record[295:292];
      int peer = int'(record[291:288]);
      int c = parse_collective;
      if ($isunknown(record)) begin
        fail($sformatf("%s: record %0d unreadable", name, i));
        return 1'b0;
      end
      if (kind == REC_END) begin
        if (parse_open) fail($sformatf("%s: last collective has no output terminator", name));
        return 1'b0;
      end
      if (kind == REC_CONFIG) begin
        if (parse_open) fail($sformatf("%s: configuration inside a collective at record %0d", name, i));
        parse_mask = record[PEERS-1:0];
        parse_limits = record[16 +: PEERS*LIMIT_W];
        return 1'b1;
      end
      if (!parse_open) begin
        c = new_collective(parse_mask, parse_limits);
        parse_collective = c;
        parse_open = 1'b1;
      end
      case (kind)
        REC_INPUT, REC_TERM: begin
          int id = item_peer.size();
          item_peer.push_back(peer);
          item_collective.push_back(c);
          item_index.push_back(record[31:0]);
          item_data.push_back(record[ELEM_W-1:0]);
          item_last.push_back(kind == REC_TERM);
          item_sent.push_back(1'b0);
          item_held.push_back(1'b0);
          peer_queue[peer].push_back(id);
          collective_items[c]++;
          if (kind == REC_TERM) collective_live[c][peer] = 1'b1;
          else collective_elements[c]++;
        end
        REC_OUTPUT, REC_OUT_TERM: begin
          expect_data.push_back(kind == REC_OUT_TERM ? '0 : record[ELEM_W-1:0]);
          expect_last.push_back(kind == REC_OUT_TERM);
          expect_pops.push_back(0);
          collective_outputs[c]++;
          if (kind == REC_OUT_TERM) begin
            close_collective(c);
            parse_open = 1'b0;
          end
        end
        default: fail($sformatf("%s: record %0d has type %0d", name, i, kind));
      endcase
      return 1'b1;
    endfunction

    function void finish_run();
      report_latency();
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL t=%0t core=%0d ring=%0d %s", $time, core_cyc, ring_cyc, message);
      if (errors >= MAX_ERRORS) begin
        dump_state();
        finish_run();
      end
    endfunction

    // random numbers
    function int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_word() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(random_word() % 100) < percent;
    endfunction

    function logic [ELEM_W-1:0] random_element();
      logic [ELEM_W-1:0] value;
      for (int i = 0; i < ELEM_W / 32; i++) value[32*i +: 32] = random_word();
      return value;
    endfunction

    function logic [LIMIT_W-1:0] limit_of(logic [PEERS*LIMIT_W-1:0] limits, int peer);
      return limits[LIMIT_W*peer +: LIMIT_W];
    endfunction

    function int effective_limit(logic [PEERS-1:0] mask, logic [PEERS*LIMIT_W-1:0] limits, int peer);
      return mask[peer] ? int'(limit_of(limits, peer)) : 0;
    endfunction

    function int new_collective(logic [PEERS-1:0] mask, logic [PEERS*LIMIT_W-1:0] limits);
      int c = collectives;
      collective_state.push_back(WAITING);
      collective_mask.push_back(mask);
      collective_limits.push_back(limits);
      collective_live.push_back('0);
      collective_live_count.push_back(0);
      collective_first_item.push_back(item_peer.size());
      collective_items.push_back(0);
      collective_elements.push_back(0);
      collective_first_output.push_back(expect_data.size());
      collective_outputs.push_back(0);
      collective_protocol.push_back(0);
      collective_terminators_sent.push_back(0);
      collective_lowest_top.push_back(-1);
      for (int p = 0; p < PEERS; p++) peer_top_index.push_back(-1);
      collective_seen.push_back(0);
      collective_first_send.push_back(-1);
      collective_peers_started.push_back(0);
      collective_all_started.push_back(-1);
      collective_last_send.push_back(-1);
      collective_first_result.push_back(-1);
      collective_last_result.push_back(-1);
      collective_end.push_back(-1);
      collectives++;
      return c;
    endfunction

    function void close_collective(int c);
      longint last_index [PEERS];
      int count [logic [31:0]];
      for (int p = 0; p < PEERS; p++) last_index[p] = -1;
      for (int i = collective_first_item[c]; i < collective_first_item[c] + collective_items[c]; i++) begin
        if (item_last[i]) continue;
        if (last_index[item_peer[i]] >= 0 && longint'(item_index[i]) <= last_index[item_peer[i]]) collective_protocol[c]++;
        last_index[item_peer[i]] = longint'(item_index[i]);
        if (count.exists(item_index[i])) count[item_index[i]]++;
        else count[item_index[i]] = 1;
      end
      for (int e = collective_first_output[c]; e < collective_first_output[c] + collective_outputs[c]; e++)
        if (!expect_last[e]) expect_pops[e] = count.exists(expect_data[e][31:0]) ? count[expect_data[e][31:0]] : 0;
      collective_live_count[c] = $countones(collective_live[c]);
      if (collective_live[c] != collective_mask[c])
        fail($sformatf("case collective %0d: terminators from %h but enables %h", c, collective_live[c], collective_mask[c]));
    endfunction

    function void update_reach();
      while (reachable < collectives && (collective_state[reachable] == COMPLETE || collective_state[reachable] == ABANDONED ||
             (collective_state[reachable] == RELEASED && collective_terminators_sent[reachable] == collective_live_count[reachable])))
        reachable++;
    endfunction

    // an element can have been freed only if every live peer has sent a key at least as
    // large, every earlier slot of its own peer was sent, and every earlier collective can
    // have ended
    function bit maybe_freed(int peer, int k);
      int id = peer_queue[peer][k];
      int c = item_collective[id];
      if (collective_state[c] == COMPLETE || collective_state[c] == ABANDONED) return 1'b1;
      if (c < reachable) return 1'b1;
      if (c > reachable) return 1'b0;
      if (item_last[id] || k >= sent_front[peer]) return 1'b0;
      return longint'(item_index[id]) <= collective_lowest_top[c];
    endfunction

    function int buffered_floor(int peer);
      int count = 0;
      int top = granted[peer] - queue_sequence[peer];
      if (top > peer_queue[peer].size()) top = peer_queue[peer].size();
      for (int k = 0; k < top; k++)
        if (item_sent[peer_queue[peer][k]] && !maybe_freed(peer, k)) count++;
      return count;
    endfunction

    function bit sendable(int id);
      return !item_sent[id] && !item_held[id] && collective_state[item_collective[id]] == RELEASED;
    endfunction

    // nothing left that the peer may send now
    function bit peer_drained(int peer);
      return sent_front[peer] >= window_top(peer) || !sendable(peer_queue[peer][sent_front[peer]]);
    endfunction

    function int window_top(int peer);
      int top = granted[peer] - queue_sequence[peer];
      if (top > peer_queue[peer].size()) top = peer_queue[peer].size();
      return top;
    endfunction

    function int pick_item();
      int best = -1;
      longint best_key = 0;
      if (send_mode == SEND_ORDERED) begin
        for (int p = 0; p < PEERS; p++) begin
          int id;
          longint key;
          if (peer_held[p] || sent_front[p] >= window_top(p)) continue;
          id = peer_queue[p][sent_front[p]];
          if (!sendable(id)) continue;
          key = (longint'(item_collective[id]) << 40) | (item_last[id] ? TERM_KEY : 0) | longint'(item_index[id]);
          if (best < 0 || key < best_key) begin
            best = id;
            best_key = key;
          end
        end
        return best;
      end
      begin
        int start = int'(random_word() % PEERS);
        for (int i = 0; i < PEERS; i++) begin
          int p = (start + i) % PEERS;
          int low = sent_front[p];
          int top = window_top(p);
          if (peer_held[p] || low >= top) continue;
          if (chance(send_reorder_percent)) begin
            for (int tries = 0; tries < 3; tries++) begin
              int k = random_range(low, top - 1);
              if (sendable(peer_queue[p][k])) return peer_queue[p][k];
            end
          end
          for (int k = low; k < top; k++)
            if (sendable(peer_queue[p][k])) return peer_queue[p][k];
        end
      end
      return -1;
    endfunction

    function int position_of(int id);
      int peer = item_peer[id];
      for (int k = 0; k < peer_queue[peer].size(); k++)
        if (peer_queue[peer][k] == id) return k;
      return -1;
    endfunction

    function void book_item(int id, int edge_number);
      int peer = item_peer[id];
      int k = position_of(id);
      int c = item_collective[id];
      if (k < 0) begin
        fail($sformatf("bench: item %0d lost from its queue", id));
        return;
      end
      if (queue_sequence[peer] + k >= granted[peer]) fail($sformatf("bench: peer %0d sent without a credit", peer));
      if (k >= SLOTS && !maybe_freed(peer, k - SLOTS))
        fail($sformatf("peer %0d slot %0d granted while its previous element cannot have been freed",
                       peer, (queue_sequence[peer] + k) % SLOTS));
      if (k == 0 || item_collective[peer_queue[peer][k-1]] != c) begin
        collective_peers_started[c]++;
        if (collective_peers_started[c] == collective_live_count[c]) collective_all_started[c] = edge_number;
      end
      item_sent[id] = 1'b1;
      sent_count[peer]++;
      while (sent_front[peer] < peer_queue[peer].size() && item_sent[peer_queue[peer][sent_front[peer]]]) sent_front[peer]++;
      if (item_last[id]) begin
        peer_top_index[c*PEERS + peer] = TERM_KEY;
        collective_terminators_sent[c]++;
      end else if (longint'(item_index[id]) > peer_top_index[c*PEERS + peer]) begin
        peer_top_index[c*PEERS + peer] = longint'(item_index[id]);
      end
      begin
        longint low = TERM_KEY;
        for (int q = 0; q < PEERS; q++)
          if (collective_live[c][q] && peer_top_index[c*PEERS + q] < low) low = peer_top_index[c*PEERS + q];
        collective_lowest_top[c] = low;
      end
      update_reach();
      if (collective_first_send[c] < 0) collective_first_send[c] = edge_number;
      collective_last_send[c] = edge_number;
      if (first_send_edge < 0) first_send_edge = edge_number;
      expected_elements++;
      last_progress = core_cyc;
      if (peer == duplicate_peer) begin
        inject_peer.push_back(PEER_W'(peer));
        inject_slot.push_back(SLOT_W'(queue_sequence[peer] + k));
        inject_last.push_back(item_last[id]);
      end
    endfunction

    function void transport_step(int edge_number);
      if (!send_enable) begin
        in_valid = 1'b0;
        offer_active = 1'b0;
        return;
      end
      if (!offer_active) begin
        if (inject_peer.size() > 0) begin
          offer_item = -2;
          offer_active = 1'b1;
          in_peer = inject_peer[0];
          in_slot = inject_slot[0];
          in_last = inject_last[0];
          in_data = random_element();
        end else if (!chance(send_idle_percent)) begin
          int id = pick_item();
          if (id >= 0) begin
            int peer = item_peer[id];
            offer_item = id;
            offer_active = 1'b1;
            in_peer = PEER_W'(peer);
            in_slot = SLOT_W'(queue_sequence[peer] + position_of(id));
            in_last = item_last[id];
            in_data = item_last[id] ? random_element() : item_data[id];
          end
        end
      end
      in_valid = offer_active;
      if (!offer_active) ingress_gaps++;
      else if (in_ready !== 1'b1) ingress_waits++;
      if (!offer_active) begin
        in_peer = PEER_W'(random_word());
        in_slot = SLOT_W'(random_word());
        in_last = random_word() % 2 == 1;
        in_data = random_element();
        return;
      end
      if (in_ready !== 1'b1) return;
      offer_active = 1'b0;
      if (offer_item == -2) begin
        void'(inject_peer.pop_front());
        void'(inject_slot.pop_front());
        void'(inject_last.pop_front());
        expected_dropped++;
        last_progress = core_cyc;
      end else begin
        book_item(offer_item, edge_number);
      end
    endfunction

    function void credit_step(int edge_number);
      int peer;
      int count;
      int held;
      int buffered;
      if (cr_valid !== 1'b1) return;
      peer = int'(cr_peer);
      count = int'(cr_count);
      if (first_credit_edge < 0) first_credit_edge = edge_number;
      if (credit_logging) begin
        credit_log_edge.push_back(edge_number);
        credit_log_peer.push_back(peer);
        credit_log_count.push_back(count);
      end
      if (count < 1 || count > SLOTS) fail($sformatf("credit message for peer %0d with count %0d", peer, count));
      granted[peer] += count;
      held = granted[peer] - sent_count[peer];
      buffered = buffered_floor(peer);
      if (held > SLOTS)
        fail($sformatf("peer %0d: transport holds %0d credits", peer, held));
      if (held + buffered > limit_check[peer])
        fail($sformatf("peer %0d: %0d held credits and at least %0d buffered elements exceed limit %0d",
                       peer, held, buffered, limit_check[peer]));
    endfunction

    // the transport forgets its credits and sequence numbers for this engine
    function void transport_forget();
      for (int p = 0; p < PEERS; p++) begin
        int keep [$];
        foreach (peer_queue[p][k]) begin
          int id = peer_queue[p][k];
          if (collective_state[item_collective[id]] == WAITING) begin
            item_sent[id] = 1'b0;
            keep.push_back(id);
          end
        end
        peer_queue[p] = keep;
        queue_sequence[p] = 0;
        sent_front[p] = 0;
        granted[p] = 0;
        sent_count[p] = 0;
      end
      inject_peer.delete();
      inject_slot.delete();
      inject_last.delete();
      offer_active = 1'b0;
      first_credit_edge = -1;
      first_send_edge = -1;
    endfunction

    function void retire_front();
      for (int p = 0; p < PEERS; p++)
        while (sent_front[p] > 0 && collective_state[item_collective[peer_queue[p][0]]] == COMPLETE) begin
          void'(peer_queue[p].pop_front());
          queue_sequence[p]++;
          sent_front[p]--;
        end
    endfunction

    function bit next_ready();
      case (ready_mode)
        READY_RANDOM: return chance(ready_percent);
        READY_BURSTS: begin
          if (ready_state ? chance(8) : chance(20)) ready_state = !ready_state;
          return ready_state;
        end
        default: return 1'b1;
      endcase
    endfunction

    function void complete_collective(int c, int edge_number);
      collective_state[c] = COMPLETE;
      collective_end[c] = edge_number;
      completed++;
      expected_pops += collective_elements[c];
      expected_runs += collective_outputs[c] - 1;
      expected_collectives++;
      expected_protocol += collective_protocol[c];
      update_reach();
      retire_front();
      if (done_bound > 0) begin
        int from = collective_last_send[c];
        if (c > 0 && collective_end[c-1] > from) from = collective_end[c-1];
        if (edge_number - from > done_bound + 2 * collective_items[c])
          fail($sformatf("collective %0d ended %0d cycles after its last input", c, edge_number - from));
      end
    endfunction

    function void skip_finished();
      while (board_collective < collectives && (collective_state[board_collective] == ABANDONED || collective_state[board_collective] == COMPLETE)) begin
        board_collective++;
        board_position = 0;
      end
    endfunction

    function void egress_receive(logic [ELEM_W-1:0] data, logic last, int edge_number);
      int e;
      skip_finished();
      if (board_collective >= collectives || collective_state[board_collective] != RELEASED) begin
        fail($sformatf("unexpected egress record last=%0d data=%h", last, data));
        return;
      end
      e = collective_first_output[board_collective] + board_position;
      if (last !== expect_last[e] || data !== expect_data[e])
        fail($sformatf("collective %0d record %0d: got last=%0d data=%h, expected last=%0d data=%h",
                       board_collective, board_position, last, data, expect_last[e], expect_data[e]));
      collective_seen[board_collective]++;
      if (collective_first_result[board_collective] < 0) collective_first_result[board_collective] = edge_number;
      if (!expect_last[e]) collective_last_result[board_collective] = edge_number;
      last_progress = core_cyc;
      board_position++;
      if (expect_last[e] || last) complete_collective(board_collective, edge_number);
    endfunction

    // Pops that the probe saw since the last call; a record of a pop before or during a core
    // reset never leaves, so a reset window empties the list.
    function void latency_take_pops();
      while (probe_edge.size() > 0) begin
        latency_pop_edge.push_back(probe_edge.pop_front());
        latency_pop_end.push_back(probe_is_end.pop_front());
      end
    endfunction

    function void latency_flush();
      probe_edge.delete();
      probe_is_end.delete();
      latency_pop_edge.delete();
      latency_pop_end.delete();
      previous_beat_edge = -1;
      previous_beat_waited = 1'b0;
    endfunction

    // A record waited on out_ready when out_ready was low at an edge from its pop to its
    // transfer, or when it left in the edge after a record that waited (it queued behind that
    // one). Every other run's latency is held to the bound. A bank conflict delays only a
    // waiting ingress write, never the pop's read, so it exempts nothing.
    function void latency_beat(int edge_number);
      int pop_edge;
      bit is_end;
      bit waited;
      if (!probe_present) return;
      if (latency_pop_edge.size() == 0) begin
        fail($sformatf("egress record at edge %0d without a pop that ends a run or a collective", edge_number));
        return;
      end
      pop_edge = latency_pop_edge.pop_front();
      is_end = latency_pop_end.pop_front();
      waited = ready_low_edge >= pop_edge || (previous_beat_waited && previous_beat_edge == edge_number - 1);
      if (!is_end) begin
        if (waited) latency_waited++;
        else begin
          latency_checked++;
          if (edge_number - pop_edge > latency_worst) latency_worst = edge_number - pop_edge;
          if (edge_number - pop_edge > RUN_LATENCY_BOUND)
            fail($sformatf("run sum left %0d cycles after the run's last pop (edge %0d), bound %0d",
                           edge_number - pop_edge, pop_edge, RUN_LATENCY_BOUND));
        end
      end
      previous_beat_edge = edge_number;
      previous_beat_waited = waited;
    endfunction

    function void report_latency();
      if (!probe_present) begin
        $display("run latency not measured: this design has no select module to probe");
        return;
      end
      $display("run latency: %0d runs timed, %0d waited on out_ready", latency_checked, latency_waited);
      if (latency_checked > 0) $display("FIGURE run_latency_cycles %0d", latency_worst);
    endfunction

    function void egress_step(int edge_number, bit in_window);
      bit ready = next_ready();
      out_ready = ready;
      if (!core_checking || in_window) begin
        latency_flush();
        egress_stalled = 1'b0;
        return;
      end
      if (egress_stalled && (out_valid !== 1'b1 || out_data !== egress_held_data || out_last !== egress_held_last))
        fail("egress record changed or withdrawn while out_ready was low");
      if (!ready) ready_low_edge = edge_number;
      latency_take_pops();
      if (out_valid === 1'b1 && ready) begin
        latency_beat(edge_number);
        egress_receive(out_data, out_last, edge_number);
      end
      egress_stalled = out_valid === 1'b1 && !ready;
      egress_held_data = out_data;
      egress_held_last = out_last;
    endfunction

    function bit core_window(int edge_number);
      for (int i = 0; i < core_window_low.size(); i++)
        if (edge_number >= core_window_low[i] && edge_number <= core_window_high[i]) return 1'b1;
      return 1'b0;
    endfunction

    function bit ring_window(int edge_number);
      for (int i = 0; i < ring_window_low.size(); i++)
        if (edge_number >= ring_window_low[i] && edge_number <= ring_window_high[i]) return 1'b1;
      return 1'b0;
    endfunction

    function void core_step();
      int edge_number = core_cyc + 1;
      bit in_window = core_window(edge_number);
      if (!core_checking && in_window) core_checking = 1'b1;
      if (core_checking) begin
        if ($isunknown({in_ready, cr_valid, out_valid}))
          fail($sformatf("unknown control output: in_ready=%b cr_valid=%b out_valid=%b", in_ready, cr_valid, out_valid));
        if (in_window && (in_ready !== 1'b0 || cr_valid !== 1'b0 || out_valid !== 1'b0))
          fail($sformatf("port active at edge %0d while the core is in reset: in_ready=%b cr_valid=%b out_valid=%b",
                         edge_number, in_ready, cr_valid, out_valid));
      end
      if (core_checking && !in_window) begin
        transport_step(edge_number);
        credit_step(edge_number);
      end else begin
        in_valid = offer_active;
      end
      egress_step(edge_number, in_window);
    endfunction

    function logic [7:0] frame_byte(int id, int pos);
      return frame_bytes[id][8*pos +: 8];
    endfunction

    function void ring_burst_done(int start, int len, bit cut);
      int id;
      logic [7:0] b0;
      logic [7:0] want0;
      if (!tx_by_start.exists(start - 1)) begin
        fail($sformatf("ring_out burst at edge %0d matches no ring_in burst", start));
        return;
      end
      id = tx_by_start[start - 1];
      tx_by_start.delete(start - 1);
      if (len != frame_length[id]) begin
        if (cut && len < frame_length[id]) frame_state[id] = FRAME_LOST;
        else fail($sformatf("ring frame %0d of %0d bytes returned with %0d", id, frame_length[id], len));
        return;
      end
      b0 = frame_byte(id, 0);
      if (len >= 2 && rx_bytes[1] !== frame_byte(id, 1))
        fail($sformatf("ring frame %0d address byte changed from %h to %h", id, frame_byte(id, 1), rx_bytes[1]));
      for (int i = 6; i < len && i < 16; i++)
        if (rx_bytes[i] !== frame_byte(id, i)) fail($sformatf("ring burst %0d byte %0d changed", id, i));
      if (len == 6) begin
        bit data_kept = 1'b1;
        if (b0[7]) want0 = b0;
        else if (b0[5:0] != 0) want0 = {1'b0, b0[6], 6'(b0[5:0] - 6'd1)};
        else want0 = {1'b1, b0[6], 6'd0};
        if (rx_bytes[0] !== want0)
          fail($sformatf("ring frame %0d command %h returned as %h, expected %h", id, b0, rx_bytes[0], want0));
        if (!b0[7] && b0[5:0] == 0 && !b0[6]) data_kept = 1'b0;
        for (int i = 2; i < 6; i++)
          if (data_kept && rx_bytes[i] !== frame_byte(id, i))
            fail($sformatf("ring frame %0d data byte %0d changed from %h to %h", id, i, frame_byte(id, i), rx_bytes[i]));
        frame_data[id] = {rx_bytes[5], rx_bytes[4], rx_bytes[3], rx_bytes[2]};
        if ($isunknown(frame_data[id])) fail($sformatf("ring frame %0d returned unknown data", id));
      end
      frame_state[id] = FRAME_RETURNED;
    endfunction

    function void ring_step();
      int edge_number = ring_cyc + 1;
      bit in_window = ring_window(edge_number);
      logic v = ring_out_valid;
      logic [7:0] d = ring_out_data;
      if (!ring_checking && in_window) ring_checking = 1'b1;
      if (ring_checking) begin
        if ($isunknown(v)) fail("ring_out_valid unknown");
        else if (in_window) begin
          if (v) fail($sformatf("ring_out_valid high at ring edge %0d while the ring is in reset", edge_number));
        end else if (v != ring_last_in_valid) begin
          fail($sformatf("ring_out_valid=%b at ring edge %0d, ring_in_valid was %b one cycle earlier",
                         v, edge_number, ring_last_in_valid));
        end
        if (tx_by_start.exists(edge_number - 1) && v !== 1'b1) begin
          frame_state[tx_by_start[edge_number - 1]] = FRAME_LOST;
          tx_by_start.delete(edge_number - 1);
        end
        if (v === 1'b1) begin
          if (rx_length == 0) rx_start = edge_number;
          if (rx_length < 16) rx_bytes[rx_length] = d;
          rx_length++;
        end else if (rx_length > 0) begin
          ring_burst_done(rx_start, rx_length, in_window);
          rx_length = 0;
        end
      end

      // transmit
      if (tx_frame < 0 && tx_queue.size() > 0 && tx_idle >= tx_gap && edge_number >= tx_block_until) begin
        tx_frame = tx_queue.pop_front();
        tx_position = 0;
        frame_start[tx_frame] = edge_number;
        frame_state[tx_frame] = FRAME_WIRE;
        tx_by_start[edge_number] = tx_frame;
      end
      if (tx_frame >= 0) begin
        ring_in_valid = 1'b1;
        ring_in_data = frame_byte(tx_frame, tx_position);
        if (tx_frame == hit_frame && tx_position == hit_position) hit_seen = 1'b1;
        tx_position++;
        tx_last_edge = edge_number;
        if (tx_position == frame_length[tx_frame]) begin
          tx_frame = -1;
          tx_idle = 0;
          tx_gap = tx_block_until == FOREVER || edge_number < tx_block_until + 8 ? 1 : random_range(1, tx_gap_max);
        end
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'(random_word());
        tx_idle++;
      end
      ring_last_in_valid = ring_in_valid;

      // a window ends once the node has seen an idle cycle after its reset
      for (int i = 0; i < ring_window_low.size(); i++)
        if (ring_window_high[i] == FOREVER && ring_window_release[i] >= 0 && edge_number >= ring_window_release[i] + 3 && !ring_in_valid)
          ring_window_high[i] = edge_number;
    endfunction

    function void ring_issue_raw(logic [127:0] raw, int len, output int id);
      id = frame_bytes.size();
      frame_bytes.push_back(raw);
      frame_length.push_back(len);
      frame_state.push_back(FRAME_QUEUED);
      frame_data.push_back('0);
      frame_start.push_back(-1);
      tx_queue.push_back(id);
    endfunction

    function void ring_issue(logic [7:0] command, logic [7:0] addr, logic [31:0] data, output int id);
      ring_issue_raw({80'd0, data, addr, command}, 6, id);
    endfunction

    // state lost by a core reset
    function void core_reset_effects();
      for (int c = 0; c < collectives; c++)
        if (collective_state[c] == RELEASED) begin
          collective_state[c] = ABANDONED;
          completed++;
        end
      for (int p = 0; p < PEERS; p++) peer_held[p] = 1'b0;
      transport_forget();
      reachable = 0;
      update_reach();
      skip_finished();
      expected_elements = 0;
      expected_pops = 0;
      expected_runs = 0;
      expected_collectives = 0;
      expected_dropped = 0;
      expected_protocol = 0;
      expected_commits = -1;
      applied_mask = ALL_PEERS;
      applied_limits = {PEERS{7'd64}};
      for (int p = 0; p < PEERS; p++) limit_check[p] = SLOTS;
    endfunction

    function void limits_in_transition(logic [PEERS-1:0] mask, logic [PEERS*LIMIT_W-1:0] limits);
      for (int p = 0; p < PEERS; p++) begin
        int next = effective_limit(mask, limits, p);
        if (next > limit_check[p]) limit_check[p] = next;
      end
    endfunction

    function void limits_applied(logic [PEERS-1:0] mask, logic [PEERS*LIMIT_W-1:0] limits);
      for (int p = 0; p < PEERS; p++) limit_check[p] = effective_limit(mask, limits, p);
      applied_mask = mask;
      applied_limits = limits;
    endfunction

    function bit config_differs(int c);
      return collective_mask[c] != applied_mask || collective_limits[c] != applied_limits;
    endfunction

    function void release_collective(int c);
      collective_state[c] = RELEASED;
      released++;
      update_reach();
      if (collective_live_count[c] == 0) complete_collective(c, core_cyc);
    endfunction

    function int outstanding();
      int n = 0;
      for (int c = board_collective; c < collectives; c++) if (collective_state[c] == RELEASED) n++;
      return n;
    endfunction

    function void dump_state();
      $display("state: scoreboard at collective %0d record %0d, released %0d complete %0d, reachable %0d",
               board_collective, board_position, released, completed, reachable);
      for (int c = 0; c < collectives; c++)
        if (collective_state[c] == RELEASED)
          $display("  collective %0d: live %h, terminators sent %0d of %0d, %0d of %0d records out",
                   c, collective_live[c], collective_terminators_sent[c], collective_live_count[c], collective_seen[c], collective_outputs[c]);
      for (int p = 0; p < PEERS; p++)
        $display("  peer %0d: first sequence %0d, sent front %0d, queued %0d, granted %0d, sent %0d, held %0d, limit %0d",
                 p, queue_sequence[p], sent_front[p], peer_queue[p].size(), granted[p], sent_count[p], peer_held[p], limit_check[p]);
    endfunction

    // Two figures over collectives first to last. The sustained one counts the whole stream, from
    // the first result of the first collective to the last result of the last, boundaries and
    // start-ups between collectives included, and every pop after the one of the first result.
    // The per-collective one adds each collective's pops between its first and last result.
    function void report_rate(string what, int first, int last, int start_edge, output int rate, output int rate_collective);
      longint pops = 0;
      longint cycles = 0;
      longint stream_pops = 0;
      longint stream_cycles;
      for (int c = first; c <= last; c++) begin
        if (collective_state[c] != COMPLETE) begin
          fail($sformatf("%s: collective %0d did not complete, rate not measured", what, c));
          rate = 0;
          rate_collective = 0;
          return;
        end
        for (int e = collective_first_output[c]; e < collective_first_output[c] + collective_outputs[c]; e++)
          if (!(c == first && e == collective_first_output[c])) stream_pops += longint'(expect_pops[e]);
        if (collective_outputs[c] < 3) continue;
        for (int e = collective_first_output[c] + 1; e < collective_first_output[c] + collective_outputs[c] - 1; e++) pops += longint'(expect_pops[e]);
        cycles += longint'(collective_last_result[c]) - longint'(collective_first_result[c]);
      end
      stream_cycles = longint'(collective_last_result[last]) - longint'(collective_first_result[first]);
      rate = stream_cycles > 0 ? int'(stream_pops * 1000 / stream_cycles) : 0;
      rate_collective = cycles > 0 ? int'(pops * 1000 / cycles) : 0;
      $display("%s: %0d pops in %0d cycles from the first result to the last, boundaries included", what, stream_pops, stream_cycles);
      $display("%s: %0d pops in %0d cycles within collectives, after start-up", what, pops, cycles);
      $display("%s: transport waited on in_ready %0d cycles and had nothing to send %0d cycles",
               what, ingress_waits, ingress_gaps);
      $display("FIGURE pops_per_kcycle %0d", rate);
      $display("FIGURE pops_per_kcycle_collective %0d", rate_collective);
      $display("FIGURE startup_cycles %0d", collective_first_result[first] - (start_edge >= 0 ? start_edge : collective_first_send[first]));
      for (int c = first + 1; c <= last; c++) check_next_result(what, c);
    endfunction

    // the bound applies when every live peer sent its first key of c well before the
    // previous end
    function void check_next_result(string what, int c);
      int bound;
      if (c < 1 || collective_state[c] != COMPLETE || collective_state[c-1] != COMPLETE) return;
      if (collective_all_started[c] < 0 || collective_all_started[c] + 40 > collective_end[c-1] - 8) begin
        $display("%s: collective %0d started late, first result not timed", what, c);
        return;
      end
      // each further element of the first run pops two cycles later
      bound = NEXT_RESULT_BOUND + 2 * (expect_pops[collective_first_output[c]] - 1);
      $display("%s: collective %0d first result %0d cycles after the previous out_last, bound %0d",
               what, c, collective_first_result[c] - collective_end[c-1], bound);
      if (collective_first_result[c] - collective_end[c-1] > bound)
        fail($sformatf("collective %0d first result %0d cycles after the previous out_last, bound %0d",
                       c, collective_first_result[c] - collective_end[c-1], bound));
    endfunction

    function int first_live(int c);
      for (int p = 0; p < PEERS; p++) if (collective_live[c][p]) return p;
      return 0;
    endfunction

    function int next_waiting();
      int c = 0;
      while (c < collectives && collective_state[c] != WAITING) c++;
      return c;
    endfunction

  endclass

endpackage
