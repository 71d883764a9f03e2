// Pixel pipeline
module ltm_pixel #(
  parameter int unsigned GRID_COLS = 48
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            pix_in_valid,
  input  logic            pix_in_sof,
  input  logic            pix_in_eol,
  input  logic [11:0]     pix_in_r,
  input  logic [11:0]     pix_in_g,
  input  logic [11:0]     pix_in_b,
  output logic            s0_valid,
  output logic            s0_sof,
  output logic            s0_eol,
  output logic [11:0]     s0_r,
  output logic [11:0]     s0_g,
  output logic [11:0]     s0_b,
  input  logic            s1_keep,
  input  logic            s1_apply,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ltm_pkg::geom_t  geom,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            lbuf_ren,
  output logic [6:0]      lbuf_raddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]     lbuf_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0][49:0] vp_head,
  output logic            pix_out_valid,
  output logic            pix_out_sof,
  output logic            pix_out_eol,
  output logic [11:0]     pix_out_r,
  output logic [11:0]     pix_out_g,
  output logic [11:0]     pix_out_b
);

  localparam int unsigned COL_BITS = $clog2(GRID_COLS);

  // line buffer entry
  typedef struct packed {
    logic [15:0]        hi;
    logic [15:0]        lo;
    logic signed [17:0] v;
  } entry_t;

  // flags carried with a pixel
  typedef struct packed {
    logic sof;
    logic eol;
    logic apply;
  } flags_t;

  logic s0_clk;
  logic s1_clk;
  logic s2_clk;
  logic s3_clk;
  logic s4_clk;
  logic s5_clk;
  logic s6_clk;
  logic window_clk;
  logic next_clk;

  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic s6_valid;
  logic keep;

  // register the inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_sof <= 1'b0;
      s0_eol <= 1'b0;
    end else begin
      s0_valid <= pix_in_valid;
      s0_sof <= pix_in_valid & pix_in_sof;
      s0_eol <= pix_in_valid & pix_in_eol;
    end
  end

  ltm_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (pix_in_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_r <= pix_in_r;
    s0_g <= pix_in_g;
    s0_b <= pix_in_b;
  end

  // track line start and parity
  logic after_eol;
  logic line_odd;
  logic s0_line_start;
  logic s0_parity;

  assign s0_line_start = s0_sof | after_eol;
  assign s0_parity = !s0_sof & line_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_eol <= 1'b1;
      line_odd <= 1'b0;
    end else if (s0_valid) begin
      after_eol <= s0_eol;
      line_odd <= s0_parity ^ s0_eol;
    end
  end

  // step the horizontal position
  // The position carries the rounding bias of its 10-bit fraction from the line start. It stops at
  // ix = 64, past the last grid column, to keep lines longer than the image from wrapping it.
  logic signed [23:0] position;
  logic signed [23:0] position_start;
  logic signed [23:0] position_step;
  logic               position_frozen;

  assign position_start = $signed({8'd0, geom.hstart}) - 24'sd32736;
  assign position_step = position + $signed({8'd0, geom.hstep});
  assign position_frozen = !position[23] & position[22];

  ltm_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  logic         s1_line_start;
  logic         s1_shift;
  logic         s1_parity;
  logic         s1_sof;
  logic         s1_eol;
  logic [35:0]  s1_rgb;

  always_ff @(posedge s1_clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (s0_line_start) begin
      position <= position_start;
    end else if (!position_frozen) begin
      position <= position_step;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_line_start <= s0_line_start;
    s1_shift <= !s0_line_start & !position_frozen & (position_step[16] ^ position[16]);
    s1_parity <= s0_parity;
    s1_sof <= s0_sof;
    s1_eol <= s0_eol;
    s1_rgb <= {s0_r, s0_g, s0_b};
  end

  // shift the valid bits
  assign keep = s1_valid & s1_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= keep;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  // weigh the fraction
  logic signed [7:0] s3_w0;
  logic [10:0]       s3_w2;
  logic signed [7:0] s3_w3;

  ltm_cr_weights u_weights (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  ({s2_valid, keep}),
    .t       (position[15:6]),
    .w0      (s3_w0),
    .w2      (s3_w2),
    .w3      (s3_w3)
  );

  ltm_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (keep | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  logic         s2_line_start;
  logic         s2_shift;
  logic         s2_parity;
  flags_t       s2_flags;
  logic [35:0]  s2_rgb;

  always_ff @(posedge s2_clk) begin
    if (!rst_n) begin
      s2_parity <= 1'b0;
    end else begin
      s2_parity <= s1_parity;
    end
    s2_line_start <= s1_line_start;
    s2_shift <= s1_shift;
    s2_flags <= '{sof: s1_sof, eol: s1_eol, apply: s1_apply};
    s2_rgb <= s1_rgb;
  end

  // fetch the next column on each step
  // Steps are at least eight pixels apart, which leaves time for a single read ahead of need.
  logic [COL_BITS-1:0] fetch_col;
  logic [COL_BITS-1:0] last_col;
  logic                fetch_pending;

  assign last_col = COL_BITS'(geom.cols - 6'd1);
  assign lbuf_ren = s2_valid & s2_shift;
  assign lbuf_raddr = {s2_parity, 6'(fetch_col)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_col <= '0;
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= lbuf_ren;
      if (s2_valid & s2_line_start) begin
        fetch_col <= (last_col < COL_BITS'(3)) ? last_col : COL_BITS'(3);
      end else if (lbuf_ren & (fetch_col != last_col)) begin
        fetch_col <= fetch_col + 1'b1;
      end
    end
  end

  // hold the next column
  entry_t next_entry;

  ltm_clock_gate u_next_gate (
    .clk         (clk),
    .enable      ((s2_valid & s2_line_start) | fetch_pending | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (s2_valid & s2_line_start) begin
      next_entry <= vp_head[2];
    end else begin
      next_entry <= lbuf_rdata[49:0];
    end
  end

  // step the four-column window
  // Column 0 keeps its value alone because its bounds are never used.
  logic signed [17:0] window_v0;
  entry_t             window [1:3];
  logic signed [17:0] step_v0;
  entry_t             step_window [1:3];

  always_comb begin
    if (s2_line_start) begin
      step_v0 = vp_head[0][17:0];
      step_window[1] = vp_head[0];
      step_window[2] = vp_head[0];
      step_window[3] = vp_head[1];
    end else if (s2_shift) begin
      step_v0 = window[1].v;
      step_window[1] = window[2];
      step_window[2] = window[3];
      step_window[3] = next_entry;
    end else begin
      step_v0 = window_v0;
      step_window = window;
    end
  end

  ltm_clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((s2_valid & (s2_line_start | s2_shift)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_v0 <= step_v0;
    window <= step_window;
  end

  // take differences to column 1
  // Column 1 has the weight 1024 - w0 - w2 - w3, so the sum is formed as V1 plus the weighted
  // differences of the other three columns, and w1 is never computed.
  logic signed [18:0] s3_d0;
  logic signed [18:0] s3_d2;
  logic signed [18:0] s3_d3;
  logic signed [17:0] s3_v1;
  logic [15:0]        s3_lo;
  logic [15:0]        s3_hi;
  flags_t             s3_flags;
  logic [35:0]        s3_rgb;

  ltm_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_d0 <= 19'(step_v0) - 19'(step_window[1].v);
    s3_d2 <= 19'(step_window[2].v) - 19'(step_window[1].v);
    s3_d3 <= 19'(step_window[3].v) - 19'(step_window[1].v);
    s3_v1 <= step_window[1].v;
    s3_lo <= (step_window[1].lo < step_window[2].lo) ? step_window[1].lo : step_window[2].lo;
    s3_hi <= (step_window[1].hi > step_window[2].hi) ? step_window[1].hi : step_window[2].hi;
    s3_flags <= s2_flags;
    s3_rgb <= s2_rgb;
  end

  // weigh the differences
  logic signed [26:0] s4_p0;
  logic signed [29:0] s4_p2;
  logic signed [26:0] s4_p3;
  logic [15:0]        s4_v1;
  logic signed [18:0] s4_lo_offset;
  logic signed [18:0] s4_hi_offset;
  logic [15:0]        s4_lo;
  logic [15:0]        s4_hi;
  flags_t             s4_flags;
  logic [35:0]        s4_rgb;

  ltm_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_p0 <= 27'(s3_w0 * s3_d0);
    s4_p2 <= 30'($signed({1'b0, s3_w2}) * s3_d2);
    s4_p3 <= 27'(s3_w3 * s3_d3);
    s4_v1 <= 16'(s3_v1);
    s4_lo_offset <= $signed({3'd0, s3_lo}) - 19'(s3_v1);
    s4_hi_offset <= $signed({3'd0, s3_hi}) - 19'(s3_v1);
    s4_lo <= s3_lo;
    s4_hi <= s3_hi;
    s4_flags <= s3_flags;
    s4_rgb <= s3_rgb;
  end

  // sum and clamp, or pass at unity
  // Compare the rounded sum with the bounds less V1, to keep the addition of V1 out of the clamp path.
  logic signed [30:0] difference_sum;
  logic signed [20:0] difference;
  logic [15:0]        h;
  logic [15:0]        s5_gain;
  logic               s5_sof;
  logic               s5_eol;
  logic [35:0]        s5_rgb;

  assign difference_sum = 31'(s4_p0) + 31'(s4_p2) + 31'(s4_p3) + 31'sd512;
  assign difference = 21'(difference_sum >>> 10);
  assign h = s4_v1 + 16'(difference);

  ltm_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    if (!s4_flags.apply) begin
      s5_gain <= 16'd4096;
    end else if (difference < 21'(s4_lo_offset)) begin
      s5_gain <= s4_lo;
    end else if (difference > 21'(s4_hi_offset)) begin
      s5_gain <= s4_hi;
    end else begin
      s5_gain <= h;
    end
    s5_sof <= s4_flags.sof;
    s5_eol <= s4_flags.eol;
    s5_rgb <= s4_rgb;
  end

  // apply the gain and saturate
  logic [15:0] red;
  logic [15:0] green;
  logic [15:0] blue;
  logic [37:0] s6_pixel;

  assign red = 16'((s5_rgb[35:24] * s5_gain + 28'd2048) >> 12);
  assign green = 16'((s5_rgb[23:12] * s5_gain + 28'd2048) >> 12);
  assign blue = 16'((s5_rgb[11:0] * s5_gain + 28'd2048) >> 12);

  ltm_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_pixel[37] <= s5_sof;
    s6_pixel[36] <= s5_eol;
    s6_pixel[35:24] <= (|red[15:12]) ? 12'hfff : red[11:0];
    s6_pixel[23:12] <= (|green[15:12]) ? 12'hfff : green[11:0];
    s6_pixel[11:0] <= (|blue[15:12]) ? 12'hfff : blue[11:0];
  end

  // drive the outputs, zero when idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      pix_out_sof <= 1'b0;
      pix_out_eol <= 1'b0;
      pix_out_r <= '0;
      pix_out_g <= '0;
      pix_out_b <= '0;
    end else begin
      pix_out_valid <= s6_valid;
      pix_out_sof <= s6_valid & s6_pixel[37];
      pix_out_eol <= s6_valid & s6_pixel[36];
      pix_out_r <= s6_valid ? s6_pixel[35:24] : 12'd0;
      pix_out_g <= s6_valid ? s6_pixel[23:12] : 12'd0;
      pix_out_b <= s6_valid ? s6_pixel[11:0] : 12'd0;
    end
  end

endmodule
