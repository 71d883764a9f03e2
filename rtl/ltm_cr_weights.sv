// Catmull-Rom weights
module ltm_cr_weights (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        enable,
  input  logic [9:0]        t,
  output logic signed [7:0] w0,
  output logic [10:0]       w2,
  output logic signed [7:0] w3
);

  logic        square_clk;
  logic        weight_clk;
  logic [10:0] u;
  logic [9:0]  t_q;
  logic [10:0] u_q;
  logic [19:0] t_square;
  logic [20:0] u_square;
  logic [12:0] w2_slope;
  logic [27:0] w0_product;
  logic [27:0] w3_product;
  logic [10:0] t_next;
  logic [31:0] w2_sum;
  logic [28:0] w0_sum;
  logic [28:0] w3_sum;
  logic [7:0]  w0_round;
  logic [10:0] w2_round;
  logic [7:0]  w3_round;

  // square the fraction and its complement
  assign u = 11'd1024 - {1'b0, t};

  ltm_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (enable[0] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    t_q <= t;
    u_q <= u;
    t_square <= t * t;
    u_square <= u * u;
    w2_slope <= 13'd4096 - {3'd0, t} * 13'd3;
  end

  // form and round the cubics
  // The outputs are cut to the weight ranges (w0 and w3 in -76..0, w2 in 0..1024) to keep the
  // products that follow narrow.
  assign w0_product = 28'(t_q * u_square);
  assign w3_product = 28'(t_square * u_q);
  assign t_next = {1'b0, t_q} + 11'd1;
  assign w2_sum = 32'(t_square * w2_slope) + {1'b0, t_next, 20'd0};
  assign w0_sum = 29'd1048576 - {1'b0, w0_product};
  assign w3_sum = 29'd1048576 - {1'b0, w3_product};
  assign w0_round = 8'(w0_sum >> 21);
  assign w2_round = 11'(w2_sum >> 21);
  assign w3_round = 8'(w3_sum >> 21);

  ltm_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (enable[1] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    w0 <= w0_round;
    w2 <= w2_round;
    w3 <= w3_round;
  end

endmodule
