// The select's guarantees to a lane: no element during a reset, the first element after a reset
// starts a run, and an element that continues a run follows a cycle without one. LANE_MODULE is
// replaced by the lane's module name, so that the same wrapper holds the lane and its mutant.
module lane_env
  import haboob_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_last,
  input  logic [BF16_W-1:0] in_value,
  output logic [BF16_W-1:0] out_value
);

  logic seen;
  logic previous;
  logic first;
  logic valid;

  assign first = in_first | !seen;
  assign valid = in_valid & !rst & (first | !previous);

  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= 1'b0;
      previous <= 1'b0;
    end else begin
      seen <= seen | valid;
      previous <= valid;
    end
  end

  LANE_MODULE u_lane (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid),
    .in_first(first),
    .in_last(in_last),
    .in_value(in_value),
    .out_value(out_value)
  );

endmodule
