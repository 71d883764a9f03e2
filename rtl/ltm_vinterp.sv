// Vertical interpolator
module ltm_vinterp #(
  parameter int unsigned GRID_COLS = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             vi_start,
  input  logic [12:0]      vi_line,
  output logic             vi_busy,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ltm_pkg::geom_t   geom,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]      margin,
  output logic             grid_re,
  output logic [7:0]       grid_addr,
  input  logic [127:0]     grid_rdata,
  output logic             lbuf_wen,
  output logic [6:0]       lbuf_waddr,
  output logic [63:0]      lbuf_wdata,
  output logic [2:0][49:0] vp_head
);

  localparam int unsigned WPR = (GRID_COLS + 7) / 8;

  // cycles of the pass after vi_start
  localparam logic [7:0] FIRST_READ = 8'd4;
  localparam logic [7:0] FIRST_COLUMN = 8'd10;

  logic [7:0] step;
  logic [5:0] last_col;
  logic [2:0] groups;

  assign last_col = geom.cols - 6'd1;
  assign groups = 3'(({1'b0, geom.cols} + 7'd7) >> 3);

  // run the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vi_busy <= 1'b0;
      step <= '0;
    end else if (vi_start) begin
      vi_busy <= 1'b1;
      step <= '0;
    end else if (vi_busy) begin
      step <= step + 8'd1;
      if (lbuf_wen & (lbuf_waddr[5:0] == last_col)) begin
        vi_busy <= 1'b0;
      end
    end
  end

  // capture the line
  logic        line_clk;
  logic [12:0] line;

  ltm_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (vi_start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line <= vi_line;
  end

  // find the rows and weights
  // The setup registers load in every cycle before FIRST_READ and settle one after another.
  logic                setup_clk;
  logic                setup;
  logic [28:0]         line_offset;
  logic signed [27:0]  position;
  logic signed [21:0]  rounded;
  logic signed [11:0]  iy;
  logic [9:0]          ty;
  logic [3:0][4:0]     row;
  logic [3:0][7:0]     row_base;
  logic signed [7:0]   w0;
  logic [10:0]         w2;
  logic signed [7:0]   w3;

  assign setup = vi_busy & (step < FIRST_READ);
  assign position = 28'($signed({1'b0, line_offset}) + $signed({14'd0, geom.vstart}) - 30'sd32736);
  assign rounded = 22'(position >>> 6);

  ltm_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    line_offset <= line * geom.vstep;
    iy <= rounded[21:10];
    ty <= rounded[9:0];
    for (int j = 0; j < 4; j++) begin
      if (iy + 12'(j) < 12'sd1) begin
        row[j] <= 5'd0;
      end else if (iy + 12'(j) > $signed({6'd0, geom.rows})) begin
        row[j] <= 5'(geom.rows - 6'd1);
      end else begin
        row[j] <= 5'(iy + 12'(j) - 12'sd1);
      end
      row_base[j] <= 8'(row[j] * WPR);
    end
  end

  ltm_cr_weights u_weights (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  ({setup, setup}),
    .t       (ty),
    .w0      (w0),
    .w2      (w2),
    .w3      (w3)
  );

  // read four rows per eight columns
  logic [7:0] read_index;
  logic       read_now;
  logic [1:0] read_row;
  logic [1:0] data_row;
  logic       data_valid;

  assign read_index = step - FIRST_READ;
  assign read_now = vi_busy & !vi_start & (step >= FIRST_READ) & (read_index[7:3] < {2'd0, groups}) & !read_index[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_re <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      grid_re <= read_now;
      data_valid <= grid_re;
    end
  end

  logic read_clk;

  ltm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_now | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      grid_addr <= '0;
      read_row <= '0;
    end else begin
      grid_addr <= row_base[read_index[1:0]] + 8'(read_index[7:3]);
      read_row <= read_index[1:0];
    end
  end

  always_ff @(posedge clk) begin
    data_row <= read_row;
  end

  // shift the rows out by column
  // Row j loads its word 3 - j cells behind the head, so that all four rows present a column in
  // the same cycle while the last cells of the previous word drain ahead of it.
  logic               rows_clk;
  logic [3:0][15:0]   grid_cell;

  ltm_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (vi_busy | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  for (genvar j = 0; j < 4; j++) begin : g_row
    localparam int unsigned AHEAD = 3 - j;
    localparam int unsigned CELLS = 8 + AHEAD;

    logic [CELLS-1:0][15:0] shift;
    logic [CELLS-1:0][15:0] shifted;
    logic [CELLS-1:0][15:0] loaded;

    assign shifted = {16'd0, shift[CELLS-1:1]};
    assign grid_cell[j] = shift[0];

    if (AHEAD > 0) begin : g_ahead
      assign loaded = {grid_rdata, shifted[AHEAD-1:0]};
    end else begin : g_level
      assign loaded = grid_rdata;
    end

    always_ff @(posedge rows_clk) begin
      if (data_valid & (data_row == 2'(j))) begin
        shift <= loaded;
      end else begin
        shift <= shifted;
      end
    end
  end

  // take differences to row 1
  logic       take;
  logic [5:0] take_col;
  logic       a_clk;
  logic       a_valid;
  logic signed [16:0] a_d0;
  logic signed [16:0] a_d2;
  logic signed [16:0] a_d3;
  logic [15:0] a_g1;
  logic [15:0] a_min;
  logic [15:0] a_max;
  logic [5:0]  a_col;

  assign take_col = 6'(step - FIRST_COLUMN);
  assign take = vi_busy & !vi_start & (step >= FIRST_COLUMN) & (step - FIRST_COLUMN <= {2'd0, last_col});

  ltm_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_d0 <= $signed({1'b0, grid_cell[0]}) - $signed({1'b0, grid_cell[1]});
    a_d2 <= $signed({1'b0, grid_cell[2]}) - $signed({1'b0, grid_cell[1]});
    a_d3 <= $signed({1'b0, grid_cell[3]}) - $signed({1'b0, grid_cell[1]});
    a_g1 <= grid_cell[1];
    a_min <= (grid_cell[1] < grid_cell[2]) ? grid_cell[1] : grid_cell[2];
    a_max <= (grid_cell[1] > grid_cell[2]) ? grid_cell[1] : grid_cell[2];
    a_col <= take_col;
  end

  // weigh and widen by the margin
  logic                b_clk;
  logic                b_valid;
  logic signed [24:0]  b_p0;
  logic signed [27:0]  b_p2;
  logic signed [24:0]  b_p3;
  logic [15:0]         b_g1;
  logic [15:0]         b_lo;
  logic [15:0]         b_hi;
  logic [5:0]          b_col;
  logic [16:0]         widened;

  assign widened = {1'b0, a_max} + {1'b0, margin};

  ltm_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_p0 <= 25'(w0 * a_d0);
    b_p2 <= 28'($signed({1'b0, w2}) * a_d2);
    b_p3 <= 25'(w3 * a_d3);
    b_g1 <= a_g1;
    b_lo <= (a_min > margin) ? a_min - margin : 16'd0;
    b_hi <= widened[16] ? 16'hffff : widened[15:0];
    b_col <= a_col;
  end

  // round and write the entry
  logic               write_clk;
  logic signed [28:0] difference_sum;
  logic signed [17:0] value;

  assign difference_sum = 29'(b_p0) + 29'(b_p2) + 29'(b_p3) + 29'sd512;
  assign value = 18'($signed({2'b0, b_g1}) + 18'(difference_sum >>> 10));

  ltm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (b_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      lbuf_waddr <= '0;
    end else begin
      lbuf_waddr <= {line[0], b_col};
    end
    lbuf_wdata <= {14'd0, b_hi, b_lo, value};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      lbuf_wen <= 1'b0;
    end else begin
      a_valid <= take;
      b_valid <= a_valid & !vi_start;
      lbuf_wen <= b_valid & !vi_start;
    end
  end

  // keep the line head for the pixel window
  // A grid narrower than three columns repeats its last column, as the window clamps it.
  logic head_fill;

  assign head_fill = lbuf_wen & (lbuf_waddr[5:0] == last_col);

  for (genvar j = 0; j < 3; j++) begin : g_head
    logic        head_clk;
    logic        head_load;
    logic [49:0] head;

    if (j == 0) begin : g_first
      assign head_load = lbuf_wen & (lbuf_waddr[5:0] == 6'd0);
    end else begin : g_later
      assign head_load = (lbuf_wen & (lbuf_waddr[5:0] == 6'(j))) | (head_fill & (last_col < 6'(j)));
    end

    ltm_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= lbuf_wdata[49:0];
    end

    assign vp_head[j] = head;
  end

endmodule
