// Gain-grid solver
module ltm_solver #(
  parameter int unsigned GRID_COLS = 48
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sv_start,
  input  logic               sv_blend,
  output logic               sv_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ltm_pkg::geom_t     geom,
  input  ltm_pkg::settings_t settings,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               mv_re,
  output logic [7:0]         mv_addr,
  input  logic [127:0]       mean_rdata,
  input  logic [127:0]       var_rdata,
  output logic               front_re,
  output logic [7:0]         front_addr,
  input  logic [127:0]       front_rdata,
  output logic               back_ce,
  output logic               back_we,
  output logic [7:0]         back_addr,
  output logic [127:0]       back_wdata,
  input  logic [127:0]       back_rdata
);

  localparam int unsigned WPR = (GRID_COLS + 7) / 8;

  // Idle cycles after each sweep, so that its last write lands before the
  // next sweep reads the back grid.
  localparam int unsigned GAP = 6;

  typedef enum logic [1:0] {
    SWEEP_TARGET,
    SWEEP_SMOOTH,
    SWEEP_BLEND
  } sweep_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_TONE,
    OP_STRENGTH,
    OP_GAIN,
    OP_SMOOTH,
    OP_BLEND
  } op_t;

  typedef struct packed {
    op_t        op;
    logic       store;
    logic       active;
    logic       word_last;
    logic [7:0] addr;
  } tag_t;

  typedef struct packed {
    tag_t       tag;
    logic       lookup_low;
    logic       lookup_high;
    logic       shift_rows;
    logic       shift_south;
    logic       row_last;
  } step_t;

  typedef struct packed {
    step_t      step;
    logic       row_first;
    logic       col_first;
    logic       col_last;
    logic       load_south;
    logic       pick_stats;
    logic       pick_front;
    logic [2:0] lane;
  } control_t;

  // Run settings, latched at start
  logic       busy;
  logic       start;
  logic       run_clk;
  logic [5:0] rows;
  logic [5:0] cols_m1;
  logic [2:0] words_m1;
  logic [2:0] passes_m1;
  logic       blend;

  assign start = sv_start && !busy;

  ltm_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      rows      <= '0;
      cols_m1   <= '0;
      words_m1  <= '0;
      passes_m1 <= '0;
      blend     <= 1'b0;
    end else begin
      rows      <= geom.rows;
      cols_m1   <= geom.cols - 6'd1;
      words_m1  <= 3'((geom.cols - 6'd1) >> 3);
      passes_m1 <= settings.passes_m1;
      blend     <= sv_blend;
    end
  end

  // Sequencer
  logic       sequence_clk;
  logic       in_gap;
  logic [2:0] gap_count;
  sweep_t     sweep;
  logic [2:0] pass;
  logic [5:0] row;
  logic [2:0] word;
  logic [2:0] lane;
  logic [1:0] sub;
  logic [7:0] row_base;
  logic [7:0] prev_base;
  tag_t       gain_older;
  tag_t       gain_newer;
  tag_t       gain_current;
  logic       finish;
  logic       step_end;
  logic       row_end;
  logic       sweep_end;
  logic [5:0] col;
  logic       col_active;
  logic       row_valid;

  assign col = {word, lane};
  assign col_active = col <= cols_m1;
  assign row_valid = row < rows;
  assign step_end = (sweep != SWEEP_TARGET) || (sub == 2'd2);
  assign row_end = (lane == 3'd7) && (word == words_m1);

  // The target sweep ends on the gain slot of its second flush step, which
  // issues the gain of the last cell.
  always_comb begin
    unique case (sweep)
      SWEEP_TARGET: sweep_end = (row == rows) && (lane == 3'd1) && (sub == 2'd1);
      SWEEP_SMOOTH: sweep_end = row_end && (row == rows);
      default:      sweep_end = row_end && (row == rows - 6'd1);
    endcase
  end

  assign finish = busy && in_gap && (gap_count == 3'(GAP - 1)) && (sweep == SWEEP_BLEND);

  always_comb begin
    gain_current = '0;
    gain_current.op = (row_valid && col_active) ? OP_GAIN : OP_NONE;
    gain_current.store = row_valid;
    gain_current.active = row_valid && col_active;
    gain_current.word_last = lane == 3'd7;
    gain_current.addr = row_base + 8'(word);
  end

  ltm_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (busy | start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      in_gap     <= 1'b0;
      gap_count  <= '0;
      sweep      <= SWEEP_TARGET;
      pass       <= '0;
      row        <= '0;
      word       <= '0;
      lane       <= '0;
      sub        <= '0;
      row_base   <= '0;
      prev_base  <= '0;
      gain_older <= '0;
      gain_newer <= '0;
    end else if (start) begin
      busy       <= 1'b1;
      in_gap     <= 1'b0;
      sweep      <= SWEEP_TARGET;
      pass       <= '0;
      row        <= '0;
      word       <= '0;
      lane       <= '0;
      sub        <= '0;
      row_base   <= '0;
      gain_older <= '0;
      gain_newer <= '0;
    end else if (in_gap) begin
      gap_count <= gap_count + 3'd1;

      // begin the next sweep
      if (gap_count == 3'(GAP - 1)) begin
        in_gap   <= 1'b0;
        row      <= '0;
        word     <= '0;
        lane     <= '0;
        sub      <= '0;
        row_base <= '0;
        if (sweep == SWEEP_BLEND) begin
          busy <= 1'b0;
        end else if (sweep == SWEEP_TARGET) begin
          sweep <= SWEEP_SMOOTH;
          pass  <= '0;
        end else if (pass == passes_m1) begin
          sweep <= SWEEP_BLEND;
        end else begin
          pass <= pass + 3'd1;
        end
      end
    end else begin
      sub <= step_end ? 2'd0 : sub + 2'd1;

      // queue the cell whose gain is issued two steps later
      if (sweep == SWEEP_TARGET && sub == 2'd1) begin
        gain_older <= gain_newer;
        gain_newer <= gain_current;
      end

      // advance the cell
      if (sweep_end) begin
        in_gap    <= 1'b1;
        gap_count <= '0;
      end else if (step_end) begin
        lane <= lane + 3'd1;
        if (lane == 3'd7) begin
          if (row_end) begin
            word      <= '0;
            row       <= row + 6'd1;
            row_base  <= row_base + 8'(WPR);
            prev_base <= row_base;
          end else begin
            word <= word + 3'd1;
          end
        end
      end
    end
  end

  // Decode the step
  logic       run_step;
  logic       read_back;
  logic [7:0] read_addr;
  logic       read_stats;
  logic       read_front;
  control_t   issue;

  assign run_step = busy && !in_gap;
  assign read_addr = row_base + 8'(word);

  always_comb begin
    issue = '0;
    read_back = 1'b0;
    read_stats = 1'b0;
    read_front = 1'b0;
    issue.lane = lane;
    issue.step.tag.word_last = lane == 3'd7;
    issue.row_first = row == 6'd1;
    issue.step.row_last = row == rows;
    issue.col_first = col == 6'd0;
    issue.col_last = col == cols_m1;

    if (run_step) begin
      unique case (sweep)
        // Each step reads a cell, then issues the strength of the cell
        // before it, the gain of the cell two before and its own target.
        SWEEP_TARGET: begin
          unique case (sub)
            2'd0: begin
              read_stats = row_valid && col_active;
              issue.pick_stats = read_stats;
              issue.step.lookup_low = read_stats;
              issue.step.tag.op = gain_newer.active ? OP_STRENGTH : OP_NONE;
            end
            2'd1: begin
              issue.step.lookup_high = row_valid && col_active;
              issue.step.tag = gain_older;
            end
            default: begin
              issue.step.tag.op = (row_valid && col_active) ? OP_TONE : OP_NONE;
            end
          endcase
        end

        SWEEP_SMOOTH: begin
          read_back = row_valid && (lane == 3'd0);
          issue.load_south = read_back;
          issue.step.shift_rows = 1'b1;
          issue.step.shift_south = 1'b1;
          issue.step.tag.op = (row != 6'd0 && col_active) ? OP_SMOOTH : OP_NONE;
          issue.step.tag.store = row != 6'd0;
          issue.step.tag.active = col_active;
          issue.step.tag.addr = prev_base + 8'(word);
        end

        default: begin
          read_back = lane == 3'd0;
          read_front = blend && col_active;
          issue.load_south = read_back;
          issue.pick_front = 1'b1;
          issue.step.shift_south = 1'b1;
          issue.step.tag.op = col_active ? OP_BLEND : OP_NONE;
          issue.step.tag.store = 1'b1;
          issue.step.tag.active = col_active;
          issue.step.tag.addr = read_addr;
        end
      endcase
    end
  end

  // Request stage
  control_t request;
  control_t fetch;
  step_t    step;
  tag_t     write_tag;
  logic     write_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request    <= '0;
      mv_re      <= 1'b0;
      mv_addr    <= '0;
      front_re   <= 1'b0;
      front_addr <= '0;
      back_ce    <= 1'b0;
      back_we    <= 1'b0;
      back_addr  <= '0;
    end else begin
      request    <= issue;
      mv_re      <= read_stats;
      mv_addr    <= read_addr;
      front_re   <= read_front;
      front_addr <= read_addr;
      back_ce    <= read_back || write_next;
      back_we    <= write_next;
      back_addr  <= write_next ? write_tag.addr : read_addr;
    end
  end

  // Fetch stage
  logic         stats_clk;
  logic         front_clk;
  logic         south_clk;
  logic         partial_clk;
  logic [11:0]  mean_cell;
  logic [15:0]  var_cell;
  logic [15:0]  front_cell;
  logic [11:0]  mean;
  logic [15:0]  variance;
  logic [15:0]  previous;
  logic [127:0] south_word;
  logic [15:0]  centre;
  logic [15:0]  north_next;
  logic [15:0]  centre_next;
  logic [15:0]  east_next;
  logic [15:0]  north_tap;
  logic [15:0]  west_tap;
  logic [15:0]  east_tap;
  logic [18:0]  smooth_partial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch <= '0;
      step  <= '0;
    end else begin
      fetch <= request;
      step  <= fetch.step;
    end
  end

  assign mean_cell = mean_rdata[16 * fetch.lane +: 12];
  assign var_cell = var_rdata[16 * fetch.lane +: 16];
  assign front_cell = front_rdata[16 * fetch.lane +: 16];

  // pick the cell of the statistics
  ltm_clock_gate u_stats_gate (
    .clk         (clk),
    .enable      (fetch.pick_stats | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stats_clk)
  );

  always_ff @(posedge stats_clk) begin
    mean     <= mean_cell;
    variance <= var_cell;
  end

  // Without the blend the previous gain is zero and the weight is 256, so
  // the sweep rewrites the smoothed gain unchanged and takes the same time.
  ltm_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (fetch.pick_front | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    previous <= blend ? front_cell : 16'd0;
  end

  // load a word, then shift one cell per step
  ltm_clock_gate u_south_gate (
    .clk         (clk),
    .enable      (fetch.load_south | step.shift_south | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  always_ff @(posedge south_clk) begin
    if (fetch.load_south) begin
      south_word <= back_rdata;
    end else begin
      south_word <= {16'd0, south_word[127:16]};
    end
  end

  ltm_solver_rows #(
    .GRID_COLS (GRID_COLS)
  ) u_rows (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .shift       (step.shift_rows),
    .words_m1    (words_m1),
    .insert      (south_word[15:0]),
    .centre      (centre),
    .north_next  (north_next),
    .centre_next (centre_next),
    .east_next   (east_next)
  );

  // Start the smoothing sum a cycle early from the taps after the coming
  // shift, which every smoothing step makes. The south cell follows in the
  // step stage because it may come straight from the memory.
  assign north_tap = fetch.row_first ? centre_next : north_next;
  assign west_tap = fetch.col_first ? centre_next : centre;
  assign east_tap = fetch.col_last ? centre_next : east_next;

  ltm_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      ((fetch.step.tag.op == OP_SMOOTH) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    smooth_partial <= 19'(north_tap) + 19'(west_tap) + 19'(east_tap) + 19'd2
                    - 19'({centre_next, 2'b0});
  end

  // Step stage
  logic               low_clk;
  logic               high_clk;
  logic [15:0]        south;
  logic [15:0]        south_tap;
  logic signed [18:0] smooth_sum;
  logic signed [16:0] smooth_step;
  logic [15:0]        tone_point;
  logic [8:0]         strength_point;
  logic [15:0]        tone_low;
  logic [15:0]        tone_high;
  logic [8:0]         strength_low;
  logic [8:0]         strength_high;
  logic [11:0]        fraction;
  logic [15:0]        target_hold;
  logic [8:0]         strength_hold;
  logic               mac_valid;
  logic signed [21:0] mac_a;
  logic signed [9:0]  mac_b;
  logic [15:0]        mac_base;
  logic [15:0]        result;

  // look up the two points of each table in consecutive cycles
  // Each point is selected by a decode of the bin and the lookup step, not
  // by an index sum, because synthesis may build a summed index as two
  // whole tables and a final choice between them.
  always_comb begin
    tone_point = '0;
    for (int point = 0; point <= 32; point++) begin
      if (!step.lookup_high && point < 32 && mean[11:7] == 5'(point)) begin
        tone_point |= settings.tone[point];
      end
      if (step.lookup_high && point > 0 && mean[11:7] == 5'(point - 1)) begin
        tone_point |= settings.tone[point];
      end
    end
  end

  always_comb begin
    strength_point = '0;
    for (int point = 0; point <= 16; point++) begin
      if (!step.lookup_high && point < 16 && variance[15:12] == 4'(point)) begin
        strength_point |= settings.strength[point];
      end
      if (step.lookup_high && point > 0 && variance[15:12] == 4'(point - 1)) begin
        strength_point |= settings.strength[point];
      end
    end
  end

  ltm_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (step.lookup_low | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    tone_low     <= tone_point;
    strength_low <= strength_point;
  end

  // take the upper points, and keep the fraction past the next read
  ltm_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (step.lookup_high | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    tone_high     <= tone_point;
    strength_high <= strength_point;
    fraction      <= variance[11:0];
  end

  // finish the mean of the four less the centre
  assign south = south_word[15:0];
  assign south_tap = step.row_last ? centre : south;
  assign smooth_sum = smooth_partial + 19'(south_tap);
  assign smooth_step = 17'(smooth_sum >>> 2);

  // Every product drops 12 bits after its rounding constant. The shift of
  // each formula goes onto a, so that b is a weight of 0 to 256 or, for the
  // strength, the signed step between two points.
  always_comb begin
    mac_valid = step.tag.op != OP_NONE;
    mac_a = '0;
    mac_b = '0;
    mac_base = '0;
    unique case (step.tag.op)
      OP_TONE: begin
        mac_a = 22'($signed({1'b0, tone_high}) - $signed({1'b0, tone_low})) <<< 5;
        mac_b = {3'd0, mean[6:0]};
        mac_base = tone_low;
      end
      OP_STRENGTH: begin
        mac_a = {10'd0, fraction};
        mac_b = $signed({1'b0, strength_high}) - $signed({1'b0, strength_low});
        mac_base = {7'd0, strength_low};
      end
      OP_GAIN: begin
        mac_a = 22'($signed({1'b0, target_hold}) - 17'sd4096) <<< 4;
        mac_b = {1'b0, strength_hold};
        mac_base = 16'd4096;
      end
      OP_SMOOTH: begin
        mac_a = 22'(smooth_step) <<< 4;
        mac_b = {1'b0, settings.smooth};
        mac_base = centre;
      end
      OP_BLEND: begin
        mac_a = 22'($signed({1'b0, south}) - $signed({1'b0, previous})) <<< 4;
        mac_b = blend ? {1'b0, settings.temporal} : 10'sd256;
        mac_base = previous;
      end
      default: begin
      end
    endcase
  end

  ltm_solver_mac u_mac (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (mac_valid),
    .a        (mac_a),
    .b        (mac_b),
    .base     (mac_base),
    .result   (result)
  );

  // carry the tag beside the multiplier
  tag_t operand_tag;
  tag_t partial_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_tag <= '0;
      partial_tag <= '0;
      write_tag   <= '0;
    end else begin
      operand_tag <= step.tag;
      partial_tag <= operand_tag;
      write_tag   <= partial_tag;
    end
  end

  // Store stage
  logic target_clk;
  logic strength_clk;

  // hold the target and strength for the gain

  ltm_clock_gate u_target_gate (
    .clk         (clk),
    .enable      ((write_tag.op == OP_TONE) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    target_hold <= result;
  end

  ltm_clock_gate u_strength_gate (
    .clk         (clk),
    .enable      ((write_tag.op == OP_STRENGTH) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (strength_clk)
  );

  always_ff @(posedge strength_clk) begin
    strength_hold <= result[8:0];
  end

  // assemble the word, cells outside the grid at zero
  logic         staging_clk;
  logic [127:0] staging;

  ltm_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (write_tag.store | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= {write_tag.active ? result : 16'd0, staging[127:16]};
  end

  assign write_next = write_tag.store && write_tag.word_last;
  assign back_wdata = staging;

  // pulse done after the last write
  logic finish_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_delay <= 1'b0;
      sv_done      <= 1'b0;
    end else begin
      finish_delay <= finish;
      sv_done      <= finish_delay;
    end
  end

endmodule
