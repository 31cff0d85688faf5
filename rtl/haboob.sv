module haboob
  import haboob_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic in_valid,
  input  logic [ELEM_W-1:0] in_data,
  input  logic [PEER_W-1:0] in_peer,
  input  logic [SLOT_W-1:0] in_slot,
  input  logic in_last,
  output logic in_ready,
  output logic cr_valid,
  output logic [PEER_W-1:0] cr_peer,
  output logic [LIMIT_W-1:0] cr_count,
  output logic out_valid,
  output logic [ELEM_W-1:0] out_data,
  output logic out_last,
  input  logic out_ready,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst;
  logic core_hold;
  logic ring_rst;
  logic ring_hold;

  haboob_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst(core_rst),
    .port_hold(core_hold)
  );

  haboob_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst(ring_rst),
    .port_hold(ring_hold)
  );

  // active configuration
  logic [PEERS-1:0] live;
  logic [PEERS-1:0][LIMIT_W-1:0] limit;

  // ingress head lookup
  logic [PEER_W-1:0] chk_peer;
  logic [SLOT_W-1:0] chk_slot;
  logic chk_claimed;
  logic [SLOT_W-1:0] chk_free_ptr;
  logic [LIMIT_W-1:0] chk_window;
  logic [PEERS-1:0][LIMIT_W-1:0] window;

  assign chk_window = window[chk_peer];

  // accept and writes
  logic acc_valid;
  logic [PEER_W-1:0] acc_peer;
  logic [SLOT_W-1:0] acc_slot;
  logic acc_term;
  logic [PEERS-1:0] kq_wen;
  logic [SLOT_W-1:0] kq_waddr;
  logic [KEY_W-1:0] kq_wdata;
  logic [BANKS-1:0] wq_valid;
  logic [BANKS-1:0][7:0] wq_addr;
  logic [BANKS-1:0][VALUE_W-1:0] wq_data;
  logic [BANKS-1:0][PEER_W-1:0] wq_peer;
  logic [BANKS-1:0][SLOT_W-1:0] wq_slot;
  logic [BANKS-1:0] wq_ready;
  logic [BANKS-1:0] wr_done;

  assign wr_done = wq_valid & wq_ready;

  // counter pulses
  logic cnt_dropped;
  logic cnt_pop;
  logic cnt_head_stall;
  logic cnt_egress_stall;
  logic cnt_protocol;
  logic cnt_run;
  logic [2:0] cnt_bank_conflicts;

  haboob_ingress u_ingress (
    .clk(core_clk),
    .rst(core_rst),
    .port_hold(core_hold),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_peer(in_peer),
    .in_slot(in_slot),
    .in_last(in_last),
    .in_ready(in_ready),
    .chk_peer(chk_peer),
    .chk_slot(chk_slot),
    .chk_claimed(chk_claimed),
    .chk_free_ptr(chk_free_ptr),
    .chk_window(chk_window),
    .acc_valid(acc_valid),
    .acc_peer(acc_peer),
    .acc_slot(acc_slot),
    .acc_term(acc_term),
    .kq_wen(kq_wen),
    .kq_waddr(kq_waddr),
    .kq_wdata(kq_wdata),
    .wq_valid(wq_valid),
    .wq_addr(wq_addr),
    .wq_data(wq_data),
    .wq_peer(wq_peer),
    .wq_slot(wq_slot),
    .wq_ready(wq_ready),
    .cnt_dropped(cnt_dropped)
  );

  // pop record and frees
  logic rec_valid;
  logic rec_end;
  logic [PEER_W-1:0] rec_peer;
  logic [SLOT_W-1:0] rec_slot;
  logic [INDEX_W-1:0] rec_index;
  logic rec_first;
  logic rec_last;
  logic [PEERS-1:0] end_mask;
  logic free_valid;
  logic end_valid;

  assign free_valid = rec_valid && !rec_end;
  assign end_valid = rec_valid && rec_end;

  // reorder state
  logic [PEERS-1:0] fetch;
  logic [PEERS-1:0] fetch_ok;
  logic [PEERS-1:0][SLOT_W-1:0] fetch_slot;
  logic started;

  haboob_reorder u_reorder (
    .clk(core_clk),
    .rst(core_rst),
    .chk_peer(chk_peer),
    .chk_slot(chk_slot),
    .chk_claimed(chk_claimed),
    .chk_free_ptr(chk_free_ptr),
    .acc_valid(acc_valid),
    .acc_peer(acc_peer),
    .acc_slot(acc_slot),
    .acc_term(acc_term),
    .wr_done(wr_done),
    .wq_peer(wq_peer),
    .wq_slot(wq_slot),
    .fetch(fetch),
    .fetch_ok(fetch_ok),
    .fetch_slot(fetch_slot),
    .free_valid(free_valid),
    .free_peer(rec_peer),
    .end_valid(end_valid),
    .end_mask(end_mask),
    .started(started)
  );

  // head staging
  logic [PEERS-1:0] head_valid;
  logic [PEERS-1:0][KEY_W-1:0] head_key;
  logic [PEERS-1:0][SLOT_W-1:0] head_slot;
  logic [PEERS-1:0] take;

  for (genvar p = 0; p < PEERS; p++) begin : g_staging
    haboob_head_staging #(
      .PEER(p)
    ) u_staging (
      .clk(core_clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .active(live[p]),
      .fetch_ok(fetch_ok[p]),
      .fetch_slot(fetch_slot[p]),
      .fetch(fetch[p]),
      .kq_wen(kq_wen[p]),
      .kq_waddr(kq_waddr),
      .kq_wdata(kq_wdata),
      .head_valid(head_valid[p]),
      .head_key(head_key[p]),
      .head_slot(head_slot[p]),
      .take(take[p])
    );
  end

  // select
  logic egress_release;

  haboob_select u_select (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .live(live),
    .head_valid(head_valid),
    .head_key(head_key),
    .head_slot(head_slot),
    .take(take),
    .egress_release(egress_release),
    .rec_valid(rec_valid),
    .rec_end(rec_end),
    .rec_peer(rec_peer),
    .rec_slot(rec_slot),
    .rec_index(rec_index),
    .rec_first(rec_first),
    .rec_last(rec_last),
    .end_mask(end_mask),
    .cnt_pop(cnt_pop),
    .cnt_head_stall(cnt_head_stall),
    .cnt_egress_stall(cnt_egress_stall),
    .cnt_protocol(cnt_protocol)
  );

  // value read
  logic lane_valid;
  logic lane_first;
  logic lane_last;
  logic lane_end;
  logic [INDEX_W-1:0] lane_index;
  logic [LANES-1:0][BF16_W-1:0] lane_value;

  haboob_value_read u_value_read (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .rec_valid(rec_valid),
    .rec_end(rec_end),
    .rec_peer(rec_peer),
    .rec_slot(rec_slot),
    .rec_index(rec_index),
    .rec_first(rec_first),
    .rec_last(rec_last),
    .wq_valid(wq_valid),
    .wq_addr(wq_addr),
    .wq_data(wq_data),
    .wq_ready(wq_ready),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .lane_last(lane_last),
    .lane_end(lane_end),
    .lane_index(lane_index),
    .lane_value(lane_value),
    .cnt_bank_conflicts(cnt_bank_conflicts)
  );

  // combine lanes
  logic [LANES-1:0][BF16_W-1:0] result;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    haboob_combine_lane u_lane (
      .clk(core_clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .in_valid(lane_valid),
      .in_first(lane_first),
      .in_last(lane_last),
      .in_value(lane_value[i]),
      .out_value(result[i])
    );
  end

  // egress
  haboob_egress u_egress (
    .clk(core_clk),
    .rst(core_rst),
    .port_hold(core_hold),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_last(lane_last),
    .lane_end(lane_end),
    .lane_index(lane_index),
    .result(result),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .out_ready(out_ready),
    .egress_release(egress_release),
    .cnt_run(cnt_run)
  );

  // credit return
  haboob_credit u_credit (
    .clk(core_clk),
    .rst(core_rst),
    .port_hold(core_hold),
    .live(live),
    .limit(limit),
    .acc_valid(acc_valid),
    .acc_peer(acc_peer),
    .free_valid(free_valid),
    .free_peer(rec_peer),
    .end_valid(end_valid),
    .end_mask(end_mask),
    .window(window),
    .cr_valid(cr_valid),
    .cr_peer(cr_peer),
    .cr_count(cr_count)
  );

  // registers and the ring
  logic commit_req;
  logic [COMMIT_W-1:0] commit_data;
  logic commit_ack;
  logic snap_req;
  logic [SNAP_W-1:0] snap_data;
  logic snap_ack;

  haboob_regs u_regs (
    .clk(core_clk),
    .rst(core_rst),
    .boundary(end_valid),
    .started(started),
    .cnt_elements(acc_valid),
    .cnt_pop(cnt_pop),
    .cnt_run(cnt_run),
    .cnt_collective(end_valid),
    .cnt_head_stall(cnt_head_stall),
    .cnt_egress_stall(cnt_egress_stall),
    .cnt_bank_conflicts(cnt_bank_conflicts),
    .cnt_dropped(cnt_dropped),
    .cnt_protocol(cnt_protocol),
    .live(live),
    .limit(limit),
    .commit_req(commit_req),
    .commit_data(commit_data),
    .commit_ack(commit_ack),
    .snap_req(snap_req),
    .snap_data(snap_data),
    .snap_ack(snap_ack)
  );

  haboob_ring_node u_ring_node (
    .clk(ring_clk),
    .rst(ring_rst),
    .port_hold(ring_hold),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .commit_req(commit_req),
    .commit_data(commit_data),
    .commit_ack(commit_ack),
    .snap_req(snap_req),
    .snap_data(snap_data),
    .snap_ack(snap_ack)
  );

endmodule
