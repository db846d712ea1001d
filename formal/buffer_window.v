// Four-word window of the node buffer register file

module fakeregfile_64x64 (
  rclk,
  wclk,
  raddr_in,
  waddr_in,
  ren_in,
  wen_in,
  wdata_in,
  wmask_in,
  rdata_out
);

  input         rclk;
  input         wclk;
  input  [5:0]  raddr_in;
  input  [5:0]  waddr_in;
  input         ren_in;
  input         wen_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;
  output [63:0] rdata_out;

  // Keep only the words that the two low address bits select. The proof
  // asserts that the buffer never holds more than this many unread words.
  reg [63:0] mem [0:3];
  reg [63:0] rdata_out;

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in[1:0]];
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in[1:0]] <= (mem[waddr_in[1:0]] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
