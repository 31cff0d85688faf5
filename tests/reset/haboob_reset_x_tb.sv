`timescale 1ns/1ps

module haboob_reset_x_tb;

  localparam real CORE_PERIOD = 1.0667;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.3;
  localparam int RESET_EDGES = 2;
  localparam int POWER_UP_RING_EDGES = 5;
  localparam int CORE_CYCLES = 600;
  localparam int RING_CYCLES = 120;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire in_ready;
  wire cr_valid;
  wire out_valid;
  wire out_last;
  wire ring_out_valid;
  int core_unknown;
  int ring_unknown;
  int core_checked;
  int ring_checked;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // valids low and data unknown, since idle data carries no meaning
  haboob dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .in_valid(1'b0),
    .in_data('x),
    .in_peer('x),
    .in_slot('x),
    .in_last(1'bx),
    .in_ready(in_ready),
    .cr_valid(cr_valid),
    .cr_peer(),
    .cr_count(),
    .out_valid(out_valid),
    .out_data(),
    .out_last(out_last),
    .out_ready(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data('x),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // both pins low together, as at power-up: the core pin is held until the ring reset has acted
  initial begin
    repeat (RESET_EDGES) @(posedge core_clk);
    repeat (POWER_UP_RING_EDGES) @(posedge ring_clk);
    #(CORE_PERIOD / 4) core_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge ring_clk);
    #(RING_PERIOD / 4) ring_rst_n = 1'b1;
  end

  initial begin
    fork
      begin
        repeat (3) @(posedge core_clk);
        repeat (CORE_CYCLES) begin
          #(CORE_PERIOD / 4);
          core_checked++;
          if ($isunknown({in_ready, cr_valid, out_valid, out_last})) begin
            if (core_unknown == 0)
              $display("core outputs unknown at %0t: in_ready %b cr_valid %b out_valid %b out_last %b",
                       $time, in_ready, cr_valid, out_valid, out_last);
            core_unknown++;
          end
          @(posedge core_clk);
        end
      end
      begin
        repeat (3) @(posedge ring_clk);
        repeat (RING_CYCLES) begin
          #(RING_PERIOD / 4);
          ring_checked++;
          if ($isunknown(ring_out_valid)) begin
            if (ring_unknown == 0) $display("ring_out_valid unknown at %0t", $time);
            ring_unknown++;
          end
          @(posedge ring_clk);
        end
      end
    join

    if (core_unknown != 0 || ring_unknown != 0) begin
      $display("FAIL reset unknowns: %0d core and %0d ring cycles with an unknown control output",
               core_unknown, ring_unknown);
      $error("control output unknown after reset");
    end else begin
      $display("PASS reset unknowns: 0 in %0d core and %0d ring cycles from edge E1 + 2 of a %0d-edge reset",
               core_checked, ring_checked, RESET_EDGES);
    end
    $finish;
  end

endmodule
