module haboob_egress
  import haboob_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         port_hold,
  input  logic                         scan_en,
  input  logic                         lane_valid,
  input  logic                         lane_last,
  input  logic                         lane_end,
  input  logic [INDEX_W-1:0]           lane_index,
  input  logic [LANES-1:0][BF16_W-1:0] result,
  output logic                         out_valid,
  output logic [ELEM_W-1:0]            out_data,
  output logic                         out_last,
  input  logic                         out_ready,
  output logic                         egress_release,
  output logic                         cnt_run
);

  localparam int STORE = EGRESS_DEPTH - 1;
  localparam int POINTER_W = $clog2(STORE);

  // record delay, cycles 4 to 6
  logic [2:0] run_delay;
  logic [2:0] end_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_delay <= 3'd0;
      end_delay <= 3'd0;
    end else begin
      run_delay <= {run_delay[1:0], lane_valid & lane_last};
      end_delay <= {end_delay[1:0], lane_end};
    end
  end

  // index delay, each stage clocked only for a record
  logic [2:0] index_enable;
  logic [2:0] index_clk;
  logic [2:0][INDEX_W-1:0] index_delay;

  assign index_enable[0] = lane_valid & lane_last;
  assign index_enable[1] = run_delay[0];
  assign index_enable[2] = run_delay[1];

  for (genvar stage = 0; stage < 3; stage++) begin : g_index
    haboob_clock_gate u_gate (
      .clk     (clk),
      .enable  (index_enable[stage]),
      .scan_en (scan_en),
      .gclk    (index_clk[stage])
    );
  end

  always_ff @(posedge index_clk[0]) begin
    index_delay[0] <= lane_index;
  end

  always_ff @(posedge index_clk[1]) begin
    index_delay[1] <= index_delay[0];
  end

  always_ff @(posedge index_clk[2]) begin
    index_delay[2] <= index_delay[1];
  end

  // cycle 6: entry written
  logic              write_valid;
  logic              write_last;
  logic [ELEM_W-1:0] write_data;

  assign write_valid = run_delay[2] | end_delay[2];
  assign write_last = end_delay[2];
  assign write_data = end_delay[2] ? '0 : {result, index_delay[2]};
  assign cnt_run = run_delay[2];

  // storage pointers, one wrap bit
  logic [POINTER_W:0] write_pointer;
  logic [POINTER_W:0] read_pointer;
  logic               store_empty;
  logic               load_output;

  assign store_empty = write_pointer == read_pointer;

  // out_ready reaches only the output register enable and the read pointer
  assign load_output = (!out_valid | out_ready) & (!store_empty | write_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load_output) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // storage, every write goes in even when it also passes straight to the output register
  logic [STORE-1:0]             store_clk;
  logic [STORE-1:0]             store_write;
  logic [STORE-1:0]             store_last;
  logic [STORE-1:0][ELEM_W-1:0] store_data;

  for (genvar entry = 0; entry < STORE; entry++) begin : g_store
    assign store_write[entry] = write_valid & (write_pointer[POINTER_W-1:0] == POINTER_W'(entry));

    haboob_clock_gate u_gate (
      .clk     (clk),
      .enable  (store_write[entry]),
      .scan_en (scan_en),
      .gclk    (store_clk[entry])
    );

    logic              entry_last;
    logic [ELEM_W-1:0] entry_data;

    always_ff @(posedge store_clk[entry]) begin
      entry_last <= write_last;
      entry_data <= write_data;
    end

    assign store_last[entry] = entry_last;
    assign store_data[entry] = entry_data;
  end

  // next entry
  logic              next_last;
  logic [ELEM_W-1:0] next_data;

  assign next_last = store_empty ? write_last : store_last[read_pointer[POINTER_W-1:0]];
  assign next_data = store_empty ? write_data : store_data[read_pointer[POINTER_W-1:0]];

  // output register, ungated
  always_ff @(posedge clk) begin
    if (port_hold) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (load_output) begin
      out_valid <= 1'b1;
      out_last <= next_last;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      out_data <= next_data;
    end
  end

  // credit release
  always_ff @(posedge clk) begin
    if (rst) begin
      egress_release <= 1'b0;
    end else begin
      egress_release <= out_valid & out_ready;
    end
  end

endmodule
