module haboob_ingress
  import haboob_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_hold,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [ELEM_W-1:0] in_data,
  input  logic [PEER_W-1:0] in_peer,
  input  logic [SLOT_W-1:0] in_slot,
  input  logic in_last,
  output logic in_ready,
  output logic [PEER_W-1:0] chk_peer,
  output logic [SLOT_W-1:0] chk_slot,
  input  logic chk_claimed,
  input  logic [SLOT_W-1:0] chk_free_ptr,
  input  logic [LIMIT_W-1:0] chk_window,
  output logic acc_valid,
  output logic [PEER_W-1:0] acc_peer,
  output logic [SLOT_W-1:0] acc_slot,
  output logic acc_term,
  output logic [PEERS-1:0] kq_wen,
  output logic [SLOT_W-1:0] kq_waddr,
  output logic [KEY_W-1:0] kq_wdata,
  output logic [BANKS-1:0] wq_valid,
  output logic [BANKS-1:0][7:0] wq_addr,
  output logic [BANKS-1:0][VALUE_W-1:0] wq_data,
  output logic [BANKS-1:0][PEER_W-1:0] wq_peer,
  output logic [BANKS-1:0][SLOT_W-1:0] wq_slot,
  input  logic [BANKS-1:0] wq_ready,
  output logic cnt_dropped
);

  localparam int DEPTH = 4;
  localparam int POINTER_W = 2;
  localparam int FILL_W = 3;
  localparam int QUEUE = 2;

  // landing register, straight from the pins
  logic land_valid;
  logic [ELEM_W-1:0] land_data;
  logic [PEER_W-1:0] land_peer;
  logic [SLOT_W-1:0] land_slot;
  logic land_last;

  always_ff @(posedge clk) begin
    land_valid <= in_valid;
    land_data <= in_data;
    land_peer <= in_peer;
    land_slot <= in_slot;
    land_last <= in_last;
  end

  // a landed element counts only if in_ready was high for it
  logic ready_seen;
  logic push;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= in_ready;
    end
  end

  assign push = land_valid && ready_seen;

  // ingress fifo
  logic [POINTER_W-1:0] write_ptr;
  logic [POINTER_W-1:0] read_ptr;
  logic [FILL_W-1:0] count;
  logic pop;

  logic [DEPTH-1:0][ELEM_W-1:0] fifo_data;
  logic [DEPTH-1:0][PEER_W-1:0] fifo_peer;
  logic [DEPTH-1:0][SLOT_W-1:0] fifo_slot;
  logic [DEPTH-1:0] fifo_last;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_ptr == POINTER_W'(i)) begin
        fifo_data[i] <= land_data;
        fifo_peer[i] <= land_peer;
        fifo_slot[i] <= land_slot;
        fifo_last[i] <= land_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + FILL_W'(push) - FILL_W'(pop);
    end
  end

  // Room is kept for the landed element, the one that may be on the pins now and the one
  // that a high in_ready admits next, with no pop assumed.
  always_ff @(posedge clk) begin
    if (port_hold) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= count + FILL_W'(push) + FILL_W'(in_ready) < FILL_W'(DEPTH);
    end
  end

  // fifo head
  logic head_valid;
  logic [ELEM_W-1:0] head_data;
  logic [PEER_W-1:0] head_peer;
  logic [SLOT_W-1:0] head_slot;
  logic head_last;

  assign head_valid = count != '0;
  assign head_data = fifo_data[read_ptr];
  assign head_peer = fifo_peer[read_ptr];
  assign head_slot = fifo_slot[read_ptr];
  assign head_last = fifo_last[read_ptr];

  // head check: peer range, window and claimed map
  logic [SLOT_W-1:0] offset;
  logic peer_ok;
  logic in_window;
  logic acceptable;
  logic [1:0] head_bank;
  logic [BANKS-1:0] queue_full;
  logic accept;
  logic drop;

  assign chk_peer = head_peer;
  assign chk_slot = head_slot;
  assign offset = head_slot - chk_free_ptr;
  assign peer_ok = {1'b0, head_peer} < (PEER_W + 1)'(PEERS);
  assign in_window = {1'b0, offset} < chk_window;
  assign acceptable = peer_ok && in_window && !chk_claimed;
  assign head_bank = head_slot[1:0];

  // a full write queue holds the head, counted as it stands at the start of the cycle
  assign accept = head_valid && acceptable && (head_last || !queue_full[head_bank]);
  assign drop = head_valid && !acceptable;
  assign pop = accept || drop;

  assign acc_valid = accept;
  assign acc_peer = head_peer;
  assign acc_slot = head_slot;
  assign acc_term = head_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_dropped <= 1'b0;
    end else begin
      cnt_dropped <= drop;
    end
  end

  // key write, one edge after the accept
  always_ff @(posedge clk) begin
    if (rst) begin
      kq_wen <= '0;
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        kq_wen[p] <= accept && head_peer == PEER_W'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    kq_waddr <= head_slot;
    kq_wdata <= {head_last, head_last ? '0 : head_data[INDEX_W-1:0]};
  end

  // bank write queues, entry 0 is the head
  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    logic [QUEUE-1:0] queue_valid;
    logic [PEER_W-1:0] first_peer;
    logic [SLOT_W-1:0] first_slot;
    logic [VALUE_W-1:0] first_data;
    logic [PEER_W-1:0] second_peer;
    logic [SLOT_W-1:0] second_slot;
    logic [VALUE_W-1:0] second_data;
    logic queue_push;
    logic queue_done;
    logic load_first;
    logic load_second;
    logic move_up;
    logic first_clk;
    logic second_clk;

    assign queue_push = accept && !head_last && head_bank == 2'(b);
    assign queue_done = queue_valid[0] && wq_ready[b];
    assign move_up = queue_done && queue_valid[1];
    assign load_first = move_up || (queue_push && (!queue_valid[0] || queue_done));
    assign load_second = queue_push && queue_valid[0] && !queue_done;
    assign queue_full[b] = queue_valid[1];

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_valid <= '0;
      end else begin
        queue_valid[0] <= load_first || (queue_valid[0] && !queue_done);
        queue_valid[1] <= load_second || (queue_valid[1] && !queue_done);
      end
    end

    haboob_clock_gate u_first_gate (
      .clk(clk),
      .enable(load_first),
      .scan_en(scan_en),
      .gclk(first_clk)
    );

    haboob_clock_gate u_second_gate (
      .clk(clk),
      .enable(load_second),
      .scan_en(scan_en),
      .gclk(second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_peer <= move_up ? second_peer : head_peer;
      first_slot <= move_up ? second_slot : head_slot;
      first_data <= move_up ? second_data : head_data[ELEM_W-1:INDEX_W];
    end

    always_ff @(posedge second_clk) begin
      second_peer <= head_peer;
      second_slot <= head_slot;
      second_data <= head_data[ELEM_W-1:INDEX_W];
    end

    assign wq_valid[b] = queue_valid[0];
    assign wq_addr[b] = {first_peer, first_slot[SLOT_W-1:2]};
    assign wq_data[b] = first_data;
    assign wq_peer[b] = first_peer;
    assign wq_slot[b] = first_slot;
  end

endmodule
