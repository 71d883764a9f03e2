// 256x256 single-port SRAM wrapper
// The SRAM is clocked only in cycles that access it: its clock gate opens
// when ce is high, and in scan shift. While the clock is stopped the read
// port holds the word of the last clocked edge; read data is used only in the
// cycle after a read.
module ltm_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic gated_clk;

  ltm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  fakeram7_256x256 u_ram (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
