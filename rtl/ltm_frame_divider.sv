// Restoring divider for the geometry derive
module ltm_frame_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [41:0] dividend,
  input  logic [15:0] divisor,
  output logic        done,
  output logic [41:0] quotient,
  output logic [15:0] remainder
);

  logic        busy;
  logic [5:0]  count;
  logic [15:0] divisor_held;
  logic [16:0] partial;
  logic [16:0] trial;
  logic        fits;
  logic        datapath_clk;

  // One quotient bit per cycle, most significant first
  assign partial = {remainder, quotient[41]};
  assign trial = partial - {1'b0, divisor_held};
  assign fits = !trial[16];

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= busy && count == 6'd41;
      if (start) begin
        busy <= 1'b1;
        count <= '0;
      end else if (busy) begin
        busy <= count != 6'd41;
        count <= count + 6'd1;
      end
    end
  end

  // Datapath
  ltm_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (start | busy | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      quotient <= '0;
      remainder <= '0;
      divisor_held <= '0;
    end else if (start) begin
      quotient <= dividend;
      remainder <= '0;
      divisor_held <= divisor;
    end else begin
      quotient <= {quotient[40:0], fits};
      remainder <= fits ? trial[15:0] : partial[15:0];
    end
  end

endmodule
