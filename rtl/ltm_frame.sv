// Frame control and sequencer
module ltm_frame #(
  parameter int unsigned GRID_COLS = 48
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // pixel stream at stage 0
  input  logic                s0_valid,
  input  logic                s0_sof,
  input  logic                s0_eol,

  // pixel control at stage 1
  output logic                s1_keep,
  output logic                s1_apply,

  // settings copy
  // Only the enable, freeze and geometry fields are read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  ltm_pkg::settings_t  settings,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                copy_taken,
  output logic                copy_allowed,

  // geometry and grids
  output ltm_pkg::geom_t      geom,
  output logic                front_sel,
  output logic                solver_active,

  // statistics control at stage 1
  output logic                st_valid,
  output logic [5:0]          st_bc,
  output logic                st_run_first,
  output logic                st_run_last,
  output logic                st_row_first,
  output logic                st_row_last,
  output logic [4:0]          st_br,
  output logic                st_last_col,
  output logic                st_last_row,
  input  logic                st_idle,

  // solver
  output logic                sv_start,
  output logic                sv_blend,
  input  logic                sv_done,

  // vertical interpolator
  output logic                vi_start,
  output logic [12:0]         vi_line,
  input  logic                vi_busy,

  // events
  output logic                ev_frame_done,
  output logic                ev_overrun,
  output logic                ev_short_line,
  output logic                ev_line_length,
  output logic                ev_geometry,

  // status
  output logic                st_enabled,
  output logic                st_frozen,
  output logic                st_grid_valid,
  output logic                st_busy,
  output logic [5:0]          st_cols,
  output logic [5:0]          st_rows,
  output logic [16:0]         seq_cycles
);

  typedef enum logic [3:0] {
    SEQ_IDLE,
    SEQ_DRAIN,
    SEQ_COPY_OPEN,
    SEQ_COPY_CLOSE,
    SEQ_DERIVE,
    SEQ_SOLVE_START,
    SEQ_SOLVE,
    SEQ_SWAP,
    SEQ_LINE0_START,
    SEQ_LINE0_WAIT
  } seq_state_t;

  // sequencer
  seq_state_t  state;
  seq_state_t  state_next;
  logic        sequence_full;
  logic        solve_ok;
  logic        copy_seen;
  logic        derive_end;
  logic        geometry_changed;
  logic        geometry_ok;

  // core state
  logic        enabled;
  logic        grid_valid;

  // frame state
  logic        started;
  logic        in_frame;
  logic        frame_stats;
  logic        frame_apply;
  logic        frame_stats_ok;

  // derived geometry
  logic [5:0]  geom_cols;
  logic [5:0]  geom_rows;
  logic [7:0]  geom_last_w;
  logic [7:0]  geom_last_h;
  logic [15:0] geom_hstep;
  logic [15:0] geom_hstart;
  logic [15:0] geom_vstep;
  logic [15:0] geom_vstart;
  logic [3:0][40:0] geom_recip;

  // Form the limits that the counters meet
  logic [12:0] width_m1;
  logic [12:0] height_m1;
  logic [7:0]  block_w_m1;
  logic [7:0]  block_h_m1;
  logic [5:0]  cols_m1;
  logic [5:0]  rows_m1;

  assign width_m1 = settings.width - 13'd1;
  assign height_m1 = settings.height - 13'd1;
  assign block_w_m1 = settings.block_w - 8'd1;
  assign block_h_m1 = settings.block_h - 8'd1;
  assign cols_m1 = geom_cols - 6'd1;
  assign rows_m1 = geom_rows - 6'd1;

  // Locate the pixel in s0
  logic        pixel;
  logic        frame_start;
  logic        line_start;
  logic [12:0] next_x;
  logic [12:0] next_y;
  logic [7:0]  next_block_x;
  logic [7:0]  next_block_y;
  logic [5:0]  next_block_col;
  logic [4:0]  next_block_row;
  logic [12:0] pixel_x;
  logic [12:0] pixel_y;
  logic [7:0]  block_x;
  logic [7:0]  block_y;
  logic [5:0]  block_col;
  logic [4:0]  block_row;
  logic        block_x_wrap;
  logic        block_y_wrap;
  logic        last_line;

  assign pixel = s0_valid;
  assign frame_start = s0_valid & s0_sof;
  assign pixel_x = frame_start ? '0 : next_x;
  assign pixel_y = frame_start ? '0 : next_y;
  assign block_x = frame_start ? '0 : next_block_x;
  assign block_y = frame_start ? '0 : next_block_y;
  assign block_col = frame_start ? '0 : next_block_col;
  assign block_row = frame_start ? '0 : next_block_row;
  assign line_start = pixel & (pixel_x == 13'd0);
  assign block_x_wrap = block_x == block_w_m1;
  assign block_y_wrap = block_y == block_h_m1;
  assign last_line = pixel_y == height_m1;

  // Choose the kind of a new frame
  logic        busy_now;
  logic        stats_in_progress;
  logic        cut;
  logic        start_stats;

  assign busy_now = (state != SEQ_IDLE) | copy_taken;
  assign stats_in_progress = in_frame & frame_stats;
  assign cut = frame_start & stats_in_progress;
  assign start_stats = enabled & !busy_now & !stats_in_progress;

  // Classify the pixel in s0
  logic        pixel_in_frame;
  logic        pixel_stats;
  logic        pixel_apply;
  logic        pass_running;
  logic        short_now;
  logic        apply_now;
  logic        start_pass;
  logic        frame_end;
  logic        length_error;
  logic        pixel_stats_ok;

  assign pixel_in_frame = frame_start | in_frame;
  assign pixel_stats = frame_start ? start_stats : frame_stats;
  assign pixel_apply = frame_start ? (start_stats & grid_valid) : frame_apply;
  assign pass_running = vi_start | vi_busy;
  assign short_now = line_start & pixel_in_frame & pixel_apply & pass_running;
  assign apply_now = pixel & pixel_in_frame & pixel_apply & !short_now;
  assign start_pass = line_start & apply_now & !last_line;
  assign frame_end = pixel & s0_eol & pixel_in_frame & last_line;
  assign length_error = pixel & s0_eol & pixel_in_frame & pixel_stats & (pixel_x != width_m1);
  assign pixel_stats_ok = (frame_start | frame_stats_ok) & !length_error;

  // Count pixels, lines and blocks
  logic        pixel_clk;

  ltm_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pixel | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  // The counters saturate so that an overlong line or a stream without a
  // start of frame never wraps back into the frame.
  always_ff @(posedge pixel_clk) begin
    if (!rst_n) begin
      next_x <= '0;
      next_y <= '0;
      next_block_x <= '0;
      next_block_y <= '0;
      next_block_col <= '0;
      next_block_row <= '0;
    end else if (s0_eol) begin
      next_x <= '0;
      next_block_x <= '0;
      next_block_col <= '0;
      next_y <= (pixel_y == 13'h1fff) ? pixel_y : pixel_y + 13'd1;
      next_block_y <= block_y_wrap ? 8'd0 : block_y + 8'd1;
      next_block_row <= block_y_wrap ? block_row + 5'd1 : block_row;
    end else begin
      next_x <= (pixel_x == 13'h1fff) ? pixel_x : pixel_x + 13'd1;
      next_block_x <= block_x_wrap ? 8'd0 : block_x + 8'd1;
      next_block_col <= block_x_wrap ? block_col + 6'd1 : block_col;
      next_y <= pixel_y;
      next_block_y <= block_y;
      next_block_row <= block_row;
    end
  end

  // Track the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      in_frame <= 1'b0;
      frame_stats <= 1'b0;
      frame_apply <= 1'b0;
      frame_stats_ok <= 1'b0;
    end else if (pixel) begin
      started <= started | frame_start;
      in_frame <= pixel_in_frame & !frame_end;
      frame_stats <= pixel_stats;
      frame_apply <= pixel_apply & !short_now;
      frame_stats_ok <= pixel_stats_ok;
    end
  end

  // Register the pixel control for stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_keep <= 1'b0;
      s1_apply <= 1'b0;
      st_valid <= 1'b0;
    end else begin
      s1_keep <= pixel & (started | frame_start);
      s1_apply <= apply_now;
      st_valid <= pixel & pixel_in_frame & pixel_stats & (pixel_x <= width_m1);
    end
  end

  always_ff @(posedge pixel_clk) begin
    if (!rst_n) begin
      st_bc <= '0;
      st_br <= '0;
      st_run_first <= 1'b0;
      st_run_last <= 1'b0;
      st_row_first <= 1'b0;
      st_row_last <= 1'b0;
      st_last_col <= 1'b0;
      st_last_row <= 1'b0;
    end else begin
      st_bc <= block_col;
      st_br <= block_row;
      st_run_first <= block_x == 8'd0;
      st_run_last <= block_x_wrap | (pixel_x == width_m1);
      st_row_first <= block_y == 8'd0;
      st_row_last <= block_y_wrap | last_line;
      st_last_col <= block_col == cols_m1;
      st_last_row <= {1'b0, block_row} == rows_m1;
    end
  end

  // Start the pass of the next line, or of line 0 in a sequence
  logic        line_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vi_start <= 1'b0;
    end else begin
      vi_start <= start_pass | (state == SEQ_LINE0_START & grid_valid & !pass_running);
    end
  end

  ltm_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (start_pass | state == SEQ_LINE0_START | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      vi_line <= '0;
    end else begin
      vi_line <= start_pass ? pixel_y + 13'd1 : 13'd0;
    end
  end

  // Raise the pixel events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_overrun <= 1'b0;
      ev_short_line <= 1'b0;
      ev_line_length <= 1'b0;
    end else begin
      ev_overrun <= frame_start & enabled & (busy_now | cut);
      ev_short_line <= short_now;
      ev_line_length <= length_error;
    end
  end

  // Hold the drain for its full length
  // A last line that stops short of the width ends no block, so the
  // statistics drain early. The drain still lasts 15 cycles, or 17 behind a
  // last block column one pixel wide, so that SEQ_CYCLES follows the geometry.
  logic [16:0] sequence_count;
  logic        drain_long;
  logic        drain_full;

  assign drain_long = geom_cols >= 6'd2 && geom_last_w == 8'd1;
  assign drain_full = sequence_count >= (drain_long ? 17'd17 : 17'd15);

  // Step the sequence
  // The drain also waits for a vertical pass that a short last line left
  // running, because the solver takes the front grid from it.
  always_comb begin
    state_next = state;
    case (state)
      SEQ_IDLE: begin
        if (cut) begin
          state_next = SEQ_COPY_OPEN;
        end else if (frame_end & pixel_stats) begin
          state_next = SEQ_DRAIN;
        end else if (copy_taken) begin
          state_next = SEQ_DERIVE;
        end
      end
      SEQ_DRAIN: begin
        if (st_idle & !pass_running & drain_full) begin
          state_next = SEQ_COPY_OPEN;
        end
      end
      SEQ_COPY_OPEN: begin
        state_next = SEQ_COPY_CLOSE;
      end
      SEQ_COPY_CLOSE: begin
        if (copy_seen | copy_taken) begin
          state_next = SEQ_DERIVE;
        end else if (solve_ok & !settings.freeze) begin
          state_next = SEQ_SOLVE_START;
        end else begin
          state_next = SEQ_LINE0_START;
        end
      end
      SEQ_DERIVE: begin
        if (derive_end & solve_ok & !geometry_changed & geometry_ok & settings.enable & !settings.freeze) begin
          state_next = SEQ_SOLVE_START;
        end else if (derive_end) begin
          state_next = SEQ_LINE0_START;
        end
      end
      SEQ_SOLVE_START: begin
        state_next = SEQ_SOLVE;
      end
      SEQ_SOLVE: begin
        if (sv_done) begin
          state_next = SEQ_SWAP;
        end
      end
      SEQ_SWAP: begin
        state_next = SEQ_LINE0_START;
      end
      SEQ_LINE0_START: begin
        if (!grid_valid) begin
          state_next = SEQ_IDLE;
        end else if (!pass_running) begin
          state_next = SEQ_LINE0_WAIT;
        end
      end
      SEQ_LINE0_WAIT: begin
        if (!pass_running) begin
          state_next = SEQ_IDLE;
        end
      end
      default: begin
        state_next = SEQ_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      sequence_full <= 1'b0;
      solve_ok <= 1'b0;
      copy_seen <= 1'b0;
    end else begin
      state <= state_next;
      if (state == SEQ_IDLE) begin
        sequence_full <= state_next == SEQ_DRAIN;
        solve_ok <= (state_next == SEQ_DRAIN) & pixel_stats_ok;
      end
      copy_seen <= (state == SEQ_COPY_OPEN) & copy_taken;
    end
  end

  // Offer the copy between frames and at the copy step
  // The offer is withdrawn in the cycle of a start of frame, so a copy can
  // never land in the first cycle of a statistics frame.
  assign copy_allowed = rst_n & ((state == SEQ_IDLE & !stats_in_progress & !frame_start) | state == SEQ_COPY_OPEN);

  // Drive the solver and swap the grids
  assign sv_start = state == SEQ_SOLVE_START;
  assign sv_blend = grid_valid;
  assign solver_active = state == SEQ_SOLVE_START | state == SEQ_SOLVE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_sel <= 1'b0;
      grid_valid <= 1'b0;
      enabled <= 1'b0;
      ev_frame_done <= 1'b0;
      ev_geometry <= 1'b0;
    end else begin
      ev_frame_done <= state == SEQ_SWAP;
      ev_geometry <= derive_end & !geometry_ok;
      if (state == SEQ_SWAP) begin
        front_sel <= !front_sel;
        grid_valid <= 1'b1;
      end else if (derive_end & (geometry_changed | !geometry_ok | !settings.enable)) begin
        grid_valid <= 1'b0;
      end
      if (derive_end) begin
        enabled <= geometry_ok & settings.enable;
      end
    end
  end

  // Derive control
  logic        derive_launch;
  logic [3:0]  derive_step;
  logic        divide_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derive_launch <= 1'b0;
      derive_step <= '0;
    end else if (state != SEQ_DERIVE) begin
      derive_launch <= state_next == SEQ_DERIVE;
      derive_step <= '0;
    end else begin
      derive_launch <= divide_done & derive_step != 4'd7;
      if (divide_done) begin
        derive_step <= derive_step + 4'd1;
      end
    end
  end

  assign derive_end = state == SEQ_DERIVE & divide_done & derive_step == 4'd7;

  // Pick the operands of each division
  // Steps 4 to 7 give the reciprocals in the order of their
  // {last_row, last_col} index.
  logic [41:0] dividend;
  logic [15:0] divisor;
  logic [7:0]  factor_w;
  logic [7:0]  factor_h;

  always_comb begin
    factor_w = derive_step[0] ? geom_last_w : settings.block_w;
    factor_h = derive_step[1] ? geom_last_h : settings.block_h;
    case (derive_step)
      4'd0: begin
        dividend = {29'd0, width_m1};
        divisor = {8'd0, settings.block_w};
      end
      4'd1: begin
        dividend = {29'd0, height_m1};
        divisor = {8'd0, settings.block_h};
      end
      4'd2: begin
        dividend = 42'd1 << 17;
        divisor = {8'd0, settings.block_w};
      end
      4'd3: begin
        dividend = 42'd1 << 17;
        divisor = {8'd0, settings.block_h};
      end
      default: begin
        dividend = 42'd1 << 41;
        divisor = factor_w * factor_h;
      end
    endcase
  end

  // Divide
  logic [41:0] quotient;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] remainder;
  /* verilator lint_on UNUSEDSIGNAL */

  ltm_frame_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (derive_launch),
    .dividend  (dividend),
    .divisor   (divisor),
    .done      (divide_done),
    .quotient  (quotient),
    .remainder (remainder)
  );

  // Round the quotients
  // Each rounded value is (floor(2a / b) + 1) >> 1, so the lowest bit of
  // every sum below is dropped, and the remainder of the block count is
  // below 128 whenever the geometry is valid.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [41:0] quotient_plus1;
  logic [17:0] half_plus1;
  logic [10:0] count_plus1;
  logic [7:0]  last_size;
  /* verilator lint_on UNUSEDSIGNAL */

  assign quotient_plus1 = quotient + 42'd1;
  assign half_plus1 = quotient[17:1] + 18'd1;
  assign count_plus1 = quotient[10:0] + 11'd1;
  assign last_size = remainder[7:0] + 8'd1;

  // Store each result as its division ends
  logic        geom_clk;
  logic [4:0]  cols_high;
  logic [4:0]  rows_high;

  ltm_clock_gate u_geom_gate (
    .clk         (clk),
    .enable      ((state == SEQ_DERIVE & divide_done) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (geom_clk)
  );

  always_ff @(posedge geom_clk) begin
    if (!rst_n) begin
      cols_high <= '0;
      rows_high <= '0;
      geom_cols <= '0;
      geom_rows <= '0;
      geom_last_w <= '0;
      geom_last_h <= '0;
      geom_hstep <= '0;
      geom_hstart <= '0;
      geom_vstep <= '0;
      geom_vstart <= '0;
      geom_recip <= '0;
    end else begin
      case (derive_step)
        4'd0: begin
          {cols_high, geom_cols} <= count_plus1;
          geom_last_w <= last_size;
        end
        4'd1: begin
          {rows_high, geom_rows} <= count_plus1;
          geom_last_h <= last_size;
        end
        4'd2: begin
          geom_hstep <= quotient_plus1[16:1];
          geom_hstart <= half_plus1[16:1];
        end
        4'd3: begin
          geom_vstep <= quotient_plus1[16:1];
          geom_vstart <= half_plus1[16:1];
        end
        default: begin
          geom_recip[derive_step[1:0]] <= quotient_plus1[41:1];
        end
      endcase
    end
  end

  // Check the geometry against the specification's limits
  assign geometry_ok = settings.width >= 13'd1 && settings.width <= 13'd4096
                    && settings.height >= 13'd1 && settings.height <= 13'd4096
                    && settings.block_w >= 8'd8 && settings.block_w <= 8'd128
                    && settings.block_h >= 8'd8 && settings.block_h <= 8'd128
                    && {cols_high, geom_cols} <= 11'(GRID_COLS)
                    && {rows_high, geom_rows} <= 11'(ltm_pkg::GRID_ROWS_MAX);

  assign geom = '{
    valid:  enabled,
    cols:   geom_cols,
    rows:   geom_rows,
    last_w: geom_last_w,
    last_h: geom_last_h,
    hstep:  geom_hstep,
    hstart: geom_hstart,
    vstep:  geom_vstep,
    vstart: geom_vstart,
    recip:  geom_recip
  };

  // Compare with the previous copy
  logic        previous_clk;
  logic [12:0] previous_width;
  logic [12:0] previous_height;
  logic [7:0]  previous_block_w;
  logic [7:0]  previous_block_h;
  logic        previous_enable;

  ltm_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      ((derive_launch & derive_step == 4'd0) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (!rst_n) begin
      previous_width <= '0;
      previous_height <= '0;
      previous_block_w <= '0;
      previous_block_h <= '0;
      previous_enable <= 1'b0;
      geometry_changed <= 1'b0;
    end else begin
      previous_width <= settings.width;
      previous_height <= settings.height;
      previous_block_w <= settings.block_w;
      previous_block_h <= settings.block_h;
      previous_enable <= settings.enable;
      geometry_changed <= previous_width != settings.width
                        || previous_height != settings.height
                        || previous_block_w != settings.block_w
                        || previous_block_h != settings.block_h
                        || previous_enable != settings.enable;
    end
  end

  // Measure the end-of-frame sequence
  logic        count_clk;

  ltm_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((state != SEQ_IDLE & sequence_full) | state_next == SEQ_DRAIN | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      sequence_count <= '0;
      seq_cycles <= '0;
    end else if (state == SEQ_IDLE) begin
      sequence_count <= 17'd1;
    end else begin
      if (sequence_count != 17'h1ffff) begin
        sequence_count <= sequence_count + 17'd1;
      end
      if (state_next == SEQ_IDLE) begin
        seq_cycles <= sequence_count;
      end
    end
  end

  // Report the status
  assign st_enabled = enabled;
  assign st_frozen = settings.freeze;
  assign st_grid_valid = grid_valid;
  assign st_busy = state != SEQ_IDLE;
  assign st_cols = geom_cols;
  assign st_rows = geom_rows;

endmodule
