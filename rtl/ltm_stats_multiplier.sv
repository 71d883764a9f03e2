// Pipelined reciprocal multiplier
module ltm_stats_multiplier #(
  parameter int unsigned TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [33:0]          in_a,
  input  logic [40:0]          in_b,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [60:23]         product,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 busy
);

  // Every product of the statistics is below 2^61, so the sum is kept modulo
  // 2^61. No rounding reads below bit 23, and the lowest 14 bits of the first
  // slice meet nothing to carry into, so neither is kept.
  logic                 operand_valid;
  logic [33:0]          operand_a;
  logic [40:0]          operand_b;
  logic [TAG_WIDTH-1:0] operand_tag;
  logic                 partial_valid;
  logic [33:0]          partial_low;
  logic [46:0]          partial_mid;
  logic [32:0]          partial_high;
  logic [TAG_WIDTH-1:0] partial_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [46:0]          sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 operand_clk;
  logic                 partial_clk;
  logic                 product_clk;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      partial_valid <= operand_valid;
      out_valid <= partial_valid;
    end
  end

  assign busy = operand_valid | partial_valid | out_valid;

  // Register the operands
  ltm_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= in_a;
    operand_b <= in_b;
    operand_tag <= in_tag;
  end

  // Multiply by three slices of the reciprocal
  ltm_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low <= 34'((48'(operand_a) * 48'(operand_b[13:0])) >> 14);
    partial_mid <= 47'(operand_a * operand_b[27:14]);
    partial_high <= 33'(operand_a * operand_b[40:28]);
    partial_tag <= operand_tag;
  end

  // Add the slices
  assign sum = 47'(partial_low)
             + partial_mid
             + (47'(partial_high) << 14);

  ltm_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= sum[46:9];
    out_tag <= partial_tag;
  end

endmodule
