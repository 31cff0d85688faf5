module haboob_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic port_hold
);

  logic stage1;
  logic stage2;
  logic stage3;

  // assertion and release both pass the chain
  always_ff @(posedge clk) begin
    stage1 <= !rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // ports go idle one cycle ahead of the logic
  assign rst = scan_mode ? !rst_n : stage3;
  assign port_hold = scan_mode ? !rst_n : (stage2 | stage3);

endmodule
