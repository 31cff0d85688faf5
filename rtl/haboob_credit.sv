module haboob_credit
  import haboob_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_hold,
  input  logic [PEERS-1:0] live,
  input  logic [PEERS-1:0][LIMIT_W-1:0] limit,
  input  logic acc_valid,
  input  logic [PEER_W-1:0] acc_peer,
  input  logic free_valid,
  input  logic [PEER_W-1:0] free_peer,
  input  logic end_valid,
  input  logic [PEERS-1:0] end_mask,
  output logic [PEERS-1:0][LIMIT_W-1:0] window,
  output logic cr_valid,
  output logic [PEER_W-1:0] cr_peer,
  output logic [LIMIT_W-1:0] cr_count
);

  // An accept moves a credit from held to occupied and leaves their sum unchanged, so only the
  // sum is kept (window). The accept inputs are therefore not used.

  // pending difference to the effective limit
  logic [PEERS-1:0][LIMIT_W-1:0] effective;
  logic [PEERS-1:0][LIMIT_W-1:0] difference;
  logic [PEERS-1:0] pending;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      effective[p] = live[p] ? limit[p] : '0;
      difference[p] = effective[p] - window[p];
      pending[p] = effective[p] > window[p];
    end
  end

  // round robin, the peer after the last grant first
  logic [PEER_W-1:0] last_peer;
  logic [PEERS-1:0] after_last;
  logic [PEERS-1:0] upper;
  logic grant_valid;
  logic upper_valid;
  logic [PEER_W-1:0] upper_peer;
  logic [PEER_W-1:0] lower_peer;
  logic [PEER_W-1:0] grant_peer;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      after_last[p] = PEER_W'(p) > last_peer;
    end
  end

  assign upper = pending & after_last;
  assign grant_valid = |pending && !port_hold;
  assign upper_valid = |upper;

  always_comb begin
    upper_peer = '0;
    lower_peer = '0;
    for (int p = PEERS - 1; p >= 0; p--) begin
      if (upper[p]) begin
        upper_peer = PEER_W'(p);
      end
      if (pending[p]) begin
        lower_peer = PEER_W'(p);
      end
    end
  end

  assign grant_peer = upper_valid ? upper_peer : lower_peer;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_peer <= PEER_W'(PEERS - 1);
    end else if (grant_valid) begin
      last_peer <= grant_peer;
    end
  end

  // credit message, straight from flops
  always_ff @(posedge clk) begin
    if (port_hold) begin
      cr_valid <= 1'b0;
    end else begin
      cr_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      cr_peer <= grant_peer;
      cr_count <= difference[grant_peer];
    end
  end

  // window per peer
  logic [PEERS-1:0][LIMIT_W-1:0] window_next;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      logic granted;
      logic freed;
      granted = grant_valid && grant_peer == PEER_W'(p);
      freed = (free_valid && free_peer == PEER_W'(p)) || (end_valid && end_mask[p]);
      window_next[p] = (granted ? effective[p] : window[p]) - LIMIT_W'(freed);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= '0;
    end else begin
      window <= window_next;
    end
  end

endmodule
