// Configuration registers
module ltm_regs #(
  parameter int unsigned GRID_COLS = 48
) (
  input  logic               cfg_clk,
  input  logic               cfg_rst_n,
  input  logic               scan_en,

  // register port
  input  logic               reg_req,
  input  logic               reg_write,
  // Address bits 1:0 and write data bits 31:29 select nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,
  output logic               irq,

  // settings crossing
  output ltm_pkg::settings_t settings_cfg,
  output logic               update_set,
  input  logic               update_pending,
  input  logic               update_done,
  input  logic [4:0]         core_events,
  input  logic               cs_enabled,
  input  logic               cs_frozen,
  input  logic               cs_grid_valid,
  input  logic               cs_busy,
  input  logic [5:0]         cs_cols,
  input  logic [5:0]         cs_rows,
  input  logic [16:0]        cs_seq_cycles,
  input  logic               core_reset_seen
);

  localparam logic [31:0] ID_VALUE = 32'h4C54_4D02;
  localparam int unsigned TONE_POINTS = 33;
  localparam int unsigned STRENGTH_POINTS = 17;

  // Word addresses
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_STATUS     = 10'h002;
  localparam logic [9:0] ADDR_EVENTS     = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_SEQ_CYCLES = 10'h005;
  localparam logic [9:0] ADDR_PARAMS     = 10'h006;
  localparam logic [9:0] ADDR_IMAGE      = 10'h008;
  localparam logic [9:0] ADDR_BLOCK      = 10'h009;
  localparam logic [9:0] ADDR_SMOOTH     = 10'h00A;
  localparam logic [9:0] ADDR_TEMPORAL   = 10'h00B;
  localparam logic [9:0] ADDR_MARGIN     = 10'h00C;
  localparam logic [3:0] PAGE_TONE       = 4'h1;
  localparam logic [3:0] PAGE_STRENGTH   = 4'h2;

  localparam logic [5:0] PARAM_COLS    = 6'(GRID_COLS);
  localparam logic [5:0] PARAM_ROWS    = 6'(ltm_pkg::GRID_ROWS_MAX);
  localparam logic [4:0] PARAM_LATENCY = 5'(ltm_pkg::LATENCY);

  // ------------------------------------------------------------------
  // Settings reset

  logic settings_rst_pipe;
  logic settings_rst_n;

  // Delay the reset by two cycles for the settings. The request to the
  // core drops at the first edge of a configuration reset, and the data
  // it qualifies must stay put until the core can no longer sample it.
  // On release, the port waits for this reset to end as well.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      settings_rst_pipe <= 1'b0;
    end else begin
      settings_rst_pipe <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    settings_rst_n <= settings_rst_pipe;
  end

  // ------------------------------------------------------------------
  // Transfer decode

  logic       take;
  logic       take_write;
  logic [9:0] word;
  logic [5:0] index;
  logic       hit_ctrl;
  logic       hit_events;
  logic       hit_irq_enable;
  logic       hit_image;
  logic       hit_block;
  logic       hit_smooth;
  logic       hit_temporal;
  logic       hit_margin;
  logic       hit_tone;
  logic       hit_strength;
  logic       hit_setting;
  logic       settings_write;

  // Take a request at any edge with the acknowledge low and the settings out of reset
  assign take = reg_req & ~reg_ack & cfg_rst_n & settings_rst_n;
  assign take_write = take & reg_write;

  assign word  = reg_addr[11:2];
  assign index = reg_addr[7:2];

  assign hit_ctrl       = word == ADDR_CTRL;
  assign hit_events     = word == ADDR_EVENTS;
  assign hit_irq_enable = word == ADDR_IRQ_ENABLE;
  assign hit_image      = word == ADDR_IMAGE;
  assign hit_block      = word == ADDR_BLOCK;
  assign hit_smooth     = word == ADDR_SMOOTH;
  assign hit_temporal   = word == ADDR_TEMPORAL;
  assign hit_margin     = word == ADDR_MARGIN;
  assign hit_tone       = reg_addr[11:8] == PAGE_TONE && index < 6'(TONE_POINTS);
  assign hit_strength   = reg_addr[11:8] == PAGE_STRENGTH && index < 6'(STRENGTH_POINTS);

  assign hit_setting = hit_ctrl | hit_image | hit_block | hit_smooth | hit_temporal | hit_margin | hit_tone | hit_strength;

  // Discard settings and CTRL writes while an update is pending
  assign settings_write = take_write & ~update_pending;

  assign update_set = settings_write & hit_ctrl & reg_wdata[1];

  // ------------------------------------------------------------------
  // Settings registers

  logic        enable;
  logic        freeze;
  logic [12:0] width;
  logic [12:0] height;
  logic [7:0]  block_w;
  logic [7:0]  block_h;
  logic [2:0]  passes_m1;
  logic [8:0]  smooth;
  logic [8:0]  temporal;
  logic [15:0] margin;
  logic [15:0] tone [TONE_POINTS];
  logic [8:0]  strength [STRENGTH_POINTS];
  logic [8:0]  smooth_in;
  logic [8:0]  temporal_in;
  logic [8:0]  strength_in;
  logic        image_clk;
  logic        block_clk;
  logic        smooth_clk;
  logic        temporal_clk;
  logic        margin_clk;

  // Saturate the weights at 256
  assign smooth_in   = reg_wdata[24] ? 9'd256 : reg_wdata[24:16];
  assign temporal_in = reg_wdata[8] ? 9'd256 : reg_wdata[8:0];
  assign strength_in = reg_wdata[8] ? 9'd256 : reg_wdata[8:0];

  always_ff @(posedge cfg_clk) begin
    if (!settings_rst_n) begin
      enable <= 1'b0;
    end else if (settings_write && hit_ctrl) begin
      enable <= reg_wdata[0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!settings_rst_n) begin
      freeze <= 1'b0;
    end else if (settings_write && hit_ctrl) begin
      freeze <= reg_wdata[2];
    end
  end

  ltm_clock_gate u_image_gate (
    .clk         (cfg_clk),
    .enable      ((settings_write & hit_image) | ~settings_rst_n),
    .test_enable (scan_en),
    .gated_clk   (image_clk)
  );

  always_ff @(posedge image_clk) begin
    if (!settings_rst_n) begin
      width  <= 13'd1920;
      height <= 13'd1080;
    end else begin
      width  <= reg_wdata[12:0];
      height <= reg_wdata[28:16];
    end
  end

  ltm_clock_gate u_block_gate (
    .clk         (cfg_clk),
    .enable      ((settings_write & hit_block) | ~settings_rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (!settings_rst_n) begin
      block_w <= 8'd64;
      block_h <= 8'd64;
    end else begin
      block_w <= reg_wdata[7:0];
      block_h <= reg_wdata[23:16];
    end
  end

  ltm_clock_gate u_smooth_gate (
    .clk         (cfg_clk),
    .enable      ((settings_write & hit_smooth) | ~settings_rst_n),
    .test_enable (scan_en),
    .gated_clk   (smooth_clk)
  );

  always_ff @(posedge smooth_clk) begin
    if (!settings_rst_n) begin
      passes_m1 <= 3'd0;
      smooth    <= 9'd128;
    end else begin
      passes_m1 <= reg_wdata[2:0];
      smooth    <= smooth_in;
    end
  end

  ltm_clock_gate u_temporal_gate (
    .clk         (cfg_clk),
    .enable      ((settings_write & hit_temporal) | ~settings_rst_n),
    .test_enable (scan_en),
    .gated_clk   (temporal_clk)
  );

  always_ff @(posedge temporal_clk) begin
    if (!settings_rst_n) begin
      temporal <= 9'd256;
    end else begin
      temporal <= temporal_in;
    end
  end

  ltm_clock_gate u_margin_gate (
    .clk         (cfg_clk),
    .enable      ((settings_write & hit_margin) | ~settings_rst_n),
    .test_enable (scan_en),
    .gated_clk   (margin_clk)
  );

  always_ff @(posedge margin_clk) begin
    if (!settings_rst_n) begin
      margin <= 16'd0;
    end else begin
      margin <= reg_wdata[15:0];
    end
  end

  // Tone table
  for (genvar i = 0; i < TONE_POINTS; i++) begin : g_tone
    logic        point_clk;
    logic [15:0] point;

    ltm_clock_gate u_gate (
      .clk         (cfg_clk),
      .enable      ((settings_write & hit_tone & index == 6'(i)) | ~settings_rst_n),
      .test_enable (scan_en),
      .gated_clk   (point_clk)
    );

    always_ff @(posedge point_clk) begin
      if (!settings_rst_n) begin
        point <= 16'd4096;
      end else begin
        point <= reg_wdata[15:0];
      end
    end

    assign tone[i] = point;
  end

  // Strength table
  for (genvar i = 0; i < STRENGTH_POINTS; i++) begin : g_strength
    logic       point_clk;
    logic [8:0] point;

    ltm_clock_gate u_gate (
      .clk         (cfg_clk),
      .enable      ((settings_write & hit_strength & index == 6'(i)) | ~settings_rst_n),
      .test_enable (scan_en),
      .gated_clk   (point_clk)
    );

    always_ff @(posedge point_clk) begin
      if (!settings_rst_n) begin
        point <= 9'd256;
      end else begin
        point <= strength_in;
      end
    end

    assign strength[i] = point;
  end

  // Pack the settings for the crossing
  always_comb begin
    settings_cfg           = '0;
    settings_cfg.freeze    = freeze;
    settings_cfg.enable    = enable;
    settings_cfg.width     = width;
    settings_cfg.height    = height;
    settings_cfg.block_w   = block_w;
    settings_cfg.block_h   = block_h;
    settings_cfg.passes_m1 = passes_m1;
    settings_cfg.smooth    = smooth;
    settings_cfg.temporal  = temporal;
    settings_cfg.margin    = margin;
    for (int i = 0; i < TONE_POINTS; i++) begin
      settings_cfg.tone[i] = tone[i];
    end
    for (int i = 0; i < STRENGTH_POINTS; i++) begin
      settings_cfg.strength[i] = strength[i];
    end
  end

  // ------------------------------------------------------------------
  // Events and interrupt

  // EVENTS bits 10:8 are kept in bits 7:5 here, and IRQ_ENABLE likewise
  logic [7:0] events;
  logic [7:0] event_set;
  logic [7:0] event_clear;
  logic [7:0] irq_enable;
  logic       irq_enable_clk;
  logic       discarded;

  assign discarded = take_write & hit_setting & update_pending;

  assign event_set = {core_reset_seen, discarded, update_done, core_events};

  assign event_clear = (take_write & hit_events) ? {reg_wdata[10:8], reg_wdata[4:0]} : 8'd0;

  // Clear on a write of ones, letting a set in the same cycle win
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      events <= '0;
    end else begin
      events <= (events & ~event_clear) | event_set;
    end
  end

  ltm_clock_gate u_irq_enable_gate (
    .clk         (cfg_clk),
    .enable      ((take_write & hit_irq_enable) | ~cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (!cfg_rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= {reg_wdata[10:8], reg_wdata[4:0]};
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(events & irq_enable);
    end
  end

  // ------------------------------------------------------------------
  // Read data

  logic [31:0] read_value;
  logic        rdata_clk;

  // Select the read value
  always_comb begin
    read_value = '0;
    if (hit_tone) begin
      read_value[15:0] = tone[index];
    end else if (hit_strength) begin
      read_value[8:0] = strength[index[4:0]];
    end else begin
      case (word)
        ADDR_ID:         read_value = ID_VALUE;
        ADDR_CTRL:       read_value[2:0] = {freeze, update_pending, enable};
        ADDR_STATUS:     read_value = {10'd0, cs_rows, 2'd0, cs_cols, 4'd0, cs_frozen, cs_busy, cs_grid_valid, cs_enabled};
        ADDR_EVENTS:     read_value[10:0] = {events[7:5], 3'd0, events[4:0]};
        ADDR_IRQ_ENABLE: read_value[10:0] = {irq_enable[7:5], 3'd0, irq_enable[4:0]};
        ADDR_SEQ_CYCLES: read_value[16:0] = cs_seq_cycles;
        ADDR_PARAMS:     read_value = {11'd0, PARAM_LATENCY, 2'd0, PARAM_ROWS, 2'd0, PARAM_COLS};
        ADDR_IMAGE:      read_value = {3'd0, height, 3'd0, width};
        ADDR_BLOCK:      read_value = {8'd0, block_h, 8'd0, block_w};
        ADDR_SMOOTH:     read_value = {7'd0, smooth, 13'd0, passes_m1};
        ADDR_TEMPORAL:   read_value[8:0] = temporal;
        ADDR_MARGIN:     read_value[15:0] = margin;
        default:         read_value = '0;
      endcase
    end
  end

  ltm_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (take | reg_ack | ~cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  // Drive the read data with the acknowledge only, zero otherwise
  always_ff @(posedge rdata_clk) begin
    if (!cfg_rst_n || !take || reg_write) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= take;
    end
  end

endmodule
