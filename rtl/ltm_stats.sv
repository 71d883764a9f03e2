// Block statistics
module ltm_stats #(
  parameter int unsigned GRID_COLS = 48
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // pixel data at stage 0
  input  logic [11:0]        s0_r,
  input  logic [11:0]        s0_g,
  input  logic [11:0]        s0_b,

  // statistics control at stage 1
  input  logic               st_valid,
  input  logic [5:0]         st_bc,
  input  logic               st_run_first,
  input  logic               st_run_last,
  input  logic               st_row_first,
  input  logic               st_row_last,
  input  logic [4:0]         st_br,
  input  logic               st_last_col,
  input  logic               st_last_row,

  // geometry
  // Block positions and sizes come with the control above, so only the
  // reciprocals are read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  ltm_pkg::geom_t     geom,
  input  logic [7:0]         block_w,
  input  logic [7:0]         block_h,
  /* verilator lint_on UNUSEDSIGNAL */

  // running sums
  output logic               sums_ren,
  output logic [5:0]         sums_raddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        sums_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               sums_wen,
  output logic [5:0]         sums_waddr,
  output logic [63:0]        sums_wdata,

  // means and variances
  output logic               mv_we,
  output logic [7:0]         mv_addr,
  output logic [127:0]       mean_wdata,
  output logic [127:0]       var_wdata,

  output logic               st_idle
);

  localparam int unsigned WPR = (GRID_COLS + 7) / 8;

  // S, Q2 and L2 of a block
  typedef struct packed {
    logic [15:0] low;
    logic [33:0] square;
    logic [25:0] sum;
  } sums_t;

  // finished block waiting for the multiplier
  typedef struct packed {
    logic [25:0] sum;
    logic [23:0] sum_q;
    logic [33:0] square;
    logic [5:0]  col;
    logic [4:0]  row;
    logic        last_col;
    logic        last_row;
  } block_t;

  // place of a result in the staging word
  typedef struct packed {
    logic [5:0]  col;
    logic [4:0]  row;
    logic        last_col;
  } cell_t;

  // cell and product beside the multiplier
  typedef struct packed {
    logic [1:0]  op;
    cell_t       place;
  } tag_t;

  // Compute luma for stage 1
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] luma_weighted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] luma;

  assign luma_weighted = 24'd1225 * {12'd0, s0_r}
                       + 24'd2404 * {12'd0, s0_g}
                       + 24'd467 * {12'd0, s0_b}
                       + 24'd2048;

  always_ff @(posedge clk) begin
    luma <= luma_weighted[23:12];
  end

  // Square the top ten bits for stage 2
  logic        stage2_clk;
  logic        valid2;
  logic [11:0] luma2;
  logic [19:0] square2;
  logic [5:0]  col2;
  logic [4:0]  row2;
  logic        run_first2;
  logic        run_last2;
  logic        row_first2;
  logic        row_last2;
  logic        last_col2;
  logic        last_row2;

  ltm_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (st_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    luma2 <= luma;
    square2 <= luma[11:2] * luma[11:2];
    col2 <= st_bc;
    row2 <= st_br;
    run_first2 <= st_run_first;
    run_last2 <= st_run_last;
    row_first2 <= st_row_first;
    row_last2 <= st_row_last;
    last_col2 <= st_last_col;
    last_row2 <= st_last_row;
  end

  // Read the block's sums at the start of a run
  logic [GRID_COLS-1:0][15:0] low_sums;
  logic [63:0][15:0] low_table;
  logic        read2;
  logic        low_read_clk;
  logic [15:0] low_read;

  assign read2 = valid2 & run_first2 & !row_first2;
  assign sums_ren = read2;
  assign sums_raddr = col2;

  ltm_clock_gate u_low_read_gate (
    .clk         (clk),
    .enable      (read2 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (low_read_clk)
  );

  // Pad the table to 64 entries, so that no column number reads past its end.
  assign low_table = (64 * 16)'(low_sums);

  always_ff @(posedge low_read_clk) begin
    low_read <= low_table[col2];
  end

  // Accumulate the run for stage 3
  logic        stage3_clk;
  logic        valid3;
  logic [18:0] run_sum;
  logic [26:0] run_square;
  logic [8:0]  run_low;
  logic [5:0]  col3;
  logic [4:0]  row3;
  logic        run_first3;
  logic        run_last3;
  logic        row_first3;
  logic        row_last3;
  logic        last_col3;
  logic        last_row3;

  ltm_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid2 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    run_sum <= (run_first2 ? 19'd0 : run_sum) + 19'(luma2);
    run_square <= (run_first2 ? 27'd0 : run_square) + 27'(square2);
    run_low <= (run_first2 ? 9'd0 : run_low) + 9'(luma2[1:0]);
    col3 <= col2;
    row3 <= row2;
    run_first3 <= run_first2;
    run_last3 <= run_last2;
    row_first3 <= row_first2;
    row_last3 <= row_last2;
    last_col3 <= last_col2;
    last_row3 <= last_row2;
  end

  // Valid bits and forwarding selects
  // A run that starts one or two pixels after the end of the same column's
  // run in the line before reads that column before the write lands, so the
  // two writes in flight are forwarded over the read data.
  logic        write4;
  logic        finish4;
  logic [5:0]  col4;
  logic        forward_new3;
  logic        forward_old3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      write4 <= 1'b0;
      finish4 <= 1'b0;
      forward_new3 <= 1'b0;
      forward_old3 <= 1'b0;
    end else begin
      valid2 <= st_valid;
      valid3 <= valid2;
      write4 <= valid3 & run_last3 & !row_last3;
      finish4 <= valid3 & run_last3 & row_last3;
      forward_new3 <= valid3 & run_last3 & !row_last3 & (col3 == col2);
      forward_old3 <= write4 & (col4 == col2);
    end
  end

  // Add the run to the block's sums
  sums_t       total4;
  sums_t       total5;
  sums_t       base_now;
  sums_t       base_held;
  sums_t       base;
  sums_t       total;

  always_comb begin
    if (forward_new3) begin
      base_now = total4;
    end else if (forward_old3) begin
      base_now = total5;
    end else begin
      base_now = '{low: low_read, square: sums_rdata[59:26], sum: sums_rdata[25:0]};
    end
    base = run_first3 ? base_now : base_held;
    if (row_first3) begin
      total = '{low: 16'(run_low), square: 34'(run_square), sum: 26'(run_sum)};
    end else begin
      total.low = base.low + 16'(run_low);
      total.square = base.square + 34'(run_square);
      total.sum = base.sum + 26'(run_sum);
    end
  end

  // Hold the read word for the rest of the run
  logic        base_clk;

  ltm_clock_gate u_base_gate (
    .clk         (clk),
    .enable      ((valid3 & run_first3) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_held <= base_now;
  end

  // End the run at stage 4
  logic        stage4_clk;
  logic [4:0]  row4;
  logic        last_col4;
  logic        last_row4;

  ltm_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      ((valid3 & run_last3) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    total4 <= total;
    col4 <= col3;
    row4 <= row3;
    last_col4 <= last_col3;
    last_row4 <= last_row3;
  end

  // Write the sums back
  logic        stage5_clk;

  assign sums_wen = write4;
  assign sums_waddr = col4;
  assign sums_wdata = {4'd0, total4.square, total4.sum};

  ltm_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (write4 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    total5 <= total4;
  end

  for (genvar column = 0; column < GRID_COLS; column++) begin : g_low
    logic        low_clk;
    logic [15:0] low_sum;

    ltm_clock_gate u_low_gate (
      .clk         (clk),
      .enable      ((write4 & col4 == 6'(column)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_sum <= total4.low;
    end

    assign low_sums[column] = low_sum;
  end

  // Queue finished blocks
  block_t      queue [2];
  block_t      incoming;
  block_t      head;
  logic [1:0]  queue_clk;
  logic [1:0]  queue_count;
  logic        queue_write;
  logic        queue_read;
  logic [1:0]  issue_op;
  logic        issue;
  logic        pop;

  assign incoming = '{
    sum:      total4.sum,
    sum_q:    24'((total4.sum - 26'(total4.low)) >> 2),
    square:   total4.square,
    col:      col4,
    row:      row4,
    last_col: last_col4,
    last_row: last_row4
  };

  for (genvar slot = 0; slot < 2; slot++) begin : g_queue
    block_t entry;

    ltm_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((finish4 & queue_write == 1'(slot)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[slot])
    );

    always_ff @(posedge queue_clk[slot]) begin
      entry <= incoming;
    end

    assign queue[slot] = entry;
  end

  assign head = queue[queue_read];
  assign issue = queue_count != 2'd0;
  assign pop = issue & issue_op == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      issue_op <= '0;
    end else begin
      queue_count <= queue_count + 2'(finish4) - 2'(pop);
      if (finish4) begin
        queue_write <= !queue_write;
      end
      if (pop) begin
        queue_read <= !queue_read;
        issue_op <= '0;
      end else if (issue) begin
        issue_op <= issue_op + 2'd1;
      end
    end
  end

  // Issue Sq, S and Q2 of the head block in turn
  // Sq goes first, so that m1 is rounded one cycle ahead of Q2 and its square
  // gets a stage of its own.
  logic [33:0] issue_a;
  tag_t        issue_tag;
  logic        multiplier_busy;
  logic        product_valid;
  logic [60:23] product;
  tag_t        product_tag;

  always_comb begin
    case (issue_op)
      2'd0:    issue_a = 34'(head.sum_q);
      2'd1:    issue_a = 34'(head.sum);
      default: issue_a = head.square;
    endcase
  end

  assign issue_tag = '{op: issue_op, place: '{col: head.col, row: head.row, last_col: head.last_col}};

  ltm_stats_multiplier #(
    .TAG_WIDTH ($bits(tag_t))
  ) u_multiplier (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (issue),
    .in_a      (issue_a),
    .in_b      (geom.recip[{head.last_row, head.last_col}]),
    .in_tag    (issue_tag),
    .out_valid (product_valid),
    .product   (product),
    .out_tag   (product_tag),
    .busy      (multiplier_busy)
  );

  // Round the mean of q and the mean
  logic        m1_clk;
  logic        mean_clk;
  logic [25:0] m1_held;
  logic [11:0] mean_held;

  ltm_clock_gate u_m1_gate (
    .clk         (clk),
    .enable      ((product_valid & product_tag.op == 2'd0) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_held <= product[49:24] + 26'(product[23]);
  end

  ltm_clock_gate u_mean_gate (
    .clk         (clk),
    .enable      ((product_valid & product_tag.op == 2'd1) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mean_clk)
  );

  always_ff @(posedge mean_clk) begin
    mean_held <= product[51:40] + 12'(product[39]);
  end

  // Square m1 in six parts
  logic        stage_a_clk;
  logic        valid_a;
  logic [7:0]  m1_high;
  logic [8:0]  m1_middle;
  logic [8:0]  m1_low;
  logic [15:0] high_high;
  logic [16:0] high_middle;
  logic [17:0] middle_middle;
  logic [16:0] high_low;
  logic [17:0] middle_low;
  logic [7:0]  low_low;

  // Keep the bits of the low square that can reach the rounded square
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] low_low_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign m1_high = m1_held[25:18];
  assign m1_middle = m1_held[17:9];
  assign m1_low = m1_held[8:0];
  assign low_low_full = m1_low * m1_low;

  ltm_clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (valid_a | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    high_high <= m1_high * m1_high;
    high_middle <= m1_high * m1_middle;
    middle_middle <= m1_middle * m1_middle;
    high_low <= m1_high * m1_low;
    middle_low <= m1_middle * m1_low;
    low_low <= low_low_full[17:10];
  end

  // Round the mean of q squared and add the parts below bit 28
  // The lower parts are summed with the rounding constant in units of 2^10,
  // and only their carry into bit 28 of the square is kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] square_lower;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        stage_b_clk;
  logic        valid_b;
  cell_t       cell_b;
  logic [11:0] mean_b;
  logic [24:0] m2_b;
  logic [23:0] square_upper_b;
  logic [9:0]  square_carry_b;

  assign square_lower = 28'(low_low)
                      + 28'(middle_low)
                      + (28'(middle_middle) << 8)
                      + (28'(high_low) << 9)
                      + 28'h20000;

  ltm_clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      ((product_valid & product_tag.op == 2'd2) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    cell_b <= product_tag.place;
    mean_b <= mean_held;
    m2_b <= product[60:36] + 25'(product[35]);
    square_upper_b <= (24'(high_high) << 8) + 24'(high_middle);
    square_carry_b <= square_lower[27:18];
  end

  // Add the carry to the upper parts
  logic        stage_c_clk;
  logic        valid_c;
  cell_t       cell_c;
  logic [11:0] mean_c;
  logic [24:0] m2_c;
  logic [23:0] m1_square_c;

  ltm_clock_gate u_stage_c_gate (
    .clk         (clk),
    .enable      (valid_b | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_c_clk)
  );

  always_ff @(posedge stage_c_clk) begin
    cell_c <= cell_b;
    mean_c <= mean_b;
    m2_c <= m2_b;
    m1_square_c <= square_upper_b + 24'(square_carry_b);
  end

  // Subtract and clamp the variance
  logic [25:0] var_signed;
  logic        stage_d_clk;
  logic        valid_d;
  cell_t       cell_d;
  logic [11:0] mean_d;
  logic [15:0] var_d;

  assign var_signed = 26'(m2_c) - 26'(m1_square_c);

  ltm_clock_gate u_stage_d_gate (
    .clk         (clk),
    .enable      (valid_c | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_d_clk)
  );

  always_ff @(posedge stage_d_clk) begin
    cell_d <= cell_c;
    mean_d <= mean_c;
    if (var_signed[25]) begin
      var_d <= '0;
    end else if (var_signed[24:16] != '0) begin
      var_d <= 16'hffff;
    end else begin
      var_d <= var_signed[15:0];
    end
  end

  // Result valid bits
  logic        word_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      mv_we <= 1'b0;
    end else begin
      valid_a <= product_valid & product_tag.op == 2'd0;
      valid_b <= product_valid & product_tag.op == 2'd2;
      valid_c <= valid_b;
      valid_d <= valid_c;
      mv_we <= valid_d & word_done;
    end
  end

  // Place the cell in the staging word
  // Cell 0 clears the rest of the word, so a row that ends early, or a
  // frame that was cut short, leaves nothing behind in the next word.
  logic        staging_clk;
  logic [7:0][11:0] staging_mean;
  logic [7:0][15:0] staging_var;

  assign word_done = cell_d.col[2:0] == 3'd7 || cell_d.last_col;

  ltm_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (valid_d | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      staging_mean <= '0;
      staging_var <= '0;
      mv_addr <= '0;
    end else begin
      for (int position = 0; position < 8; position++) begin
        if (cell_d.col[2:0] == 3'(position)) begin
          staging_mean[position] <= mean_d;
          staging_var[position] <= var_d;
        end else if (cell_d.col[2:0] == 3'd0) begin
          staging_mean[position] <= '0;
          staging_var[position] <= '0;
        end
      end
      mv_addr <= 8'(cell_d.row * 8'(WPR)) + 8'(cell_d.col[5:3]);
    end
  end

  for (genvar position = 0; position < 8; position++) begin : g_word
    assign mean_wdata[16 * position +: 16] = {4'd0, staging_mean[position]};
  end

  assign var_wdata = staging_var;

  // Report the drain
  assign st_idle = !(st_valid | valid2 | valid3 | write4 | finish4 | issue
                     | multiplier_busy | valid_a | valid_b | valid_c | valid_d | mv_we);

endmodule
