module haboob_reorder
  import haboob_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [PEER_W-1:0] chk_peer,
  input  logic [SLOT_W-1:0] chk_slot,
  output logic chk_claimed,
  output logic [SLOT_W-1:0] chk_free_ptr,
  input  logic acc_valid,
  input  logic [PEER_W-1:0] acc_peer,
  input  logic [SLOT_W-1:0] acc_slot,
  input  logic acc_term,
  input  logic [BANKS-1:0] wr_done,
  input  logic [BANKS-1:0][PEER_W-1:0] wq_peer,
  input  logic [BANKS-1:0][SLOT_W-1:0] wq_slot,
  input  logic [PEERS-1:0] fetch,
  output logic [PEERS-1:0] fetch_ok,
  output logic [PEERS-1:0][SLOT_W-1:0] fetch_slot,
  input  logic free_valid,
  input  logic [PEER_W-1:0] free_peer,
  input  logic end_valid,
  input  logic [PEERS-1:0] end_mask,
  output logic started
);

  // per peer state
  logic [PEERS-1:0][SLOTS-1:0] claimed;
  logic [PEERS-1:0][SLOTS-1:0] present;
  logic [PEERS-1:0][SLOTS-1:0] term;
  logic [PEERS-1:0][SLOT_W-1:0] fetch_ptr;
  logic [PEERS-1:0][SLOT_W-1:0] free_ptr;
  logic [PEERS-1:0] stopped;
  logic started_reg;

  // A terminator's key reaches its key queue one edge after the accept, so its present bit is
  // set one edge late too. A fetch in the cycle after the accept would read the old word.
  logic term_late;
  logic [PEER_W-1:0] term_late_peer;
  logic [SLOT_W-1:0] term_late_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_late <= 1'b0;
    end else begin
      term_late <= acc_valid && acc_term;
    end
  end

  always_ff @(posedge clk) begin
    term_late_peer <= acc_peer;
    term_late_slot <= acc_slot;
  end

  // lookups for the ingress head
  assign chk_claimed = claimed[chk_peer][chk_slot];
  assign chk_free_ptr = free_ptr[chk_peer];

  // fetch view
  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      fetch_ok[p] = present[p][fetch_ptr[p]] && !stopped[p];
      fetch_slot[p] = fetch_ptr[p];
    end
  end

  assign started = started_reg || |fetch;

  // frees come in slot order, one per peer and cycle
  logic [PEERS-1:0] free_one;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      free_one[p] = (free_valid && free_peer == PEER_W'(p)) || (end_valid && end_mask[p]);
    end
  end

  // bit updates, a bank writes only its own quarter of the slots
  logic [PEERS-1:0][SLOTS-1:0] claim_set;
  logic [PEERS-1:0][SLOTS-1:0] present_set;
  logic [PEERS-1:0][SLOTS-1:0] slot_clear;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        claim_set[p][s] = acc_valid && acc_peer == PEER_W'(p) && acc_slot == SLOT_W'(s);
        present_set[p][s] = term_late && term_late_peer == PEER_W'(p) && term_late_slot == SLOT_W'(s);
        present_set[p][s] |= wr_done[s % BANKS] && wq_peer[s % BANKS] == PEER_W'(p)
          && wq_slot[s % BANKS][SLOT_W-1:2] == (SLOT_W - 2)'(s / BANKS);
        slot_clear[p][s] = free_one[p] && free_ptr[p] == SLOT_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      claimed <= '0;
      present <= '0;
    end else begin
      claimed <= (claimed & ~slot_clear) | claim_set;
      present <= (present & ~slot_clear) | present_set;
    end
  end

  // The terminator map is written at every accept and read only at present slots, so it
  // needs neither a clear at free nor a reset.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PEERS; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (claim_set[p][s]) begin
          term[p][s] <= acc_term;
        end
      end
    end
  end

  // pointers and stop flags
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_ptr <= '0;
      free_ptr <= '0;
      stopped <= '0;
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        if (fetch[p]) begin
          fetch_ptr[p] <= fetch_ptr[p] + 1'b1;
        end
        if (free_one[p]) begin
          free_ptr[p] <= free_ptr[p] + 1'b1;
        end
        if (end_valid) begin
          stopped[p] <= 1'b0;
        end else if (fetch[p] && term[p][fetch_ptr[p]]) begin
          stopped[p] <= 1'b1;
        end
      end
    end
  end

  // collective started
  always_ff @(posedge clk) begin
    if (rst) begin
      started_reg <= 1'b0;
    end else begin
      started_reg <= (started_reg && !end_valid) || |fetch;
    end
  end

endmodule
