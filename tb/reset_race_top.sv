// Configuration domain and crossing for the reset race check
module reset_race_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        irq,

  // core side of the crossing
  input  logic        copy_allowed,
  output logic        copy_taken,
  output logic        settings_enable,
  input  logic        ev_frame_done,
  input  logic        ev_overrun,
  input  logic        ev_short_line,
  input  logic        ev_line_length,
  input  logic        ev_geometry,
  input  logic        st_enabled,
  input  logic        st_frozen,
  input  logic        st_grid_valid,
  input  logic        st_busy,
  input  logic [5:0]  st_cols,
  input  logic [5:0]  st_rows,
  input  logic [16:0] seq_cycles
);

  import ltm_pkg::*;

  // Reset synchronizers, as at the top level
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

  // Registers
  settings_t   settings_cfg;
  settings_t   settings;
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
    .GRID_COLS (56)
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

  // Crossing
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

  // Bring out one bit of the copy, so that the copied settings keep a reader
  assign settings_enable = settings.enable;

endmodule
