`timescale 1ns/1ps

module haboob_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int CYCLES = 2 * LONGEST + 64;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;
  bit [CYCLES-1:0] pattern [CHAINS];
  int known_from [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];

  always #(PERIOD / 2) clock = ~clock;

  // both clocks share the shift clock, inputs idle, resets released
  haboob dut (
    .core_clk(clock),
    .ring_clk(clock),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .in_valid(1'b0),
    .in_data('0),
    .in_peer('0),
    .in_slot('0),
    .in_last(1'b0),
    .in_ready(),
    .cr_valid(),
    .cr_peer(),
    .cr_count(),
    .out_valid(),
    .out_data(),
    .out_last(),
    .out_ready(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    int seed;
    int failed;
    int total;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) pattern[chain][cycle] = $urandom_range(0, 1);
      known_from[chain] = -1;
    end

    // a new bit goes in after each falling edge, and scan_out is sampled before the next one
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      @(posedge clock);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic bit_out;
        bit_out = scan_out[chain];
        if (known_from[chain] < 0 && !$isunknown(bit_out)) known_from[chain] = cycle;
        if (known_from[chain] >= 0 && cycle >= LENGTH[chain] - 1) begin
          checked[chain]++;
          if (bit_out !== (pattern[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain])) mismatches[chain]++;
        end
      end
    end

    failed = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = known_from[chain] + 1;
      total += LENGTH[chain];
      if (known_from[chain] < 0)
        $display("chain %0d: scan_out never known, %0d flops traced", chain, LENGTH[chain]);
      else
        $display("chain %0d: %0d flops shifted, %0d traced, %s, %0d of %0d bits wrong", chain, length,
                 LENGTH[chain], INVERTED[chain] ? "inverted" : "true", mismatches[chain], checked[chain]);
      if (length != LENGTH[chain] || mismatches[chain] != 0 || checked[chain] < CYCLES - LONGEST) failed++;
    end
    if (failed != 0) begin
      $display("FAIL scan shift: %0d of %0d chains wrong, %0d flops traced", failed, CHAINS, total);
      $error("scan shift failed");
    end else begin
      $display("PASS scan shift: %0d chains, %0d flops, %0d bits through each", CHAINS, total, CYCLES);
    end
    $finish;
  end

endmodule
