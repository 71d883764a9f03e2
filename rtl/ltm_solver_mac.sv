// Solver multiply-accumulate pipeline
module ltm_solver_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [21:0] a,
  input  logic signed [9:0]  b,
  input  logic [15:0]        base,
  output logic [15:0]        result
);

  logic               operand_valid;
  logic               partial_valid;
  logic               operand_clk;
  logic               partial_clk;
  logic               result_clk;
  logic signed [21:0] operand_a;
  logic signed [9:0]  operand_b;
  logic [15:0]        operand_base;
  logic [27:0]        partial [3];

  // stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      partial_valid <= operand_valid;
    end
  end

  // register the operands
  ltm_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a    <= a;
    operand_b    <= b;
    operand_base <= base;
  end

  // Reduce the partial products, the base and the rounding constant to
  // three words. The tree stays in carry-save form up to the register, and
  // its last level goes after it, beside the carry chain, so that the two
  // stages take about the same time.
  function automatic logic [55:0] compress(input logic [27:0] x, input logic [27:0] y,
                                           input logic [27:0] z);
    logic [26:0] majority;
    majority = (x[26:0] & y[26:0]) | (x[26:0] & z[26:0]) | (y[26:0] & z[26:0]);
    return {x ^ y ^ z, majority, 1'b0};
  endfunction

  logic [27:0] terms [11];
  logic [27:0] level1 [8];
  logic [27:0] level2 [6];
  logic [27:0] level3 [4];
  logic [27:0] level4 [3];
  logic [27:0] extended_a;

  assign extended_a = 28'(operand_a);

  // Bit 9 of b weighs -512, so its row is inverted and the one that
  // completes the negation is added in the free low bit of the base row.
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      terms[i] = operand_b[i] ? extended_a << i : 28'd0;
    end
    terms[9] = operand_b[9] ? ~(extended_a << 9) : 28'd0;
    terms[10] = {operand_base, 11'h400, operand_b[9]};

    {level1[0], level1[1]} = compress(terms[0], terms[1], terms[2]);
    {level1[2], level1[3]} = compress(terms[3], terms[4], terms[5]);
    {level1[4], level1[5]} = compress(terms[6], terms[7], terms[8]);
    level1[6] = terms[9];
    level1[7] = terms[10];

    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];

    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    {level3[2], level3[3]} = compress(level2[3], level2[4], level2[5]);

    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  ltm_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= level4;
  end

  // add the three words
  // The sum wraps at 28 bits. Every result lies in 0 to 65535, so bits 27:12
  // are exact.
  logic [27:0] partial_sum;
  logic [27:0] partial_carry;

  assign {partial_sum, partial_carry} = compress(partial[0], partial[1], partial[2]);

  ltm_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (partial_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= 16'((partial_sum + partial_carry) >> 12);
  end

endmodule
