diff -ru a/rtl/ltm.sv b/rtl/ltm.sv
--- a/rtl/ltm.sv
+++ b/rtl/ltm.sv
@@ -72,6 +72,7 @@
   logic        update_done;
   logic [4:0]  core_events;
   logic        cs_enabled;
+  logic        cs_frozen;
   logic        cs_grid_valid;
   logic        cs_busy;
   logic [5:0]  cs_cols;
@@ -98,6 +99,7 @@
     .update_done     (update_done),
     .core_events     (core_events),
     .cs_enabled      (cs_enabled),
+    .cs_frozen       (cs_frozen),
     .cs_grid_valid   (cs_grid_valid),
     .cs_busy         (cs_busy),
     .cs_cols         (cs_cols),
@@ -118,6 +120,7 @@
   logic        ev_line_length;
   logic        ev_geometry;
   logic        st_enabled;
+  logic        st_frozen;
   logic        st_grid_valid;
   logic        st_busy;
   logic [5:0]  st_cols;
@@ -135,6 +138,7 @@
     .update_done     (update_done),
     .core_events     (core_events),
     .cs_enabled      (cs_enabled),
+    .cs_frozen       (cs_frozen),
     .cs_grid_valid   (cs_grid_valid),
     .cs_busy         (cs_busy),
     .cs_cols         (cs_cols),
@@ -153,6 +157,7 @@
     .ev_line_length  (ev_line_length),
     .ev_geometry     (ev_geometry),
     .st_enabled      (st_enabled),
+    .st_frozen       (st_frozen),
     .st_grid_valid   (st_grid_valid),
     .st_busy         (st_busy),
     .st_cols         (st_cols),
@@ -230,6 +235,7 @@
     .ev_line_length (ev_line_length),
     .ev_geometry    (ev_geometry),
     .st_enabled     (st_enabled),
+    .st_frozen      (st_frozen),
     .st_grid_valid  (st_grid_valid),
     .st_busy        (st_busy),
     .st_cols        (st_cols),
diff -ru a/rtl/ltm_cfg_cdc.sv b/rtl/ltm_cfg_cdc.sv
--- a/rtl/ltm_cfg_cdc.sv
+++ b/rtl/ltm_cfg_cdc.sv
@@ -12,6 +12,7 @@
   output logic                 update_done,
   output logic [4:0]           core_events,
   output logic                 cs_enabled,
+  output logic                 cs_frozen,
   output logic                 cs_grid_valid,
   output logic                 cs_busy,
   output logic [5:0]           cs_cols,
@@ -32,6 +33,7 @@
   input  logic                 ev_line_length,
   input  logic                 ev_geometry,
   input  logic                 st_enabled,
+  input  logic                 st_frozen,
   input  logic                 st_grid_valid,
   input  logic                 st_busy,
   input  logic [5:0]           st_cols,
@@ -39,7 +41,7 @@
   input  logic [16:0]          seq_cycles
 );
 
-  localparam int unsigned SNAPSHOT_WIDTH = 5 + 1 + 1 + 1 + 6 + 6 + 17;
+  localparam int unsigned SNAPSHOT_WIDTH = 1 + 5 + 1 + 1 + 1 + 6 + 6 + 17;
 
   // Synchronize the other domain's reset
   logic core_rst_n_cfg;
@@ -257,7 +259,7 @@
   // not change it while the configuration side may still be sampling it,
   // and it is always loaded before its request rises.
   always_ff @(posedge snapshot_clk) begin
-    snapshot_core <= {events_unsent, st_enabled, st_grid_valid, st_busy, st_cols, st_rows, seq_cycles};
+    snapshot_core <= {st_frozen, events_unsent, st_enabled, st_grid_valid, st_busy, st_cols, st_rows, seq_cycles};
   end
 
   // ------------------------------------------------------------------
@@ -319,7 +321,8 @@
   end
 
   // Unpack the status for the registers
-  assign events_cfg    = snapshot_cfg[SNAPSHOT_WIDTH-1 -: 5];
+  assign cs_frozen     = snapshot_cfg[37];
+  assign events_cfg    = snapshot_cfg[36:32];
   assign cs_enabled    = snapshot_cfg[31];
   assign cs_grid_valid = snapshot_cfg[30];
   assign cs_busy       = snapshot_cfg[29];
diff -ru a/rtl/ltm_frame.sv b/rtl/ltm_frame.sv
--- a/rtl/ltm_frame.sv
+++ b/rtl/ltm_frame.sv
@@ -16,7 +16,7 @@
   output logic                s1_apply,
 
   // settings copy
-  // Only the enable and the geometry fields are read here.
+  // Only the enable, freeze and geometry fields are read here.
   /* verilator lint_off UNUSEDSIGNAL */
   input  ltm_pkg::settings_t  settings,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -59,6 +59,7 @@
 
   // status
   output logic                st_enabled,
+  output logic                st_frozen,
   output logic                st_grid_valid,
   output logic                st_busy,
   output logic [5:0]          st_cols,
@@ -358,14 +359,14 @@
       SEQ_COPY_CLOSE: begin
         if (copy_seen | copy_taken) begin
           state_next = SEQ_DERIVE;
-        end else if (solve_ok) begin
+        end else if (solve_ok & !settings.freeze) begin
           state_next = SEQ_SOLVE_START;
         end else begin
           state_next = SEQ_LINE0_START;
         end
       end
       SEQ_DERIVE: begin
-        if (derive_end & solve_ok & !geometry_changed & geometry_ok & settings.enable) begin
+        if (derive_end & solve_ok & !geometry_changed & geometry_ok & settings.enable & !settings.freeze) begin
           state_next = SEQ_SOLVE_START;
         end else if (derive_end) begin
           state_next = SEQ_LINE0_START;
@@ -675,6 +676,7 @@
 
   // Report the status
   assign st_enabled = enabled;
+  assign st_frozen = settings.freeze;
   assign st_grid_valid = grid_valid;
   assign st_busy = state != SEQ_IDLE;
   assign st_cols = geom_cols;
diff -ru a/rtl/ltm_pkg.sv b/rtl/ltm_pkg.sv
--- a/rtl/ltm_pkg.sv
+++ b/rtl/ltm_pkg.sv
@@ -8,6 +8,7 @@
 
   // settings as written in the configuration domain
   typedef struct packed {
+    logic              freeze;
     logic              enable;
     logic [12:0]       width;
     logic [12:0]       height;
diff -ru a/rtl/ltm_regs.sv b/rtl/ltm_regs.sv
--- a/rtl/ltm_regs.sv
+++ b/rtl/ltm_regs.sv
@@ -25,6 +25,7 @@
   input  logic               update_done,
   input  logic [4:0]         core_events,
   input  logic               cs_enabled,
+  input  logic               cs_frozen,
   input  logic               cs_grid_valid,
   input  logic               cs_busy,
   input  logic [5:0]         cs_cols,
@@ -33,7 +34,7 @@
   input  logic               core_reset_seen
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C54_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h4C54_4D02;
   localparam int unsigned TONE_POINTS = 33;
   localparam int unsigned STRENGTH_POINTS = 17;
 
@@ -128,6 +129,7 @@
   // Settings registers
 
   logic        enable;
+  logic        freeze;
   logic [12:0] width;
   logic [12:0] height;
   logic [7:0]  block_w;
@@ -160,6 +162,14 @@
     end
   end
 
+  always_ff @(posedge cfg_clk) begin
+    if (!settings_rst_n) begin
+      freeze <= 1'b0;
+    end else if (settings_write && hit_ctrl) begin
+      freeze <= reg_wdata[2];
+    end
+  end
+
   ltm_clock_gate u_image_gate (
     .clk         (cfg_clk),
     .enable      ((settings_write & hit_image) | ~settings_rst_n),
@@ -290,6 +300,7 @@
   // Pack the settings for the crossing
   always_comb begin
     settings_cfg           = '0;
+    settings_cfg.freeze    = freeze;
     settings_cfg.enable    = enable;
     settings_cfg.width     = width;
     settings_cfg.height    = height;
@@ -374,8 +385,8 @@
     end else begin
       case (word)
         ADDR_ID:         read_value = ID_VALUE;
-        ADDR_CTRL:       read_value[1:0] = {update_pending, enable};
-        ADDR_STATUS:     read_value = {10'd0, cs_rows, 2'd0, cs_cols, 5'd0, cs_busy, cs_grid_valid, cs_enabled};
+        ADDR_CTRL:       read_value[2:0] = {freeze, update_pending, enable};
+        ADDR_STATUS:     read_value = {10'd0, cs_rows, 2'd0, cs_cols, 4'd0, cs_frozen, cs_busy, cs_grid_valid, cs_enabled};
         ADDR_EVENTS:     read_value[10:0] = {events[7:5], 3'd0, events[4:0]};
         ADDR_IRQ_ENABLE: read_value[10:0] = {irq_enable[7:5], 3'd0, irq_enable[4:0]};
         ADDR_SEQ_CYCLES: read_value[16:0] = cs_seq_cycles;
