// Behavioural model of fakeregfile_64x64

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

  reg [63:0] mem [0:63];
  reg [63:0] rdata_out;

  // Read: the word before a write at the same edge
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // Write under the bit mask
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
