// Settings and status crossing
module ltm_cfg_cdc (
  input  logic                 scan_en,

  // configuration side
  input  logic                 cfg_clk,
  input  logic                 cfg_rst_n,
  input  logic                 rst_n_pin,
  input  ltm_pkg::settings_t   settings_cfg,
  input  logic                 update_set,
  output logic                 update_pending,
  output logic                 update_done,
  output logic [4:0]           core_events,
  output logic                 cs_enabled,
  output logic                 cs_frozen,
  output logic                 cs_grid_valid,
  output logic                 cs_busy,
  output logic [5:0]           cs_cols,
  output logic [5:0]           cs_rows,
  output logic [16:0]          cs_seq_cycles,
  output logic                 core_reset_seen,

  // core side
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cfg_rst_n_pin,
  input  logic                 copy_allowed,
  output logic                 copy_taken,
  output ltm_pkg::settings_t   settings,
  input  logic                 ev_frame_done,
  input  logic                 ev_overrun,
  input  logic                 ev_short_line,
  input  logic                 ev_line_length,
  input  logic                 ev_geometry,
  input  logic                 st_enabled,
  input  logic                 st_frozen,
  input  logic                 st_grid_valid,
  input  logic                 st_busy,
  input  logic [5:0]           st_cols,
  input  logic [5:0]           st_rows,
  input  logic [16:0]          seq_cycles
);

  localparam int unsigned SNAPSHOT_WIDTH = 1 + 5 + 1 + 1 + 1 + 6 + 6 + 17;

  // Synchronize the other domain's reset
  logic core_rst_n_cfg;
  logic cfg_rst_n_core;

  ltm_reset_sync u_core_rst_cfg (
    .clk    (cfg_clk),
    .arst_n (rst_n_pin),
    .rst_n  (core_rst_n_cfg)
  );

  ltm_reset_sync u_cfg_rst_core (
    .clk    (clk),
    .arst_n (cfg_rst_n_pin),
    .rst_n  (cfg_rst_n_core)
  );

  // Each copy above falls asynchronously with its pin, so exactly one
  // flip-flop samples it: core_live in the configuration domain and
  // cfg_rst_n_core_q in the core. All other logic takes these registered
  // copies, and the edge detectors compare them with one more register, so
  // that every flip-flop that acts on a reset sees the same value at an edge.
  logic core_live;
  logic core_live_q;
  logic cfg_rst_n_core_q;
  logic cfg_rst_n_core_q2;

  // core_live starts low, so that a core reset still held when the
  // configuration domain leaves its own reset, as at power-up, sets no event.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      core_live   <= 1'b0;
      core_live_q <= 1'b0;
    end else begin
      core_live   <= core_rst_n_cfg;
      core_live_q <= core_live;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rst_n_core_q  <= 1'b0;
      cfg_rst_n_core_q2 <= 1'b0;
    end else begin
      cfg_rst_n_core_q  <= cfg_rst_n_core;
      cfg_rst_n_core_q2 <= cfg_rst_n_core_q;
    end
  end

  // Synchronize the handshake levels
  logic update_req;
  logic update_ack;
  logic update_req_sync;
  logic update_ack_sync;
  logic status_req;
  logic status_ack;
  logic status_req_sync;
  logic status_ack_sync;

  ltm_sync u_update_req_sync (
    .clk      (clk),
    .async_in (update_req),
    .sync_out (update_req_sync)
  );

  ltm_sync u_update_ack_sync (
    .clk      (cfg_clk),
    .async_in (update_ack),
    .sync_out (update_ack_sync)
  );

  ltm_sync u_status_req_sync (
    .clk      (cfg_clk),
    .async_in (status_req),
    .sync_out (status_req_sync)
  );

  ltm_sync u_status_ack_sync (
    .clk      (clk),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  // ------------------------------------------------------------------
  // Settings request, configuration side

  logic update_complete;

  // Block completion while the core is in reset, so that an update still
  // pending when the core reset asserts is taken again after it. The term
  // takes the registered core reset copy, so that UPDATE_DONE, the pending
  // flag and the request all see the same value at an edge.
  assign update_complete = update_req & update_ack_sync & core_live;

  // Track the pending update
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      update_pending <= 1'b0;
    end else if (update_set) begin
      update_pending <= 1'b1;
    end else if (update_complete) begin
      update_pending <= 1'b0;
    end
  end

  // Raise the request once the previous acknowledge has dropped.
  // The request also drops while the core is in reset, and rises
  // again for the same pending update afterwards.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n || !core_live) begin
      update_req <= 1'b0;
    end else if (update_complete) begin
      update_req <= 1'b0;
    end else if (update_pending && !update_ack_sync) begin
      update_req <= 1'b1;
    end
  end

  assign update_done = update_complete;

  // ------------------------------------------------------------------
  // Settings copy, core side

  logic update_armed;
  logic copy_load;
  logic copy_clk;

  // Take a request only after it was seen low following either reset,
  // so that a request left over from before a reset is never taken.
  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_rst_n_core_q) begin
      update_armed <= 1'b0;
    end else if (!update_req_sync) begin
      update_armed <= 1'b1;
    end
  end

  assign copy_load = update_req_sync & ~update_ack & update_armed & copy_allowed;

  // Acknowledge the copy
  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_rst_n_core_q) begin
      update_ack <= 1'b0;
    end else if (copy_load) begin
      update_ack <= 1'b1;
    end else if (!update_req_sync) begin
      update_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_taken <= 1'b0;
    end else begin
      copy_taken <= copy_load;
    end
  end

  ltm_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // Load the settings copy, held by the configuration side while the request is up
  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      settings <= '0;
    end else begin
      settings <= settings_cfg;
    end
  end

  // ------------------------------------------------------------------
  // Status snapshot, core side

  logic [4:0]                event_pulses;
  logic [4:0]                events_unsent;
  logic                      cfg_reset_start;
  logic [2:0]                settle_count;
  logic                      status_settled;
  logic                      status_send;
  logic                      snapshot_clk;
  logic [SNAPSHOT_WIDTH-1:0] snapshot_core;

  assign event_pulses = {ev_geometry, ev_line_length, ev_short_line, ev_overrun, ev_frame_done};

  // Drop the events gathered before a configuration reset, which clears
  // EVENTS anyway. Events during the reset are kept and sent after it.
  assign cfg_reset_start = cfg_rst_n_core_q2 & ~cfg_rst_n_core_q;

  // Hold the first snapshot after a core reset for seven cycles, longer
  // than a cfg_clk period. A reset pulse shorter than that can otherwise
  // release the core before the configuration side has blocked a request
  // left over from before it, and the new snapshot would change under it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!status_settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign status_settled = &settle_count;

  assign status_send = ~status_req & ~status_ack_sync & status_settled & cfg_rst_n_core_q;

  // Send a new snapshot once the last one is acknowledged
  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_rst_n_core_q) begin
      status_req <= 1'b0;
    end else if (status_send) begin
      status_req <= 1'b1;
    end else if (status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

  // Accumulate event pulses between snapshots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_unsent <= '0;
    end else if (status_send || cfg_reset_start) begin
      events_unsent <= event_pulses;
    end else begin
      events_unsent <= events_unsent | event_pulses;
    end
  end

  ltm_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (status_send),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // Capture the snapshot. It has no reset on purpose: a core reset must
  // not change it while the configuration side may still be sampling it,
  // and it is always loaded before its request rises.
  always_ff @(posedge snapshot_clk) begin
    snapshot_core <= {st_frozen, events_unsent, st_enabled, st_grid_valid, st_busy, st_cols, st_rows, seq_cycles};
  end

  // ------------------------------------------------------------------
  // Status snapshot, configuration side

  logic                      status_take;
  logic                      status_clk;
  logic [SNAPSHOT_WIDTH-1:0] snapshot_cfg;
  logic                      events_fresh;
  logic [4:0]                events_cfg;

  assign status_take = status_req_sync & ~status_ack & core_live;

  // Acknowledge the snapshot
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n || !core_live) begin
      status_ack <= 1'b0;
    end else if (status_take) begin
      status_ack <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack <= 1'b0;
    end
  end

  ltm_clock_gate u_status_gate (
    .clk         (cfg_clk),
    .enable      (status_take | ~cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // Copy the snapshot, held while the request is up
  always_ff @(posedge status_clk) begin
    if (!cfg_rst_n) begin
      snapshot_cfg <= '0;
    end else begin
      snapshot_cfg <= snapshot_core;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      events_fresh <= 1'b0;
    end else begin
      events_fresh <= status_take;
    end
  end

  // Unpack the status for the registers
  assign cs_frozen     = snapshot_cfg[37];
  assign events_cfg    = snapshot_cfg[36:32];
  assign cs_enabled    = snapshot_cfg[31];
  assign cs_grid_valid = snapshot_cfg[30];
  assign cs_busy       = snapshot_cfg[29];
  assign cs_cols       = snapshot_cfg[28:23];
  assign cs_rows       = snapshot_cfg[22:17];
  assign cs_seq_cycles = snapshot_cfg[16:0];
  assign core_events   = events_cfg & {5{events_fresh}};

  // Flag a new core reset
  assign core_reset_seen = core_live_q & ~core_live;

endmodule
