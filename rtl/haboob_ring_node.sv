module haboob_ring_node
  import haboob_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_hold,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic commit_req,
  output logic [COMMIT_W-1:0] commit_data,
  input  logic commit_ack,
  input  logic snap_req,
  input  logic [SNAP_W-1:0] snap_data,
  output logic snap_ack
);

  localparam logic [31:0] BLOCK_ID = 32'h4842_5331;
  localparam logic [LIMIT_W-1:0] FULL_LIMIT = LIMIT_W'(SLOTS);

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PEER_ENABLE = 8'h01;
  localparam logic [7:0] ADDR_COMMIT = 8'h02;
  localparam logic [7:0] ADDR_COMMIT_COUNT = 8'h03;
  localparam logic [7:0] ADDR_ACTIVE_ENABLE = 8'h04;
  localparam logic [3:0] PAGE_CREDIT_LIMIT = 4'h1;
  localparam logic [3:0] PAGE_ACTIVE_LIMIT = 4'h2;
  localparam logic [3:0] PAGE_COUNTER = 4'h3;

  // framing
  logic synced;
  logic [2:0] position;
  logic frame_here;
  logic frame_write;
  logic [7:0] frame_address;
  logic [31:0] frame_data;
  logic in_byte;
  logic first_byte;
  logic address_byte;
  logic data_byte;
  logic [5:0] hop;
  logic write_execute;
  logic [31:0] register_value;
  logic [7:0] byte_out;

  assign in_byte = synced && ring_in_valid;
  assign first_byte = in_byte && position == 3'd0;
  assign address_byte = in_byte && position == 3'd1;
  assign data_byte = in_byte && position >= 3'd2 && position <= 3'd5;
  assign hop = ring_in_data[5:0];

  // a write runs at the idle after exactly six bytes
  assign write_execute = synced && !ring_in_valid && position == 3'd6 && frame_here && frame_write;

  // wait for an idle after reset, recount on every idle
  always_ff @(posedge clk) begin
    if (rst) begin
      synced <= 1'b0;
      position <= '0;
    end else begin
      if (!ring_in_valid) begin
        synced <= 1'b1;
      end
      if (!in_byte) begin
        position <= '0;
      end else if (position != 3'd7) begin
        position <= position + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_here <= 1'b0;
      frame_write <= 1'b0;
    end else if (first_byte) begin
      frame_here <= !ring_in_data[7] && hop == '0;
      frame_write <= ring_in_data[6];
    end
  end

  always_ff @(posedge clk) begin
    if (address_byte) begin
      frame_address <= ring_in_data;
    end
  end

  // read value latched at the address byte, so a read is never torn
  always_ff @(posedge clk) begin
    if (address_byte && frame_here && !frame_write) begin
      frame_data <= register_value;
    end else if (data_byte) begin
      frame_data <= {ring_in_data, frame_data[31:8]};
    end
  end

  // forwarded byte
  always_comb begin
    byte_out = ring_in_data;
    if (position == 3'd0 && !ring_in_data[7]) begin
      if (hop == '0) begin
        byte_out = {1'b1, ring_in_data[6:0]};
      end else begin
        byte_out = {ring_in_data[7:6], hop - 6'd1};
      end
    end else if (position >= 3'd2 && position <= 3'd5 && frame_here && !frame_write) begin
      byte_out = frame_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    ring_out_valid <= in_byte && !port_hold;
    ring_out_data <= (in_byte && !port_hold) ? byte_out : 8'h00;
  end

  // pending configuration
  logic [PEERS-1:0] pending_enable;
  logic [PEERS-1:0][LIMIT_W-1:0] pending_limit;
  logic [LIMIT_W-1:0] limit_written;
  logic commit_write;

  assign limit_written = (frame_data > 32'(SLOTS)) ? FULL_LIMIT : frame_data[LIMIT_W-1:0];
  assign commit_write = write_execute && frame_address == ADDR_COMMIT;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_enable <= '1;
      pending_limit <= {PEERS{FULL_LIMIT}};
    end else if (write_execute) begin
      if (frame_address == ADDR_PEER_ENABLE) begin
        pending_enable <= frame_data[PEERS-1:0];
      end
      for (int p = 0; p < PEERS; p++) begin
        if (frame_address == {PAGE_CREDIT_LIMIT, 4'(p)}) begin
          pending_limit[p] <= limit_written;
        end
      end
    end
  end

  // commit send
  logic commit_ack_sync;
  logic commit_queued;
  logic commit_start;
  logic commit_busy;

  haboob_sync u_commit_sync (
    .clk(clk),
    .d(commit_ack),
    .q(commit_ack_sync)
  );

  assign commit_start = !commit_req && !commit_ack_sync && (commit_queued || commit_write);
  assign commit_busy = commit_req || commit_ack_sync || commit_queued;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_req <= 1'b0;
      commit_queued <= 1'b0;
    end else begin
      if (commit_start) begin
        commit_req <= 1'b1;
      end else if (commit_ack_sync) begin
        commit_req <= 1'b0;
      end
      if (commit_start) begin
        commit_queued <= 1'b0;
      end else if (commit_write) begin
        commit_queued <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_start) begin
      commit_data <= {pending_limit, pending_enable};
    end
  end

  // snapshot receive
  logic snap_req_sync;
  logic snap_copy;
  logic snap_valid;
  logic [COUNTERS-1:0][COUNT_W-1:0] copy_counter;
  logic [COUNT_W-1:0] copy_commit_count;
  logic [PEERS-1:0] copy_enable;
  logic [PEERS-1:0][LIMIT_W-1:0] copy_limit;

  haboob_sync u_snap_sync (
    .clk(clk),
    .d(snap_req),
    .q(snap_req_sync)
  );

  assign snap_copy = !rst && snap_req_sync && !snap_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_ack <= 1'b0;
      snap_valid <= 1'b0;
    end else if (snap_copy) begin
      snap_ack <= 1'b1;
      snap_valid <= 1'b1;
    end else if (!snap_req_sync) begin
      snap_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_copy) begin
      {copy_limit, copy_enable, copy_commit_count, copy_counter} <= snap_data;
    end
  end

  // register read, decoded from the address byte
  logic [3:0] page;
  logic [3:0] entry;

  assign page = ring_in_data[7:4];
  assign entry = ring_in_data[3:0];

  always_comb begin
    register_value = '0;
    case (page)
      4'h0: begin
        case (ring_in_data)
          ADDR_ID: register_value = BLOCK_ID;
          ADDR_PEER_ENABLE: register_value = 32'(pending_enable);
          ADDR_COMMIT: register_value = 32'(commit_busy);
          ADDR_COMMIT_COUNT: register_value = snap_valid ? copy_commit_count : '0;
          ADDR_ACTIVE_ENABLE: register_value = snap_valid ? 32'(copy_enable) : '0;
          default: register_value = '0;
        endcase
      end
      PAGE_CREDIT_LIMIT: begin
        for (int p = 0; p < PEERS; p++) begin
          if (entry == 4'(p)) begin
            register_value = 32'(pending_limit[p]);
          end
        end
      end
      PAGE_ACTIVE_LIMIT: begin
        for (int p = 0; p < PEERS; p++) begin
          if (snap_valid && entry == 4'(p)) begin
            register_value = 32'(copy_limit[p]);
          end
        end
      end
      PAGE_COUNTER: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (snap_valid && entry == 4'(i)) begin
            register_value = copy_counter[i];
          end
        end
      end
      default: register_value = '0;
    endcase
  end

endmodule
