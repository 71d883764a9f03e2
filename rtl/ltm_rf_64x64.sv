// 64x64 register file wrapper, one read and one write port
// Each port is clocked only in cycles that use it: the read clock's gate
// opens when ren is high, the write clock's when wen is high, and both in
// scan shift. While the read clock is stopped the read port holds the word of
// its last read.
module ltm_rf_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic read_clk;
  logic write_clk;

  ltm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  ltm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_rf (
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
