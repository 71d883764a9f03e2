// Concarneau-LTM top level
module ltm #(
  parameter int unsigned GRID_COLS = 56
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // pixel input
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic [11:0] pix_in_r,
  input  logic [11:0] pix_in_g,
  input  logic [11:0] pix_in_b,

  // pixel output
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic [11:0] pix_out_r,
  output logic [11:0] pix_out_g,
  output logic [11:0] pix_out_b,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        irq,

  // scan
  input  logic        scan_en,
  // The chains are stitched in the layout, so the RTL leaves them open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  import ltm_pkg::*;

  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Reset synchronizers

  logic core_rst_n;
  logic cfg_rst_sync_n;

  ltm_reset_sync u_core_rst (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  ltm_reset_sync u_cfg_rst (
    .clk    (cfg_clk),
    .arst_n (cfg_rst_n),
    .rst_n  (cfg_rst_sync_n)
  );

  // ------------------------------------------------------------------
  // Configuration domain

  settings_t   settings_cfg;
  logic        update_set;
  logic        update_pending;
  logic        update_done;
  logic [4:0]  core_events;
  logic        cs_enabled;
  logic        cs_frozen;
  logic        cs_grid_valid;
  logic        cs_busy;
  logic [5:0]  cs_cols;
  logic [5:0]  cs_rows;
  logic [16:0] cs_seq_cycles;
  logic        core_reset_seen;

  ltm_regs #(
    .GRID_COLS (GRID_COLS)
  ) u_regs (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_sync_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .irq             (irq),
    .settings_cfg    (settings_cfg),
    .update_set      (update_set),
    .update_pending  (update_pending),
    .update_done     (update_done),
    .core_events     (core_events),
    .cs_enabled      (cs_enabled),
    .cs_frozen       (cs_frozen),
    .cs_grid_valid   (cs_grid_valid),
    .cs_busy         (cs_busy),
    .cs_cols         (cs_cols),
    .cs_rows         (cs_rows),
    .cs_seq_cycles   (cs_seq_cycles),
    .core_reset_seen (core_reset_seen)
  );

  // ------------------------------------------------------------------
  // Crossing

  settings_t   settings;
  logic        copy_allowed;
  logic        copy_taken;
  logic        ev_frame_done;
  logic        ev_overrun;
  logic        ev_short_line;
  logic        ev_line_length;
  logic        ev_geometry;
  logic        st_enabled;
  logic        st_frozen;
  logic        st_grid_valid;
  logic        st_busy;
  logic [5:0]  st_cols;
  logic [5:0]  st_rows;
  logic [16:0] seq_cycles;

  ltm_cfg_cdc u_cdc (
    .scan_en         (scan_en),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_sync_n),
    .rst_n_pin       (rst_n),
    .settings_cfg    (settings_cfg),
    .update_set      (update_set),
    .update_pending  (update_pending),
    .update_done     (update_done),
    .core_events     (core_events),
    .cs_enabled      (cs_enabled),
    .cs_frozen       (cs_frozen),
    .cs_grid_valid   (cs_grid_valid),
    .cs_busy         (cs_busy),
    .cs_cols         (cs_cols),
    .cs_rows         (cs_rows),
    .cs_seq_cycles   (cs_seq_cycles),
    .core_reset_seen (core_reset_seen),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_rst_n_pin   (cfg_rst_n),
    .copy_allowed    (copy_allowed),
    .copy_taken      (copy_taken),
    .settings        (settings),
    .ev_frame_done   (ev_frame_done),
    .ev_overrun      (ev_overrun),
    .ev_short_line   (ev_short_line),
    .ev_line_length  (ev_line_length),
    .ev_geometry     (ev_geometry),
    .st_enabled      (st_enabled),
    .st_frozen       (st_frozen),
    .st_grid_valid   (st_grid_valid),
    .st_busy         (st_busy),
    .st_cols         (st_cols),
    .st_rows         (st_rows),
    .seq_cycles      (seq_cycles)
  );

  // ------------------------------------------------------------------
  // Frame control

  logic        s0_valid;
  logic        s0_sof;
  logic        s0_eol;
  logic [11:0] s0_r;
  logic [11:0] s0_g;
  logic [11:0] s0_b;
  logic        s1_keep;
  logic        s1_apply;
  geom_t       geom;
  logic        front_sel;
  logic        solver_active;
  logic        st_valid;
  logic [5:0]  st_bc;
  logic        st_run_first;
  logic        st_run_last;
  logic        st_row_first;
  logic        st_row_last;
  logic [4:0]  st_br;
  logic        st_last_col;
  logic        st_last_row;
  logic        st_idle;
  logic        sv_start;
  logic        sv_blend;
  logic        sv_done;
  logic        vi_start;
  logic [12:0] vi_line;
  logic        vi_busy;

  ltm_frame #(
    .GRID_COLS (GRID_COLS)
  ) u_frame (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s0_valid       (s0_valid),
    .s0_sof         (s0_sof),
    .s0_eol         (s0_eol),
    .s1_keep        (s1_keep),
    .s1_apply       (s1_apply),
    .settings       (settings),
    .copy_taken     (copy_taken),
    .copy_allowed   (copy_allowed),
    .geom           (geom),
    .front_sel      (front_sel),
    .solver_active  (solver_active),
    .st_valid       (st_valid),
    .st_bc          (st_bc),
    .st_run_first   (st_run_first),
    .st_run_last    (st_run_last),
    .st_row_first   (st_row_first),
    .st_row_last    (st_row_last),
    .st_br          (st_br),
    .st_last_col    (st_last_col),
    .st_last_row    (st_last_row),
    .st_idle        (st_idle),
    .sv_start       (sv_start),
    .sv_blend       (sv_blend),
    .sv_done        (sv_done),
    .vi_start       (vi_start),
    .vi_line        (vi_line),
    .vi_busy        (vi_busy),
    .ev_frame_done  (ev_frame_done),
    .ev_overrun     (ev_overrun),
    .ev_short_line  (ev_short_line),
    .ev_line_length (ev_line_length),
    .ev_geometry    (ev_geometry),
    .st_enabled     (st_enabled),
    .st_frozen      (st_frozen),
    .st_grid_valid  (st_grid_valid),
    .st_busy        (st_busy),
    .st_cols        (st_cols),
    .st_rows        (st_rows),
    .seq_cycles     (seq_cycles)
  );

  // ------------------------------------------------------------------
  // Statistics

  logic         sums_ren;
  logic [5:0]   sums_raddr;
  logic [63:0]  sums_rdata;
  logic         sums_wen;
  logic [5:0]   sums_waddr;
  logic [63:0]  sums_wdata;
  logic         mv_we;
  logic [7:0]   stats_mv_addr;
  logic [127:0] mean_wdata;
  logic [127:0] var_wdata;

  ltm_stats #(
    .GRID_COLS (GRID_COLS)
  ) u_stats (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .s0_r         (s0_r),
    .s0_g         (s0_g),
    .s0_b         (s0_b),
    .st_valid     (st_valid),
    .st_bc        (st_bc),
    .st_run_first (st_run_first),
    .st_run_last  (st_run_last),
    .st_row_first (st_row_first),
    .st_row_last  (st_row_last),
    .st_br        (st_br),
    .st_last_col  (st_last_col),
    .st_last_row  (st_last_row),
    .geom         (geom),
    .block_w      (settings.block_w),
    .block_h      (settings.block_h),
    .sums_ren     (sums_ren),
    .sums_raddr   (sums_raddr),
    .sums_rdata   (sums_rdata),
    .sums_wen     (sums_wen),
    .sums_waddr   (sums_waddr),
    .sums_wdata   (sums_wdata),
    .mv_we        (mv_we),
    .mv_addr      (stats_mv_addr),
    .mean_wdata   (mean_wdata),
    .var_wdata    (var_wdata),
    .st_idle      (st_idle)
  );

  ltm_rf_64x64 u_sums (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (sums_ren),
    .raddr   (sums_raddr),
    .rdata   (sums_rdata),
    .wen     (sums_wen),
    .waddr   (sums_waddr),
    .wdata   (sums_wdata)
  );

  // ------------------------------------------------------------------
  // Solver

  logic         mv_re;
  logic [7:0]   solver_mv_addr;
  logic [127:0] mean_rdata;
  logic [127:0] var_rdata;
  logic         front_re;
  logic [7:0]   front_addr;
  logic [127:0] front_rdata;
  logic         back_ce;
  logic         back_we;
  logic [7:0]   back_addr;
  logic [127:0] back_wdata;
  logic [127:0] back_rdata;

  ltm_solver #(
    .GRID_COLS (GRID_COLS)
  ) u_solver (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .sv_start    (sv_start),
    .sv_blend    (sv_blend),
    .sv_done     (sv_done),
    .geom        (geom),
    .settings    (settings),
    .mv_re       (mv_re),
    .mv_addr     (solver_mv_addr),
    .mean_rdata  (mean_rdata),
    .var_rdata   (var_rdata),
    .front_re    (front_re),
    .front_addr  (front_addr),
    .front_rdata (front_rdata),
    .back_ce     (back_ce),
    .back_we     (back_we),
    .back_addr   (back_addr),
    .back_wdata  (back_wdata),
    .back_rdata  (back_rdata)
  );

  // ------------------------------------------------------------------
  // Statistics memories

  logic       mv_ce;
  logic       mv_write;
  logic [7:0] mv_addr;

  // Give the solver the read port while it runs, else the statistics
  assign mv_ce    = solver_active ? mv_re : mv_we;
  assign mv_write = solver_active ? 1'b0 : mv_we;
  assign mv_addr  = solver_active ? solver_mv_addr : stats_mv_addr;

`ifdef LTM_WIDE_STATS
  // One 256x256 SRAM holds both: the mean in bits 127:0 of a word and the
  // variance of the same blocks in bits 255:128
  logic [255:0] mv_rdata;

  ltm_sram_256x256 u_mv (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mv_ce),
    .we      (mv_write),
    .addr    (mv_addr),
    .wdata   ({var_wdata, mean_wdata}),
    .rdata   (mv_rdata)
  );

  assign mean_rdata = mv_rdata[127:0];
  assign var_rdata  = mv_rdata[255:128];
`else
  ltm_sram_256x128 u_mean (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mv_ce),
    .we      (mv_write),
    .addr    (mv_addr),
    .wdata   (mean_wdata),
    .rdata   (mean_rdata)
  );

  ltm_sram_256x128 u_var (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mv_ce),
    .we      (mv_write),
    .addr    (mv_addr),
    .wdata   (var_wdata),
    .rdata   (var_rdata)
  );
`endif

  // ------------------------------------------------------------------
  // Grid memories

  logic         grid_re;
  logic [7:0]   grid_addr;
  logic         front_ce;
  logic [7:0]   front_addr_mux;
  logic         back_ce_mux;
  logic         grid0_ce;
  logic         grid0_we;
  logic [7:0]   grid0_addr;
  logic [127:0] grid0_rdata;
  logic         grid1_ce;
  logic         grid1_we;
  logic [7:0]   grid1_addr;
  logic [127:0] grid1_rdata;

  // Share the front grid between the solver and the interpolator
  assign front_ce       = solver_active ? front_re : grid_re;
  assign front_addr_mux = solver_active ? front_addr : grid_addr;
  assign back_ce_mux    = back_ce & solver_active;

  // Steer front and back to the two macros
  assign grid0_ce   = front_sel ? back_ce_mux : front_ce;
  assign grid0_we   = front_sel ? back_we : 1'b0;
  assign grid0_addr = front_sel ? back_addr : front_addr_mux;
  assign grid1_ce   = front_sel ? front_ce : back_ce_mux;
  assign grid1_we   = front_sel ? 1'b0 : back_we;
  assign grid1_addr = front_sel ? front_addr_mux : back_addr;

  assign front_rdata = front_sel ? grid1_rdata : grid0_rdata;
  assign back_rdata  = front_sel ? grid0_rdata : grid1_rdata;

  ltm_sram_256x128 u_grid0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (grid0_ce),
    .we      (grid0_we),
    .addr    (grid0_addr),
    .wdata   (back_wdata),
    .rdata   (grid0_rdata)
  );

  ltm_sram_256x128 u_grid1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (grid1_ce),
    .we      (grid1_we),
    .addr    (grid1_addr),
    .wdata   (back_wdata),
    .rdata   (grid1_rdata)
  );

  // ------------------------------------------------------------------
  // Vertical interpolator and line buffer

  logic        lbuf_wen;
  logic [6:0]  lbuf_waddr;
  logic [63:0] lbuf_wdata;
  logic        lbuf_ren;
  logic [6:0]  lbuf_raddr;
  logic [63:0] lbuf_rdata;
  logic [2:0][49:0] vp_head;

  ltm_vinterp #(
    .GRID_COLS (GRID_COLS)
  ) u_vinterp (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .vi_start   (vi_start),
    .vi_line    (vi_line),
    .vi_busy    (vi_busy),
    .geom       (geom),
    .margin     (settings.margin),
    .grid_re    (grid_re),
    .grid_addr  (grid_addr),
    .grid_rdata (front_rdata),
    .lbuf_wen   (lbuf_wen),
    .lbuf_waddr (lbuf_waddr),
    .lbuf_wdata (lbuf_wdata),
    .vp_head    (vp_head)
  );

  ltm_rf_128x64 u_lbuf (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (lbuf_ren),
    .raddr   (lbuf_raddr),
    .rdata   (lbuf_rdata),
    .wen     (lbuf_wen),
    .waddr   (lbuf_waddr),
    .wdata   (lbuf_wdata)
  );

  // ------------------------------------------------------------------
  // Pixel pipeline

  ltm_pixel #(
    .GRID_COLS (GRID_COLS)
  ) u_pixel (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pix_in_valid  (pix_in_valid),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_in_r      (pix_in_r),
    .pix_in_g      (pix_in_g),
    .pix_in_b      (pix_in_b),
    .s0_valid      (s0_valid),
    .s0_sof        (s0_sof),
    .s0_eol        (s0_eol),
    .s0_r          (s0_r),
    .s0_g          (s0_g),
    .s0_b          (s0_b),
    .s1_keep       (s1_keep),
    .s1_apply      (s1_apply),
    .geom          (geom),
    .lbuf_ren      (lbuf_ren),
    .lbuf_raddr    (lbuf_raddr),
    .lbuf_rdata    (lbuf_rdata),
    .vp_head       (vp_head),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_r     (pix_out_r),
    .pix_out_g     (pix_out_g),
    .pix_out_b     (pix_out_b)
  );

endmodule
