`timescale 1ns/1ps

module haboob_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int CYCLES = 2 * LONGEST + 64;
  localparam int SNAPSHOT_FROM = LONGEST + 8;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;
  bit [CYCLES-1:0] pattern [CHAINS];
  int known_from [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  logic [LONGEST-1:0] shifted [CHAINS];
  bit [LONGEST-1:0] wrong_flops [CHAINS];
  int snapshots;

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

      // every listed flop holds the bit shifted in at its position
      if (cycle >= SNAPSHOT_FROM) begin
        read_chains(shifted);
        snapshots++;
        for (int chain = 0; chain < CHAINS; chain++)
          for (int position = 0; position < LENGTH[chain]; position++)
            if (shifted[chain][position] !== pattern[chain][cycle - position]) wrong_flops[chain][position] = 1'b1;
      end
    end

    failed = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      length = known_from[chain] + 1;
      wrong = $countones(wrong_flops[chain]);
      total += LENGTH[chain];
      if (known_from[chain] < 0)
        $display("chain %0d: scan_out never known, %0d of %0d flops held a wrong bit", chain, wrong, LENGTH[chain]);
      else
        $display("chain %0d: %0d flops shifted, %0d listed, %s, %0d of %0d bits wrong, %0d of %0d flops held a wrong bit",
                 chain, length, LENGTH[chain], INVERTED[chain] ? "inverted" : "true", mismatches[chain],
                 checked[chain], wrong, LENGTH[chain]);
      if (length != LENGTH[chain] || mismatches[chain] != 0 || checked[chain] < CYCLES - LONGEST || wrong != 0)
        failed++;
    end
    if (failed != 0) begin
      $display("FAIL scan shift: %0d of %0d chains wrong, %0d flops listed", failed, CHAINS, total);
      $error("scan shift failed");
    end else begin
      $display("PASS scan shift: %0d chains, %0d flops, %0d bits through each, every flop read in %0d cycles",
               CHAINS, total, CYCLES, snapshots);
    end
    $finish;
  end

endmodule
