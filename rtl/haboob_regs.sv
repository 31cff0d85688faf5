module haboob_regs
  import haboob_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic boundary,
  input  logic started,
  input  logic cnt_elements,
  input  logic cnt_pop,
  input  logic cnt_run,
  input  logic cnt_collective,
  input  logic cnt_head_stall,
  input  logic cnt_egress_stall,
  input  logic [2:0] cnt_bank_conflicts,
  input  logic cnt_dropped,
  input  logic cnt_protocol,
  output logic [PEERS-1:0] live,
  output logic [PEERS-1:0][LIMIT_W-1:0] limit,
  input  logic commit_req,
  input  logic [COMMIT_W-1:0] commit_data,
  output logic commit_ack,
  output logic snap_req,
  output logic [SNAP_W-1:0] snap_data,
  input  logic snap_ack
);

  localparam logic [LIMIT_W-1:0] FULL_LIMIT = LIMIT_W'(SLOTS);

  // The ring can act on a request for two ring cycles after it falls, so after a core
  // reset the first snapshot capture waits 16 core cycles to keep snap_data stable.
  localparam int HOLDOFF = 16;
  localparam int HOLDOFF_W = 5;

  // commit receive
  logic commit_req_sync;
  logic commit_take;
  logic commit_apply;
  logic commit_waiting;
  logic [COMMIT_W-1:0] commit_held;
  logic [COUNT_W-1:0] commit_count;

  haboob_sync u_commit_sync (
    .clk(clk),
    .d(commit_req),
    .q(commit_req_sync)
  );

  assign commit_take = commit_req_sync && !commit_ack;
  assign commit_apply = commit_waiting && (boundary || !started);

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
    end else if (commit_take) begin
      commit_ack <= 1'b1;
    end else if (!commit_req_sync) begin
      commit_ack <= 1'b0;
    end
  end

  // a newer commit replaces the waiting one
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_waiting <= 1'b0;
    end else if (commit_take) begin
      commit_waiting <= 1'b1;
    end else if (commit_apply) begin
      commit_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_take) begin
      commit_held <= commit_data;
    end
  end

  // active configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '1;
      limit <= {PEERS{FULL_LIMIT}};
      commit_count <= '0;
    end else if (commit_apply) begin
      live <= commit_held[PEERS-1:0];
      limit <= commit_held[COMMIT_W-1:PEERS];
      commit_count <= commit_count + 1'b1;
    end
  end

  // event counters in register order
  logic [COUNTERS-1:0][COUNT_W-1:0] counter;
  logic [COUNTERS-1:0][2:0] increment;

  assign increment[0] = {2'b00, cnt_elements};
  assign increment[1] = {2'b00, cnt_pop};
  assign increment[2] = {2'b00, cnt_run};
  assign increment[3] = {2'b00, cnt_collective};
  assign increment[4] = {2'b00, cnt_head_stall};
  assign increment[5] = {2'b00, cnt_egress_stall};
  assign increment[6] = cnt_bank_conflicts;
  assign increment[7] = {2'b00, cnt_dropped};
  assign increment[8] = {2'b00, cnt_protocol};

  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= counter[i] + COUNT_W'(increment[i]);
      end
    end
  end

  // snapshot send
  logic snap_ack_sync;
  logic [HOLDOFF_W-1:0] holdoff;
  logic snap_capture;

  haboob_sync u_snap_sync (
    .clk(clk),
    .d(snap_ack),
    .q(snap_ack_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff <= HOLDOFF_W'(HOLDOFF);
    end else if (holdoff != '0) begin
      holdoff <= holdoff - 1'b1;
    end
  end

  assign snap_capture = !rst && holdoff == '0 && !snap_req && !snap_ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_req <= 1'b0;
    end else if (snap_capture) begin
      snap_req <= 1'b1;
    end else if (snap_ack_sync) begin
      snap_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_capture) begin
      snap_data <= {limit, live, commit_count, counter};
    end
  end

endmodule
