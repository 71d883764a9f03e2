// Reset from an unknown state
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int CLK_PERIOD_PS = 889;
  localparam int CFG_PERIOD_PS = 5000;
  localparam int CFG_PHASE_PS = 1300;
  localparam int RESET_CFG_CYCLES = 20;
  localparam int CORE_ALONE_CLK_CYCLES = 16;
  localparam int CFG_ALONE_CFG_CYCLES = 4;
  localparam int RUN_CFG_CYCLES = 300;

  // Rising edges with the reset low after which an output must be known.
  // irq follows EVENTS and IRQ_ENABLE by one cfg_clk cycle, so it gets one
  // edge more than the register port.
  localparam int CORE_KNOWN_EDGES = 1;
  localparam int PORT_KNOWN_EDGES = 1;
  localparam int IRQ_KNOWN_EDGES = 2;

  localparam int OUTPUTS = 9;
  localparam string NAMES [OUTPUTS] = '{"pix_out_valid", "pix_out_sof", "pix_out_eol", "pix_out_r", "pix_out_g",
                                         "pix_out_b", "reg_ack", "reg_rdata", "irq"};

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;

  logic        pix_out_valid;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic [11:0] pix_out_r;
  logic [11:0] pix_out_g;
  logic [11:0] pix_out_b;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        irq;
  logic [8:0]  scan_out;

  // Idle inputs, functional mode
  ltm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .pix_in_valid  (1'b0),
    .pix_in_sof    (1'b0),
    .pix_in_eol    (1'b0),
    .pix_in_r      (12'd0),
    .pix_in_g      (12'd0),
    .pix_in_b      (12'd0),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_r     (pix_out_r),
    .pix_out_g     (pix_out_g),
    .pix_out_b     (pix_out_b),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (12'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  string   scenario;
  bit      judge_core;
  bit      judge_cfg;
  int      core_edges = 0;
  int      cfg_edges = 0;
  bit      judged [OUTPUTS];
  realtime first_judged [OUTPUTS];
  longint  samples [OUTPUTS];
  longint  unknown [OUTPUTS];
  longint  nonzero [OUTPUTS];
  realtime first_bad [OUTPUTS];

  initial begin
    #(CFG_PHASE_PS * 1ps);
    forever begin
      cfg_clk = 1'b1;
      #((CFG_PERIOD_PS / 2) * 1ps);
      cfg_clk = 1'b0;
      #((CFG_PERIOD_PS / 2) * 1ps);
    end
  end

  always begin
    #((CLK_PERIOD_PS - CLK_PERIOD_PS / 2) * 1ps);
    clk = 1'b1;
    #((CLK_PERIOD_PS / 2) * 1ps);
    clk = 1'b0;
  end

  // Count the edges that each reset has seen since it was first asserted
  always @(posedge clk)
    if (!rst_n || core_edges > 0)
      core_edges <= core_edges + 1;

  always @(posedge cfg_clk)
    if (!cfg_rst_n || cfg_edges > 0)
      cfg_edges <= cfg_edges + 1;

  // Sample one output
  task automatic sample(int index, logic [31:0] value, int width, bit ready);
    logic [31:0] mask;
    if (!ready)
      return;
    mask = (width == 32) ? 32'hffffffff : ((32'd1 << width) - 1);
    if (!judged[index]) begin
      judged[index] = 1'b1;
      first_judged[index] = $realtime;
    end
    samples[index]++;
    if ($isunknown(value & mask)) begin
      if (unknown[index] == 0 && nonzero[index] == 0)
        first_bad[index] = $realtime;
      unknown[index]++;
    end else if ((value & mask) != 0) begin
      if (unknown[index] == 0 && nonzero[index] == 0)
        first_bad[index] = $realtime;
      nonzero[index]++;
    end
  endtask

  // Judge the outputs half a cycle after each edge
  always @(negedge clk)
    if (judge_core) begin
      sample(0, 32'(pix_out_valid), 1, core_edges >= CORE_KNOWN_EDGES);
      sample(1, 32'(pix_out_sof), 1, core_edges >= CORE_KNOWN_EDGES);
      sample(2, 32'(pix_out_eol), 1, core_edges >= CORE_KNOWN_EDGES);
      sample(3, 32'(pix_out_r), 12, core_edges >= CORE_KNOWN_EDGES);
      sample(4, 32'(pix_out_g), 12, core_edges >= CORE_KNOWN_EDGES);
      sample(5, 32'(pix_out_b), 12, core_edges >= CORE_KNOWN_EDGES);
    end

  always @(negedge cfg_clk)
    if (judge_cfg) begin
      sample(6, 32'(reg_ack), 1, cfg_edges >= PORT_KNOWN_EDGES);
      sample(7, reg_rdata, 32, cfg_edges >= PORT_KNOWN_EDGES);
      sample(8, 32'(irq), 1, cfg_edges >= IRQ_KNOWN_EDGES);
    end

  task automatic core_reset(int clk_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (clk_cycles)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset(int cfg_cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (cfg_cycles)
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic run_idle();
    $display("%t  running %0d cfg_clk cycles idle", $realtime, RUN_CFG_CYCLES);
    repeat (RUN_CFG_CYCLES)
      @(negedge cfg_clk);
  endtask

  initial begin
    int failures;
    bit start_unknown;

    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("reset=%s", scenario))
      scenario = "both";
    judge_core = scenario == "both" || scenario == "core";
    judge_cfg = scenario == "both" || scenario == "cfg";
    if (!judge_core && !judge_cfg) begin
      $display("RESET FAIL unknown scenario %s, expected both, core or cfg", scenario);
      $error("bad scenario");
      $finish;
    end

    // Check that the run starts unknown, or it proves nothing
    #1ps;
    start_unknown = (judge_core && $isunknown({pix_out_valid, pix_out_sof, pix_out_eol, pix_out_r, pix_out_g, pix_out_b}))
                 || (judge_cfg && $isunknown({reg_ack, reg_rdata, irq}));

    // Assert the scenario's resets from power-up and release each on its own clock
    rst_n = !judge_core;
    cfg_rst_n = !judge_cfg;
    $display("%t  %s reset asserted", $realtime, scenario);
    repeat (RESET_CFG_CYCLES)
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("%t  reset released", $realtime);
    run_idle();

    // Reset each domain alone while the other runs
    if (scenario == "both") begin
      $display("%t  core reset alone for %0d clk cycles", $realtime, CORE_ALONE_CLK_CYCLES);
      core_reset(CORE_ALONE_CLK_CYCLES);
      run_idle();
      $display("%t  configuration reset alone for %0d cfg_clk cycles", $realtime, CFG_ALONE_CFG_CYCLES);
      cfg_reset(CFG_ALONE_CFG_CYCLES);
      run_idle();
    end

    // Report each judged output
    failures = 0;
    if (start_unknown) begin
      $display("CHECK %s start PASS outputs unknown before the reset", scenario);
    end else begin
      failures++;
      $display("CHECK %s start FAIL outputs already known before the reset, so the run does not start unknown", scenario);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if ((index < 6 && !judge_core) || (index >= 6 && !judge_cfg))
        continue;
      if (samples[index] == 0) begin
        failures++;
        $display("CHECK %s %s FAIL never sampled", scenario, NAMES[index]);
      end else if (unknown[index] == 0 && nonzero[index] == 0) begin
        $display("CHECK %s %s PASS known and zero in %0d samples from %t", scenario, NAMES[index],
                 samples[index], first_judged[index]);
      end else begin
        failures++;
        $display("CHECK %s %s FAIL unknown in %0d and nonzero in %0d of %0d samples, first at %t", scenario,
                 NAMES[index], unknown[index], nonzero[index], samples[index], first_bad[index]);
      end
    end
    if (failures == 0)
      $display("RESET PASS %s", scenario);
    else begin
      $display("RESET FAIL %s, %0d outputs", scenario, failures);
      $error("outputs unknown after reset");
    end
    $finish;
  end

endmodule
