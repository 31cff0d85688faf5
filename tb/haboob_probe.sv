`timescale 1ns/1ps

// Pop probe of the run-latency measurement, bound into the select by module name as the
// Haboob-SRE specification, section Verification, gives it. Each edge that takes a pop ending a
// run (pop_go with list_equal[0] low) or a collective end (end_go) is numbered as the bench
// numbers core_clk edges. A flat netlist has no haboob_select module; the bind then attaches
// nowhere, probe_present stays low and the bench prints that the latency was not measured.
module haboob_select_probe (
  input logic clk,
  input logic pop_go,
  input logic run_last,
  input logic end_go
);
  int edges = 0;

  initial haboob_bench_pkg::probe_present = 1'b1;

  always @(posedge clk) begin
    edges = edges + 1;
    if (pop_go && run_last || end_go) begin
      haboob_bench_pkg::probe_edge.push_back(edges);
      haboob_bench_pkg::probe_is_end.push_back(end_go);
    end
  end
endmodule

bind haboob_select haboob_select_probe u_latency_probe (
  .clk(clk),
  .pop_go(pop_go),
  .run_last(!list_equal[0]),
  .end_go(end_go)
);
