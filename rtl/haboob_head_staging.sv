module haboob_head_staging
  import haboob_pkg::*;
#(
  parameter int PEER = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic active,
  input  logic fetch_ok,
  input  logic [SLOT_W-1:0] fetch_slot,
  output logic fetch,
  input  logic kq_wen,
  input  logic [SLOT_W-1:0] kq_waddr,
  input  logic [KEY_W-1:0] kq_wdata,
  output logic head_valid,
  output logic [KEY_W-1:0] head_key,
  output logic [SLOT_W-1:0] head_slot,
  input  logic take
);

  // staged keys, entry 0 is the head
  logic [STAGED-1:0] stage_valid;
  logic [STAGED-1:0][KEY_W-1:0] stage_key;
  logic [STAGED-1:0][SLOT_W-1:0] stage_slot;

  // key queue read in flight
  logic arrive;
  logic [SLOT_W-1:0] arrive_slot;
  logic [KEY_W-1:0] arrive_key;

  // refill from registered state, staged plus in flight below three
  assign fetch = fetch_ok && active && !stage_valid[STAGED-1] && !(stage_valid[STAGED-2] && arrive);

  // the macros stay idle while scan shifts
  haboob_key_queue u_key_queue (
    .clk(clk),
    .wen(kq_wen && !scan_en),
    .waddr(kq_waddr),
    .wdata(kq_wdata),
    .ren(fetch && !scan_en),
    .raddr(fetch_slot),
    .rdata(arrive_key)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive <= 1'b0;
    end else begin
      arrive <= fetch;
    end
  end

  // take shifts the entries, an arriving key fills the first free one
  logic [STAGED-1:0] shift_valid;
  logic [STAGED-1:0] fill;
  logic [STAGED-1:0] next_valid;
  logic [STAGED-1:0][KEY_W-1:0] next_key;
  logic [STAGED-1:0][SLOT_W-1:0] next_slot;

  always_comb begin
    for (int i = 0; i < STAGED; i++) begin
      if (i < STAGED - 1) begin
        shift_valid[i] = take ? stage_valid[i + 1] : stage_valid[i];
        next_key[i] = take ? stage_key[i + 1] : stage_key[i];
        next_slot[i] = take ? stage_slot[i + 1] : stage_slot[i];
      end else begin
        shift_valid[i] = !take && stage_valid[i];
        next_key[i] = stage_key[i];
        next_slot[i] = stage_slot[i];
      end
      fill[i] = arrive && !shift_valid[i] && (i == 0 || shift_valid[i - 1]);
      if (fill[i]) begin
        next_key[i] = arrive_key;
        next_slot[i] = arrive_slot;
      end
      next_valid[i] = shift_valid[i] || fill[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= next_valid;
    end
  end

  // staging registers, clocked only on a change
  logic stage_clk;

  haboob_clock_gate u_stage_gate (
    .clk(clk),
    .enable(take || arrive || fetch),
    .scan_en(scan_en),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_key <= next_key;
    stage_slot <= next_slot;
    if (fetch) begin
      arrive_slot <= fetch_slot;
    end
  end

  assign head_valid = stage_valid[0];
  assign head_key = stage_key[0];
  assign head_slot = stage_slot[0];

endmodule
