module haboob_select
  import haboob_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [PEERS-1:0] live,
  input  logic [PEERS-1:0] head_valid,
  input  logic [PEERS-1:0][KEY_W-1:0] head_key,
  input  logic [PEERS-1:0][SLOT_W-1:0] head_slot,
  output logic [PEERS-1:0] take,
  input  logic egress_release,
  output logic rec_valid,
  output logic rec_end,
  output logic [PEER_W-1:0] rec_peer,
  output logic [SLOT_W-1:0] rec_slot,
  output logic [INDEX_W-1:0] rec_index,
  output logic rec_first,
  output logic rec_last,
  output logic [PEERS-1:0] end_mask,
  output logic cnt_pop,
  output logic cnt_head_stall,
  output logic cnt_egress_stall,
  output logic cnt_protocol
);

  // sort order is {terminator, index, peer}
  localparam int ORDER_W = 1 + INDEX_W + PEER_W;
  localparam int CREDIT_W = 4;
  localparam logic [CREDIT_W-1:0] CREDITS = CREDIT_W'(EGRESS_DEPTH);

  // sorted list, entry 0 smallest, on the gated clock
  logic list_clk;
  logic [PEERS-1:0] list_valid;
  logic [PEERS-1:0] list_term;
  logic [PEERS-1:0][INDEX_W-1:0] list_index;
  logic [PEERS-1:0][PEER_W-1:0] list_peer;
  logic [PEERS-1:0][SLOT_W-1:0] list_slot;
  logic [PEERS-2:0] list_equal;
  logic [PEERS-1:0] has_entry;

  // free running control
  logic [PEERS-1:0] source;
  logic source_is_head;
  logic run_wait;
  logic in_run;
  logic [CREDIT_W-1:0] credit;
  logic credit_ok;

  // pop and insert decisions, all from registers
  logic missing;
  logic ready;
  logic pop_go;
  logic end_go;
  logic insert_go;
  logic list_change;

  assign missing = |(live & ~has_entry);
  assign ready = list_valid[0] && !missing && !run_wait && source_is_head && (list_equal[0] || credit_ok);
  assign pop_go = ready && !list_term[0];
  assign end_go = ready && list_term[0];
  assign insert_go = missing && |(source & live & ~has_entry & head_valid);
  assign list_change = rst || pop_go || end_go || insert_go;

  // staged key of the source peer
  logic key_valid;
  logic key_term;
  logic [INDEX_W-1:0] key_index;
  logic [PEER_W-1:0] key_peer;
  logic [SLOT_W-1:0] key_slot;
  logic [ORDER_W-1:0] key_order;

  always_comb begin
    key_valid = 1'b0;
    key_term = 1'b0;
    key_index = '0;
    key_peer = '0;
    key_slot = '0;
    for (int p = 0; p < PEERS; p++) begin
      key_valid |= source[p] & head_valid[p];
      key_term |= source[p] & head_key[p][INDEX_W];
      key_index |= {INDEX_W{source[p]}} & head_key[p][INDEX_W-1:0];
      key_peer |= {PEER_W{source[p]}} & PEER_W'(p);
      key_slot |= {SLOT_W{source[p]}} & head_slot[p];
    end
  end

  assign key_order = {key_term, key_index, key_peer};

  assign take = source & head_valid & {PEERS{pop_go || insert_go}};

  // compare every entry with the staged key
  logic [PEERS-1:0] below;
  logic [PEERS-1:0] same;

  always_comb begin
    for (int i = 0; i < PEERS; i++) begin
      below[i] = list_valid[i] && (!key_valid || {list_term[i], list_index[i], list_peer[i]} < key_order);
      same[i] = list_valid[i] && key_valid && !list_term[i] && !key_term && list_index[i] == key_index;
    end
  end

  // a pop drops entry 0 and the rest move up before the insert
  logic shift_up;
  logic [PEERS-1:0] base_valid;
  logic [PEERS-1:0] base_term;
  logic [PEERS-1:0][INDEX_W-1:0] base_index;
  logic [PEERS-1:0][PEER_W-1:0] base_peer;
  logic [PEERS-1:0][SLOT_W-1:0] base_slot;
  logic [PEERS-1:0] base_below;
  logic [PEERS-1:0] base_same;
  logic [PEERS-2:0] base_equal;

  assign shift_up = !missing;

  always_comb begin
    for (int i = 0; i < PEERS - 1; i++) begin
      base_valid[i] = shift_up ? list_valid[i + 1] : list_valid[i];
      base_term[i] = shift_up ? list_term[i + 1] : list_term[i];
      base_index[i] = shift_up ? list_index[i + 1] : list_index[i];
      base_peer[i] = shift_up ? list_peer[i + 1] : list_peer[i];
      base_slot[i] = shift_up ? list_slot[i + 1] : list_slot[i];
      base_below[i] = shift_up ? below[i + 1] : below[i];
      base_same[i] = shift_up ? same[i + 1] : same[i];
    end
    base_valid[PEERS-1] = !shift_up && list_valid[PEERS-1];
    base_term[PEERS-1] = list_term[PEERS-1];
    base_index[PEERS-1] = list_index[PEERS-1];
    base_peer[PEERS-1] = list_peer[PEERS-1];
    base_slot[PEERS-1] = list_slot[PEERS-1];
    base_below[PEERS-1] = !shift_up && below[PEERS-1];
    base_same[PEERS-1] = !shift_up && same[PEERS-1];
    for (int i = 0; i < PEERS - 2; i++) begin
      base_equal[i] = shift_up ? list_equal[i + 1] : list_equal[i];
    end
    base_equal[PEERS-2] = !shift_up && list_equal[PEERS-2];
  end

  // thermometer insert: smaller entries stay, the key lands at the first larger one
  logic [PEERS-1:0] prior_below;
  logic [PEERS-1:0] at_key;
  logic [PEERS-1:0] next_valid;
  logic [PEERS-1:0] next_term;
  logic [PEERS-1:0][INDEX_W-1:0] next_index;
  logic [PEERS-1:0][PEER_W-1:0] next_peer;
  logic [PEERS-1:0][SLOT_W-1:0] next_slot;
  logic [PEERS-2:0] next_equal;

  assign prior_below = {base_below[PEERS-2:0], 1'b1};
  assign at_key = prior_below & ~base_below;

  always_comb begin
    next_valid[0] = base_below[0] ? base_valid[0] : key_valid;
    next_term[0] = base_below[0] ? base_term[0] : key_term;
    next_index[0] = base_below[0] ? base_index[0] : key_index;
    next_peer[0] = base_below[0] ? base_peer[0] : key_peer;
    next_slot[0] = base_below[0] ? base_slot[0] : key_slot;
    for (int i = 1; i < PEERS; i++) begin
      if (base_below[i]) begin
        next_valid[i] = base_valid[i];
        next_term[i] = base_term[i];
        next_index[i] = base_index[i];
        next_peer[i] = base_peer[i];
        next_slot[i] = base_slot[i];
      end else if (at_key[i]) begin
        next_valid[i] = key_valid;
        next_term[i] = key_term;
        next_index[i] = key_index;
        next_peer[i] = key_peer;
        next_slot[i] = key_slot;
      end else begin
        next_valid[i] = base_valid[i - 1];
        next_term[i] = base_term[i - 1];
        next_index[i] = base_index[i - 1];
        next_peer[i] = base_peer[i - 1];
        next_slot[i] = base_slot[i - 1];
      end
    end
  end

  // equal flags follow the same selects, the key pairs with the entry next to it
  always_comb begin
    next_equal[0] = base_below[1] ? base_equal[0] : base_same[0];
    for (int i = 1; i < PEERS - 1; i++) begin
      if (base_below[i + 1]) begin
        next_equal[i] = base_equal[i];
      end else if (base_below[i] || at_key[i]) begin
        next_equal[i] = base_same[i];
      end else begin
        next_equal[i] = base_equal[i - 1];
      end
    end
  end

  // a popped peer without a staged key leaves the list
  logic [PEERS-1:0] next_has_entry;

  assign next_has_entry = (has_entry & ~(source & {PEERS{pop_go && !key_valid}})) | take;

  // list registers
  haboob_clock_gate u_list_gate (
    .clk(clk),
    .enable(list_change),
    .scan_en(scan_en),
    .gclk(list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (rst) begin
      list_valid <= '0;
      list_equal <= '0;
      has_entry <= '0;
    end else if (end_go) begin
      list_valid <= '0;
      list_equal <= '0;
      has_entry <= '0;
    end else begin
      list_valid <= next_valid;
      list_equal <= next_equal;
      has_entry <= next_has_entry;
    end
  end

  always_ff @(posedge list_clk) begin
    list_term <= next_term;
    list_index <= next_index;
    list_peer <= next_peer;
    list_slot <= next_slot;
  end

  // next source: the lowest missing live peer with a staged key, else entry 0
  logic [PEERS-1:0] has_entry_after;
  logic missing_after;
  logic [PEERS-1:0] waiting;
  logic [PEERS-1:0] candidate;
  logic [PEERS-1:0] head_now;
  logic [PEERS-1:0] head_base;
  logic [PEERS-1:0] head_after;

  assign has_entry_after = end_go ? '0 : next_has_entry;
  assign missing_after = |(live & ~has_entry_after);

  // A waiting source peer is always inserted in this cycle, so leaving it out keeps the
  // candidate off the pop decision. After a collective end the candidate comes a cycle later.
  assign waiting = live & head_valid & ~has_entry & ~source;

  assign candidate[0] = waiting[0];

  for (genvar p = 1; p < PEERS; p++) begin : g_candidate
    assign candidate[p] = waiting[p] && !(|waiting[p-1:0]);
  end

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      head_now[p] = list_valid[0] && list_peer[0] == PEER_W'(p);
      head_base[p] = base_valid[0] && base_peer[0] == PEER_W'(p);
    end
  end

  always_comb begin
    if (end_go) begin
      head_after = '0;
    end else if (pop_go || insert_go) begin
      head_after = base_below[0] ? head_base : source & {PEERS{key_valid}};
    end else begin
      head_after = head_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      source <= '0;
      source_is_head <= 1'b0;
    end else begin
      source <= missing_after ? candidate : head_after;
      source_is_head <= !missing_after;
    end
  end

  // one idle cycle after a pop that continues its run
  always_ff @(posedge clk) begin
    if (rst) begin
      run_wait <= 1'b0;
      in_run <= 1'b0;
    end else begin
      run_wait <= pop_go && list_equal[0];
      if (pop_go) begin
        in_run <= list_equal[0];
      end else if (end_go) begin
        in_run <= 1'b0;
      end
    end
  end

  // egress credits, one per fifo entry, taken by each run end and collective end
  logic consume;
  logic [CREDIT_W-1:0] credit_next;

  assign consume = end_go || (pop_go && !list_equal[0]);
  assign credit_next = credit + CREDIT_W'(egress_release) - CREDIT_W'(consume);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= CREDITS;
      credit_ok <= 1'b1;
    end else begin
      credit <= credit_next;
      credit_ok <= credit_next != '0;
    end
  end

  // pop record
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      rec_end <= 1'b0;
      end_mask <= '0;
    end else begin
      rec_valid <= pop_go || end_go;
      rec_end <= end_go;
      end_mask <= end_go ? has_entry : '0;
    end
  end

  always_ff @(posedge clk) begin
    rec_peer <= list_peer[0];
    rec_slot <= list_slot[0];
    rec_index <= list_index[0];
    rec_first <= !in_run;
    rec_last <= !list_equal[0];
  end

  // A peer that pops with nothing staged keeps its popped index, so that its next key,
  // inserted later as a missing head, is still checked for an index that does not increase.
  logic [PEERS-1:0] parked;
  logic [PEERS-1:0] park;
  logic [PEERS-1:0][INDEX_W-1:0] parked_index;
  logic [INDEX_W-1:0] key_parked_index;
  logic key_parked;

  assign park = source & {PEERS{pop_go && !key_valid}};

  always_ff @(posedge clk) begin
    if (rst || end_go) begin
      parked <= '0;
    end else begin
      parked <= (parked & ~take) | park;
    end
  end

  for (genvar p = 0; p < PEERS; p++) begin : g_park
    logic park_clk;
    logic [INDEX_W-1:0] held_index;

    haboob_clock_gate u_park_gate (
      .clk(clk),
      .enable(park[p]),
      .scan_en(scan_en),
      .gclk(park_clk)
    );

    always_ff @(posedge park_clk) begin
      held_index <= list_index[0];
    end

    assign parked_index[p] = held_index;
  end

  always_comb begin
    key_parked = 1'b0;
    key_parked_index = '0;
    for (int p = 0; p < PEERS; p++) begin
      key_parked |= source[p] & parked[p];
      key_parked_index |= {INDEX_W{source[p]}} & parked_index[p];
    end
  end

  // counter pulses, registered
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_pop <= 1'b0;
      cnt_head_stall <= 1'b0;
      cnt_egress_stall <= 1'b0;
      cnt_protocol <= 1'b0;
    end else begin
      cnt_pop <= pop_go;
      cnt_head_stall <= list_valid[0] && missing;
      cnt_egress_stall <= list_valid[0] && !missing && !run_wait && !list_equal[0] && !credit_ok;
      cnt_protocol <= key_valid && !key_term && ((pop_go && !below[0]) || (insert_go && key_parked && key_index <= key_parked_index));
    end
  end

endmodule
