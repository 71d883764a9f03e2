// Reset falls just before a clock edge
`timescale 1ps / 1ps

module reset_race_tb;

  // Both clocks rise together every 555 ns, and every trial starts at such
  // an edge, so that each trial sees the same phase between the clocks. The
  // core clock is 888 ps for that reason, one picosecond under its target.
  localparam int CLK_PERIOD_PS = 888;
  localparam int CFG_PERIOD_PS = 5000;
  localparam int COMMON_PERIOD_PS = 555000;

  localparam int RESET_CFG_CYCLES = 10;
  localparam int READY_CFG_CYCLES = 8;
  localparam int SETTLE_CFG_CYCLES = 40;
  localparam int CORE_RESET_CLK_CYCLES = 30;
  localparam int CFG_RESET_CFG_CYCLES = 4;
  localparam int ACK_LIMIT = 20;
  localparam int IRQ_LIMIT = 60;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_EVENTS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam int CTRL_UPDATE = 1;
  localparam int FRAME_DONE = 0;
  localparam int UPDATE_DONE = 8;
  localparam int CORE_RESET = 10;

  logic clk = 1'b1;
  logic cfg_clk = 1'b1;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        irq;
  logic        ev_frame_done = 1'b0;
  logic        copy_taken;
  logic        settings_enable;

  always #(CLK_PERIOD_PS / 2) clk = ~clk;
  always #(CFG_PERIOD_PS / 2) cfg_clk = ~cfg_clk;

  // Core side held still but for the copy and one event
  reset_race_top u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (1'b0),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .irq             (irq),
    .copy_allowed    (1'b1),
    .copy_taken      (copy_taken),
    .settings_enable (settings_enable),
    .ev_frame_done   (ev_frame_done),
    .ev_overrun      (1'b0),
    .ev_short_line   (1'b0),
    .ev_line_length  (1'b0),
    .ev_geometry     (1'b0),
    .st_enabled      (1'b0),
    .st_frozen       (1'b0),
    .st_grid_valid   (1'b0),
    .st_busy         (1'b0),
    .st_cols         (6'd0),
    .st_rows         (6'd0),
    .seq_cycles      (17'd0)
  );

  bit  port_fault;
  time ack_time;

  // One register transfer, as the interface describes it
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    ack_time = $time;
    value = reg_rdata;
    if (reg_ack !== 1'b1)
      port_fault = 1'b1;
    @(negedge cfg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    access(1'b0, address, 32'd0, value);
  endtask

  // Reset both domains at a common edge, then release them together
  task automatic start_trial();
    #(COMMON_PERIOD_PS - $time % COMMON_PERIOD_PS);
    #300;
    port_fault = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    #300;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (READY_CFG_CYCLES) @(posedge cfg_clk);
  endtask

  // Wait until the offset before the edge at edge_time
  task automatic wait_before(input time edge_time, input int offset);
    if (edge_time - offset <= $time)
      $fatal(1, "RACE the edge at %0t ps has passed", edge_time);
    #(edge_time - offset - $time);
  endtask

  // Check that a core reset alone sets CORE_RESET and irq
  task automatic core_reset_trial(input int offset);
    logic [31:0] events_before;
    logic [31:0] events_after;
    logic        irq_seen;
    bit          ok;
    start_trial();
    write_register(ADDR_IRQ_ENABLE, 32'd1 << CORE_RESET);
    read_register(ADDR_EVENTS, events_before);
    @(posedge cfg_clk);
    wait_before($time + CFG_PERIOD_PS, offset);
    rst_n = 1'b0;
    repeat (CORE_RESET_CLK_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CFG_CYCLES) @(posedge cfg_clk);
    irq_seen = irq;
    read_register(ADDR_EVENTS, events_after);
    ok = !port_fault && events_before[CORE_RESET] === 1'b0 && events_after[CORE_RESET] === 1'b1 && irq_seen === 1'b1;
    $display("RACE core_reset %0d %s EVENTS 0x%08h before, 0x%08h after, irq %b%s", offset, ok ? "PASS" : "FAIL",
             events_before, events_after, irq_seen, port_fault ? ", no acknowledge" : "");
  endtask

  // Find the edge at which an undisturbed copy completes, in cfg_clk
  // cycles from the edge that acknowledges the CTRL write
  task automatic update_setup(output int completion_cycles);
    logic [31:0] ctrl;
    logic [31:0] events;
    time         written;
    int          waited;
    bit          ok;
    start_trial();
    write_register(ADDR_IRQ_ENABLE, 32'd1 << UPDATE_DONE);
    write_register(ADDR_CTRL, 32'd1 << CTRL_UPDATE);
    written = ack_time;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (irq !== 1'b1 && waited < IRQ_LIMIT);

    // irq rises one edge after UPDATE_DONE and is seen at the edge after that
    completion_cycles = int'(($time - written) / CFG_PERIOD_PS) - 2;
    read_register(ADDR_CTRL, ctrl);
    read_register(ADDR_EVENTS, events);
    ok = !port_fault && irq === 1'b1 && ctrl[CTRL_UPDATE] === 1'b0 && events[UPDATE_DONE] === 1'b1
         && completion_cycles > 1;
    $display("RACE update setup %s copy completes %0d cfg_clk cycles after the write, CTRL 0x%08h EVENTS 0x%08h",
             ok ? "PASS" : "FAIL", completion_cycles, ctrl, events);
  endtask

  // Check that a core reset at that edge either completes the copy or leaves it pending
  task automatic update_trial(input int offset, input int completion_cycles);
    logic [31:0] ctrl;
    logic [31:0] events;
    logic        pending;
    logic        done;
    string       outcome;
    bit          ok;
    start_trial();
    write_register(ADDR_CTRL, 32'd1 << CTRL_UPDATE);
    wait_before(ack_time + completion_cycles * CFG_PERIOD_PS, offset);
    rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    read_register(ADDR_CTRL, ctrl);
    read_register(ADDR_EVENTS, events);
    @(negedge clk);
    rst_n = 1'b1;
    pending = ctrl[CTRL_UPDATE];
    done = events[UPDATE_DONE];
    case ({pending, done})
      2'b01:   outcome = "taken";
      2'b10:   outcome = "waiting";
      2'b11:   outcome = "both";
      default: outcome = "neither";
    endcase
    ok = !port_fault && (pending ^ done) === 1'b1;
    $display("RACE update %0d %s %s, CTRL 0x%08h EVENTS 0x%08h%s", offset, ok ? "PASS" : "FAIL", outcome, ctrl,
             events, port_fault ? ", no acknowledge" : "");
  endtask

  // Pulse FRAME_DONE for the clk edge after the next one
  task automatic pulse_frame_done();
    @(posedge clk);
    #100;
    ev_frame_done = 1'b1;
    @(posedge clk);
    #100;
    ev_frame_done = 1'b0;
  endtask

  // Check that an undisturbed event reaches EVENTS
  task automatic frame_done_setup();
    logic [31:0] events;
    bit          ok;
    start_trial();
    repeat (SETTLE_CFG_CYCLES) @(posedge cfg_clk);
    pulse_frame_done();
    repeat (SETTLE_CFG_CYCLES) @(posedge cfg_clk);
    read_register(ADDR_EVENTS, events);
    ok = !port_fault && events[FRAME_DONE] === 1'b1;
    $display("RACE frame_done setup %s EVENTS 0x%08h", ok ? "PASS" : "FAIL", events);
  endtask

  // Check that an event gathered before a configuration reset is dropped with it
  task automatic frame_done_trial(input int offset);
    logic [31:0] events;
    bit          ok;
    start_trial();
    repeat (SETTLE_CFG_CYCLES) @(posedge cfg_clk);
    pulse_frame_done();
    wait_before($time - 100 + CLK_PERIOD_PS, offset);
    cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CFG_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (READY_CFG_CYCLES + SETTLE_CFG_CYCLES) @(posedge cfg_clk);
    read_register(ADDR_EVENTS, events);
    ok = !port_fault && events[FRAME_DONE] === 1'b0;
    $display("RACE frame_done %0d %s EVENTS 0x%08h%s", offset, ok ? "PASS" : "FAIL", events,
             port_fault ? ", no acknowledge" : "");
  endtask

  // Sweep the reset's fall before the edge
  string race;
  int    first_ps;
  int    last_ps;
  int    step_ps;
  int    completion_cycles;

  initial begin
    if (!$value$plusargs("case=%s", race))
      $fatal(1, "RACE no +case=core_reset|update|frame_done");
    if (!$value$plusargs("first_ps=%d", first_ps))
      first_ps = 1;
    if (!$value$plusargs("last_ps=%d", last_ps))
      last_ps = 60;
    if (!$value$plusargs("step_ps=%d", step_ps))
      step_ps = 1;
    $display("RACE %s from %0d to %0d ps before the edge in steps of %0d ps", race, first_ps, last_ps, step_ps);

    case (race)
      "core_reset": begin
        for (int offset = first_ps; offset <= last_ps; offset += step_ps)
          core_reset_trial(offset);
      end
      "update": begin
        update_setup(completion_cycles);
        for (int offset = first_ps; offset <= last_ps; offset += step_ps)
          update_trial(offset, completion_cycles);
      end
      "frame_done": begin
        frame_done_setup();
        for (int offset = first_ps; offset <= last_ps; offset += step_ps)
          frame_done_trial(offset);
      end
      default: $fatal(1, "RACE unknown case %s", race);
    endcase
    $display("RACE %s done", race);
    $finish;
  end

endmodule
