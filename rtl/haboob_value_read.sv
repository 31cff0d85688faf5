module haboob_value_read
  import haboob_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic rec_valid,
  input  logic rec_end,
  input  logic [PEER_W-1:0] rec_peer,
  input  logic [SLOT_W-1:0] rec_slot,
  input  logic [INDEX_W-1:0] rec_index,
  input  logic rec_first,
  input  logic rec_last,
  input  logic [BANKS-1:0] wq_valid,
  input  logic [BANKS-1:0][7:0] wq_addr,
  input  logic [BANKS-1:0][VALUE_W-1:0] wq_data,
  output logic [BANKS-1:0] wq_ready,
  output logic lane_valid,
  output logic lane_first,
  output logic lane_last,
  output logic lane_end,
  output logic [INDEX_W-1:0] lane_index,
  output logic [LANES-1:0][BF16_W-1:0] lane_value,
  output logic [2:0] cnt_bank_conflicts
);

  localparam int HALF_W = VALUE_W / 2;

  // bank address from the pop record
  logic read_valid;
  logic [BANKS-1:0] read_bank;
  logic [7:0] read_addr;

  assign read_valid = rec_valid && !rec_end;
  assign read_addr = {rec_peer, rec_slot[SLOT_W-1:2]};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_bank[b] = read_valid && rec_slot[1:0] == 2'(b);
    end
  end

  // the read wins and the queued write waits
  assign wq_ready = ~read_bank;

  // bank macros, low half in macro 2b and high half in macro 2b+1
  logic [BANKS-1:0] ram_ce;
  logic [BANKS-1:0] ram_we;
  logic [BANKS-1:0][7:0] ram_addr;
  logic [BANKS-1:0][VALUE_W-1:0] ram_rdata;

  // keep the banks idle while scan shifts, so their contents survive a test
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ram_ce[b] = (read_bank[b] || wq_valid[b]) && !scan_en;
      ram_we[b] = !read_bank[b];
      ram_addr[b] = read_bank[b] ? read_addr : wq_addr[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    haboob_value_ram u_low (
      .clk(clk),
      .ce(ram_ce[b]),
      .we(ram_we[b]),
      .addr(ram_addr[b]),
      .wdata(wq_data[b][HALF_W-1:0]),
      .rdata(ram_rdata[b][HALF_W-1:0])
    );

    haboob_value_ram u_high (
      .clk(clk),
      .ce(ram_ce[b]),
      .we(ram_we[b]),
      .addr(ram_addr[b]),
      .wdata(wq_data[b][VALUE_W-1:HALF_W]),
      .rdata(ram_rdata[b][VALUE_W-1:HALF_W])
    );
  end

  // one read per cycle, so at most one bank write waits
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_bank_conflicts <= '0;
    end else begin
      cnt_bank_conflicts <= {2'b00, |(wq_valid & read_bank)};
    end
  end

  // cycle 2 control
  logic read_valid_2;
  logic end_2;
  logic first_2;
  logic last_2;
  logic [INDEX_W-1:0] index_2;
  logic [BANKS-1:0] bank_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_2 <= 1'b0;
      end_2 <= 1'b0;
    end else begin
      read_valid_2 <= read_valid;
      end_2 <= rec_valid && rec_end;
    end
  end

  // the bank select holds between reads, so the value registers stay quiet
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_2 <= '0;
    end else if (read_valid) begin
      bank_2 <= read_bank;
    end
  end

  always_ff @(posedge clk) begin
    first_2 <= rec_first;
    last_2 <= rec_last;
    index_2 <= rec_index;
  end

  // bank mux into the lane value registers
  logic [VALUE_W-1:0] bank_value;

  always_comb begin
    bank_value = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_value |= {VALUE_W{bank_2[b]}} & ram_rdata[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_end <= 1'b0;
    end else begin
      lane_valid <= read_valid_2;
      lane_end <= end_2;
    end
  end

  always_ff @(posedge clk) begin
    lane_first <= first_2;
    lane_last <= last_2;
    lane_index <= index_2;
    lane_value <= bank_value;
  end

endmodule
