// Scan shift testbench
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 9;
  localparam int MAX_LENGTH = 4096;
  localparam int WINDOW = 256;
  localparam int MAX_CYCLES = MAX_LENGTH + WINDOW;
  localparam int SHIFT_PERIOD_PS = 10000;

  logic       shift_clk = 1'b0;
  logic       scan_en = 1'b1;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  logic        pix_out_valid;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic [11:0] pix_out_r;
  logic [11:0] pix_out_g;
  logic [11:0] pix_out_b;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        irq;

  // Both clock ports take the shift clock, functional inputs idle
  ltm dut (
    .clk           (shift_clk),
    .rst_n         (1'b1),
    .cfg_clk       (shift_clk),
    .cfg_rst_n     (1'b1),
    .pix_in_valid  (1'b0),
    .pix_in_sof    (1'b0),
    .pix_in_eol    (1'b0),
    .pix_in_r      (12'd0),
    .pix_in_g      (12'd0),
    .pix_in_b      (12'd0),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_r     (pix_out_r),
    .pix_out_g     (pix_out_g),
    .pix_out_b     (pix_out_b),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (12'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int   length [CHAINS];
  bit   invert [CHAINS];
  bit   sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  always begin
    #((SHIFT_PERIOD_PS / 2) * 1ps);
    shift_clk = ~shift_clk;
  end

  // Count the cycles in which a chain's output misses its input delayed by delay
  function automatic int misses(int chain, int delay, bit flip, int cycles);
    int count = 0;
    for (int t = delay; t < cycles; t++)
      if (seen[chain][t] !== (sent[chain][t - delay] ^ flip))
        count++;
    return count;
  endfunction

  initial begin
    int      cycles;
    int      failures;
    int      longest;
    int      found;
    bit      found_flip;
    string   polarity;
    logic [31:0] lfsr [CHAINS];

    // Read the expected chains
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no +length%0d given", chain);
        $error("missing plusarg");
        $finish;
      end
      invert[chain] = 1'b0;
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value))
        invert[chain] = value[0];
      if (length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d: length %0d over the bench's %0d", chain, length[chain], MAX_LENGTH);
        $error("chain too long");
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
    end
    cycles = longest + WINDOW;
    $display("shifting %0d cycles at %0d ns, scan_en high", cycles, SHIFT_PERIOD_PS / 1000);

    // Shift a pseudo-random pattern into every chain
    // Outputs are sampled and inputs changed at the falling edge, half a
    // period away from the capturing edge.
    for (int t = 0; t < cycles; t++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][t] = lfsr[chain][0];
        scan_in[chain] = sent[chain][t];
      end
      if (t % 512 == 511)
        $display("shifted %0d of %0d cycles", t + 1, cycles);
    end

    // Compare each output with its input, delayed by the chain's length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = invert[chain] ? "inverted" : "true";
      if (misses(chain, length[chain], invert[chain], cycles) == 0) begin
        $display("CHAIN %0d PASS pattern out after %0d shifts, %s", chain, length[chain], polarity);
        continue;
      end
      failures++;

      // Find where the pattern does come out, for the report
      found = -1;
      found_flip = 1'b0;
      for (int delay = 1; delay <= cycles - 64 && found < 0; delay++)
        for (int flip = 0; flip < 2 && found < 0; flip++)
          if (misses(chain, delay, flip[0], cycles) == 0) begin
            found = delay;
            found_flip = flip[0];
          end
      if (found < 0)
        $display("CHAIN %0d FAIL expected after %0d shifts, %s; the pattern never came out", chain, length[chain], polarity);
      else
        $display("CHAIN %0d FAIL expected after %0d shifts, %s; came out after %0d, %s", chain, length[chain], polarity,
                 found, found_flip ? "inverted" : "true");
    end

    if (failures == 0)
      $display("SCAN PASS");
    else begin
      $display("SCAN FAIL %0d chains", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
