module haboob_key_queue
  import haboob_pkg::*;
(
  input  logic clk,
  input  logic wen,
  input  logic [SLOT_W-1:0] waddr,
  input  logic [KEY_W-1:0] wdata,
  input  logic ren,
  input  logic [SLOT_W-1:0] raddr,
  output logic [KEY_W-1:0] rdata
);

  localparam int WORD_W = 64;

  logic [WORD_W-1:0] word_in;
  logic [WORD_W-1:0] word_out;

  assign word_in = {{(WORD_W - KEY_W){1'b0}}, wdata};
  assign rdata = word_out[KEY_W-1:0];

  fakeregfile_64x64 u_regfile (
    .rclk(clk),
    .ren_in(ren),
    .raddr_in(raddr),
    .rdata_out(word_out),
    .wclk(clk),
    .wen_in(wen),
    .waddr_in(waddr),
    .wdata_in(word_in),
    .wmask_in({WORD_W{1'b1}})
  );

endmodule
