// Behavioural model of fakeregfile_128x64, with the pin names of its LEF
module fakeregfile_128x64 (
  input              rclk,
  input              ren_in,
  input  [6:0]       raddr_in,
  output reg [63:0]  rdata_out,
  input              wclk,
  input              wen_in,
  input  [6:0]       waddr_in,
  input  [63:0]      wdata_in,
  input  [63:0]      wmask_in
);

  reg [63:0] mem [0:128-1];

  // write the masked bits
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // read before write on the same edge; data holds while idle
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
