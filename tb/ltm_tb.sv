// Concarneau-LTM top-level testbench
`timescale 1ns / 1ps

module ltm_tb;

  // specification values
  localparam int LATENCY = 8;
  localparam int CFG_PERIOD_PS = 5000;
  localparam int CFG_FIRST_ACCESS_EDGE = 5;
  localparam int CORE_FIRST_SOF_EDGE = 3;

  // replay settings
  localparam int RESET_CFG_CYCLES = 20;
  localparam int RESET_SETTLE_CFG_CYCLES = 10;
  localparam int END_WAIT_CYCLES = 2000;
  localparam int ACK_LIMIT = 64;

  localparam logic [11:0] ADDR_SEQ_CYCLES = 12'h014;

  // clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // pixel input
  logic        pix_in_valid = 1'b0;
  logic        pix_in_sof = 1'b0;
  logic        pix_in_eol = 1'b0;
  logic [11:0] pix_in_r = '0;
  logic [11:0] pix_in_g = '0;
  logic [11:0] pix_in_b = '0;

  // pixel output
  logic        pix_out_valid;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic [11:0] pix_out_r;
  logic [11:0] pix_out_g;
  logic [11:0] pix_out_b;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        irq;

  // scan, held in functional mode
  logic       scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  ltm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_in_r      (pix_in_r),
    .pix_in_g      (pix_in_g),
    .pix_in_b      (pix_in_b),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_r     (pix_out_r),
    .pix_out_g     (pix_out_g),
    .pix_out_b     (pix_out_b),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // case data
  string       case_name;
  string       case_dir;
  string       stim_lines[$];
  int          stim_numbers[$];
  logic [39:0] pix_words[$];
  logic [39:0] keep_words[$];
  logic [39:0] expect_words[$];

  // run state
  longint      cycle = 0;
  longint      max_cycles = 64'd5_000_000;
  bit          finished = 1'b0;
  int          error_count = 0;
  int          max_errors = 10;
  string       first_error = "";
  int          pix_index = 0;
  int          expect_index = 0;
  longint      kept_times[$];
  longint      driven_cycle = -1;
  bit          background_busy = 1'b0;
  bit          gaps_driven = 1'b0;
  int          frame_count = 0;
  int          access_count = 0;
  string       last_command = "";

  // latency and throughput
  int          latency = -1;
  bit          latency_varied = 1'b0;
  longint      line_start = 0;
  longint      line_pixels = 0;
  bit          line_open = 1'b0;
  longint      active_cycles = 0;
  longint      active_pixels = 0;
  int          out_frame = 0;
  int          out_line = 0;
  int          out_x = 0;

  // reset tracking, in rising edges of each clock
  int          core_low_edges = 0;
  int          core_high_edges = 0;
  bit          core_judged = 1'b0;
  int          cfg_low_edges = 0;
  int          cfg_high_edges = 0;
  bit          cfg_judged = 1'b0;
  bit          irq_judged = 1'b0;
  bit          request_at_edge = 1'b0;
  bit          ack_before = 1'b0;

  // Report a failure and stop
  // Later reports are dropped, because the simulator finishes the current
  // time step after $finish.
  task automatic finish_fail(input string reason);
    if (finished)
      return;
    finished = 1'b1;
    $display("%t  BENCH FAIL %s", $realtime, reason);
    $error("%s", reason);
    $finish;
  endtask

  // Report an error and go on
  task automatic report_error(input string reason);
    if (finished)
      return;
    $display("%t  ERROR %s", $realtime, reason);
    if (error_count == 0)
      first_error = reason;
    error_count++;
    if (error_count >= max_errors)
      finish_fail($sformatf("%s (and %0d more errors)", first_error, error_count - 1));
  endtask

  // Generate clk from +period_ns
  initial begin : clock_core
    real period_ns;
    int  period_ps;
    int  high_ps;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Generate cfg_clk with its phase offset from time 0
  initial begin : clock_cfg
    int phase_ps;

    if (!$value$plusargs("cfg_phase_ps=%d", phase_ps))
      phase_ps = 1300;
    #(phase_ps * 1ps);
    forever begin
      cfg_clk = 1'b1;
      #((CFG_PERIOD_PS / 2) * 1ps);
      cfg_clk = 1'b0;
      #((CFG_PERIOD_PS / 2) * 1ps);
    end
  end

  // Count edges and watch the cycle budget
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
      core_judged <= 1'b1;
    end else begin
      core_low_edges <= 0;
      if (core_high_edges < 1000000)
        core_high_edges <= core_high_edges + 1;
    end
    if (cycle >= max_cycles)
      finish_fail($sformatf("watchdog: %0d clk cycles spent, last command '%s'", cycle, last_command));
  end

  always @(posedge cfg_clk) begin
    request_at_edge <= reg_req;
    if (!cfg_rst_n) begin
      cfg_low_edges <= cfg_low_edges + 1;
      cfg_high_edges <= 0;
      cfg_judged <= 1'b1;
      if (cfg_low_edges >= 2)
        irq_judged <= 1'b1;
    end else begin
      cfg_low_edges <= 0;
      if (cfg_high_edges < 1000000)
        cfg_high_edges <= cfg_high_edges + 1;
    end
  end

  // Idle the bus in every cycle that no driver fills
  // Drivers and this block both act at falling edges, in either order, so the
  // bus is cleared only when no pixel was driven at this edge.
  always @(negedge clk) begin
    if (driven_cycle != cycle) begin
      pix_in_valid = 1'b0;
      pix_in_sof = 1'b0;
      pix_in_eol = 1'b0;
      pix_in_r = '0;
      pix_in_g = '0;
      pix_in_b = '0;
    end
  end

  // Check the pixel outputs
  always @(negedge clk) begin
    logic [37:0] got;
    logic [37:0] want;
    longint      input_cycle;
    int          measured;

    got = {pix_out_sof, pix_out_eol, pix_out_r, pix_out_g, pix_out_b};
    if (!rst_n) begin
      line_open = 1'b0;
      line_pixels = 0;
    end

    if (core_judged) begin

      // Check the reset rules
      if ($isunknown(pix_out_valid)) begin
        report_error("pix_out_valid is unknown after reset");
      end else if (pix_out_valid) begin
        if (!rst_n && core_low_edges >= 1)
          report_error("pix_out_valid high while rst_n is low");
        else if (rst_n && core_high_edges <= CORE_FIRST_SOF_EDGE + LATENCY - 2)
          report_error($sformatf("pix_out_valid high %0d clk edges after rst_n rose", core_high_edges));
      end

      // Check an idle bus
      if (pix_out_valid === 1'b0 && got !== '0)
        report_error($sformatf("pix_out sof/eol/rgb = %010h while pix_out_valid is low", got));

      // Compare a pixel with its expected value
      if (pix_out_valid === 1'b1) begin
        if (pix_out_sof === 1'b1) begin
          out_frame++;
          out_line = 0;
          out_x = 0;
          if (!finished)
            $display("%t  output frame %0d begins", $realtime, out_frame);
        end
        if (expect_index >= expect_words.size()) begin
          report_error($sformatf("extra output pixel %010h after %0d expected ones", got, expect_words.size()));
        end else begin
          want = expect_words[expect_index][37:0];
          if (got !== want)
            report_error($sformatf("output pixel %0d (frame %0d line %0d x %0d): got sof %b eol %b rgb %03h %03h %03h, expected sof %b eol %b rgb %03h %03h %03h",
                                   expect_index, out_frame, out_line, out_x,
                                   got[37], got[36], got[35:24], got[23:12], got[11:0],
                                   want[37], want[36], want[35:24], want[23:12], want[11:0]));
          expect_index++;
        end

        // Measure the latency of its input
        if (kept_times.size() == 0) begin
          report_error("output pixel with no kept input pixel left");
        end else begin
          input_cycle = kept_times.pop_front();
          measured = int'(cycle - input_cycle);
          if (latency < 0) begin
            latency = measured;
            if (measured != LATENCY)
              report_error($sformatf("latency %0d cycles, the specification's is %0d", measured, LATENCY));
          end else if (measured != latency && !latency_varied) begin
            latency_varied = 1'b1;
            report_error($sformatf("latency changed from %0d to %0d cycles at output pixel %0d", latency, measured, expect_index - 1));
          end
        end

        // Track output lines
        if (!line_open) begin
          line_open = 1'b1;
          line_start = cycle;
          line_pixels = 0;
        end
        line_pixels++;
        out_x++;
        if (pix_out_eol === 1'b1) begin
          active_cycles += cycle - line_start + 1;
          active_pixels += line_pixels;
          line_open = 1'b0;
          out_line++;
          out_x = 0;
        end
      end
    end
  end

  // Check the register port
  always @(negedge cfg_clk) begin
    if (cfg_judged) begin

      // Check for unknown values
      if ($isunknown(reg_ack) || $isunknown(reg_rdata))
        report_error("reg_ack or reg_rdata is unknown after the configuration reset");
      if (irq_judged && $isunknown(irq))
        report_error("irq is unknown after the configuration reset");

      // Check the reset window
      if (reg_ack === 1'b1) begin
        if (!cfg_rst_n && cfg_low_edges >= 1)
          report_error("reg_ack high while cfg_rst_n is low");
        else if (cfg_high_edges < CFG_FIRST_ACCESS_EDGE)
          report_error($sformatf("reg_ack high %0d cfg_clk edges after cfg_rst_n rose", cfg_high_edges));
      end
      if (irq === 1'b1 && ((!cfg_rst_n && cfg_low_edges >= 3) || (cfg_rst_n && cfg_high_edges <= CFG_FIRST_ACCESS_EDGE)))
        report_error("irq high during or just after the configuration reset");

      // Check the acknowledge pulse
      if (reg_ack === 1'b1 && ack_before)
        report_error("reg_ack high for more than one cycle");
      if (reg_ack === 1'b1 && !request_at_edge)
        report_error("reg_ack without a request");
      if (reg_ack === 1'b0 && reg_rdata !== '0)
        report_error($sformatf("reg_rdata = %08h while reg_ack is low", reg_rdata));
    end
    ack_before = (reg_ack === 1'b1);
  end

  // Tell data lines from blank lines and comments
  // Compare character codes, because one simulator reads the escape "\r" as
  // a plain r.
  function automatic bit is_data_line(input string line);
    int  i;
    byte c;

    i = 0;
    while (i < line.len() && (line.getc(i) == 8'd32 || line.getc(i) == 8'd9))
      i++;
    if (i >= line.len())
      return 1'b0;
    c = line.getc(i);
    return !(c == 8'd10 || c == 8'd13 || c == 8'd35 || c == 8'd47);
  endfunction

  // Read one hex word
  // The digits are decoded here rather than by $sscanf, which takes most of
  // the loading time of a large case.
  function automatic bit parse_hex(input string line, output logic [39:0] value);
    byte c;
    int  digits;

    value = '0;
    digits = 0;
    for (int i = 0; i < line.len(); i++) begin
      c = line.getc(i);
      if (c >= 8'd48 && c <= 8'd57)
        value = {value[35:0], 4'(c - 8'd48)};
      else if (c >= 8'd97 && c <= 8'd102)
        value = {value[35:0], 4'(c - 8'd87)};
      else if (c >= 8'd65 && c <= 8'd70)
        value = {value[35:0], 4'(c - 8'd55)};
      else if (c == 8'd32 || c == 8'd9 || c == 8'd10 || c == 8'd13)
        continue;
      else
        return 1'b0;
      digits++;
    end
    return digits > 0 && digits <= 10;
  endfunction

  // Load one hex file
  task automatic load_hex(input string name, ref logic [39:0] words[$]);
    string       path;
    string       line;
    logic [39:0] value;
    int          fd;
    int          number;

    path = {case_dir, "/", case_name, "/", name};
    fd = $fopen(path, "r");
    if (fd == 0)
      finish_fail($sformatf("cannot open %s", path));
    number = 0;
    while ($fgets(line, fd) > 0) begin
      number++;
      if (is_data_line(line)) begin
        if (!parse_hex(line, value))
          finish_fail($sformatf("%s line %0d: not a hex word", path, number));
        words.push_back(value);
      end
    end
    $fclose(fd);
  endtask

  // Load the command list
  task automatic load_stim();
    string path;
    string line;
    int    fd;
    int    number;

    path = {case_dir, "/", case_name, "/stim.txt"};
    fd = $fopen(path, "r");
    if (fd == 0)
      finish_fail($sformatf("cannot open %s", path));
    number = 0;
    while ($fgets(line, fd) > 0) begin
      number++;
      if (is_data_line(line)) begin
        stim_lines.push_back(line);
        stim_numbers.push_back(number);
      end
    end
    $fclose(fd);
  endtask

  // Drive one pixel from pix.hex, at a falling edge
  task automatic drive_pixel(input bit sof, input bit eol);
    logic [39:0] word;

    if (pix_index >= pix_words.size())
      finish_fail($sformatf("pix.hex has only %0d pixels", pix_words.size()));
    if (driven_cycle == cycle)
      finish_fail("two pixels driven in one cycle");
    word = pix_words[pix_index];
    driven_cycle = cycle;
    pix_in_valid = 1'b1;
    pix_in_sof = sof;
    pix_in_eol = eol;
    pix_in_r = word[35:24];
    pix_in_g = word[23:12];
    pix_in_b = word[11:0];
    if (keep_words[pix_index][0])
      kept_times.push_back(cycle);
    pix_index++;
  endtask

  // Drive one line
  task automatic drive_line(input int width, input bit sof, input bit eol, input int hblank, input int gap);
    for (int x = 0; x < width; x++) begin
      @(negedge clk);
      drive_pixel(sof && x == 0, eol && x == width - 1);
      if (gap > 0 && (x + 1) % gap == 0 && x != width - 1)
        @(negedge clk);
    end
    repeat (hblank)
      @(negedge clk);
  endtask

  // Drive a whole frame
  task automatic drive_frame(input int width, input int height, input int hblank, input int vblank, input int gap);
    frame_count++;
    $display("%t  frame %0d: %0d x %0d, hblank %0d, vblank %0d, gap %0d", $realtime,
             frame_count, width, height, hblank, vblank, gap);
    if (gap > 0)
      gaps_driven = 1'b1;
    for (int y = 0; y < height; y++)
      drive_line(width, y == 0, 1'b1, hblank, gap);
    repeat (vblank)
      @(negedge clk);
  endtask

  // Start a frame on the background thread
  task automatic start_background_frame(input int width, input int height, input int hblank, input int gap);
    background_busy = 1'b1;
    fork
      begin
        drive_frame(width, height, hblank, 0, gap);
        background_busy = 1'b0;
      end
    join_none
  endtask

  // Make one register transfer
  // The request is raised at a cfg_clk falling edge, or at once when it must
  // meet the first edge after a configuration reset. It is held until reg_ack
  // has been sampled and then released for at least one cycle.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit raise_now, input int ack_cycles, output logic [31:0] rdata);
    string kind;
    int    waited;

    kind = "read";
    if (write)
      kind = "write";
    if (!raise_now)
      @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : '0;

    // Wait for the acknowledge
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT)
        finish_fail($sformatf("no reg_ack for the %s of 0x%03h after %0d cfg_clk cycles",
                              kind, address, ACK_LIMIT));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    if (waited != ack_cycles)
      report_error($sformatf("reg_ack for the %s of 0x%03h came %0d cfg_clk cycles after the request, expected %0d",
                             kind, address, waited, ack_cycles));

    // Release the request after the acknowledging edge
    @(negedge cfg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    access_count++;
  endtask

  // Check read data against a mask
  task automatic check_read(input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] expected, input logic [31:0] mask);
    if ((data & mask) !== expected)
      report_error($sformatf("read of 0x%03h returned %08h, expected %08h under mask %08h",
                             address, data, expected, mask));
  endtask

  // Finish the run
  task automatic finish_run();
    int waited;

    // Wait for the last expected pixels
    wait (!background_busy);
    waited = 0;
    while (expect_index < expect_words.size() && waited < END_WAIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    repeat (2 * LATENCY)
      @(negedge clk);

    // Check for missing pixels and unused inputs
    if (expect_index < expect_words.size())
      report_error($sformatf("%0d of %0d expected pixels never came out", expect_words.size() - expect_index, expect_words.size()));
    if (pix_index < pix_words.size())
      report_error($sformatf("stim.txt drove %0d of the %0d pixels in pix.hex", pix_index, pix_words.size()));

    // Print the figures
    if (latency >= 0 && !latency_varied)
      $display("FIGURE latency_cycles %0d", latency);
    if (active_cycles > 0 && !gaps_driven)
      $display("FIGURE pixels_per_cycle %.4f", real'(active_pixels) / real'(active_cycles));
    $display("%t  %0d frames, %0d pixels in, %0d out, %0d register transfers", $realtime,
             frame_count, pix_index, expect_index, access_count);

    if (error_count > 0) begin
      finish_fail($sformatf("%s (%0d errors)", first_error, error_count));
    end else if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Replay the case
  initial begin : main
    string       line;
    string       command;
    string       previous;
    int          number;
    int          fields;
    int          kept;
    int          arg[5];
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] rdata;
    bit          matched;

    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("case=%s", case_name))
      finish_fail("no +case=NAME given");
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("max_errors=%d", max_errors));

    // Read the case
    load_stim();
    load_hex("pix.hex", pix_words);
    load_hex("keep.hex", keep_words);
    load_hex("expect.hex", expect_words);
    kept = 0;
    foreach (keep_words[i])
      kept += int'(keep_words[i][0]);
    if (keep_words.size() != pix_words.size())
      finish_fail($sformatf("keep.hex has %0d lines for %0d pixels", keep_words.size(), pix_words.size()));
    if (kept != expect_words.size())
      finish_fail($sformatf("keep.hex keeps %0d pixels but expect.hex has %0d", kept, expect_words.size()));
    $display("%t  case %s: %0d commands, %0d pixels, %0d expected", $realtime, case_name,
             stim_lines.size(), pix_words.size(), expect_words.size());

    // Run the commands
    previous = "";
    foreach (stim_lines[i]) begin
      if (finished)
        break;
      line = stim_lines[i];
      number = stim_numbers[i];
      void'($sscanf(line, "%s", command));
      last_command = $sformatf("%s (stim.txt line %0d)", command, number);

      case (command)

        "reset": begin
          $display("%t  reset", $realtime);
          @(negedge cfg_clk);
          cfg_rst_n = 1'b0;
          rst_n = 1'b0;
          repeat (RESET_CFG_CYCLES)
            @(negedge cfg_clk);
          cfg_rst_n = 1'b1;
          @(negedge clk);
          rst_n = 1'b1;
          repeat (RESET_SETTLE_CFG_CYCLES)
            @(negedge cfg_clk);
        end

        "wr", "wr_after_reset": begin
          fields = $sscanf(line, "%s %h %h", command, address, data);
          if (fields != 3)
            finish_fail($sformatf("stim.txt line %0d: bad %s", number, command));
          if (command == "wr")
            reg_access(1'b1, address[11:0], data, 1'b0, 1, rdata);
          else if (previous == "cfg_reset")
            reg_access(1'b1, address[11:0], data, 1'b1, CFG_FIRST_ACCESS_EDGE, rdata);
          else if (previous == "core_reset")
            reg_access(1'b1, address[11:0], data, 1'b0, 1, rdata);
          else
            finish_fail($sformatf("stim.txt line %0d: %s must follow core_reset or cfg_reset", number, command));
        end

        "rd", "rd_after_reset": begin
          fields = $sscanf(line, "%s %h %h %h", command, address, value, mask);
          if (fields != 4)
            finish_fail($sformatf("stim.txt line %0d: bad %s", number, command));
          if (command == "rd")
            reg_access(1'b0, address[11:0], '0, 1'b0, 1, rdata);
          else if (previous == "cfg_reset")
            reg_access(1'b0, address[11:0], '0, 1'b1, CFG_FIRST_ACCESS_EDGE, rdata);
          else if (previous == "core_reset")
            reg_access(1'b0, address[11:0], '0, 1'b0, 1, rdata);
          else
            finish_fail($sformatf("stim.txt line %0d: %s must follow core_reset or cfg_reset", number, command));
          check_read(address[11:0], rdata, value, mask);
        end

        "poll": begin
          fields = $sscanf(line, "%s %h %h %h %d", command, address, value, mask, arg[0]);
          if (fields != 5)
            finish_fail($sformatf("stim.txt line %0d: bad poll", number));
          matched = 1'b0;
          for (int reads = 0; reads < arg[0] && !matched; reads++) begin
            reg_access(1'b0, address[11:0], '0, 1'b0, 1, rdata);
            matched = ((rdata & mask) === value);
          end
          if (!matched)
            finish_fail($sformatf("poll of 0x%03h for %08h under mask %08h gave up after %0d reads, last %08h",
                                  address[11:0], value, mask, arg[0], rdata));
        end

        "frame": begin
          fields = $sscanf(line, "%s %d %d %d %d %d", command, arg[0], arg[1], arg[2], arg[3], arg[4]);
          if (fields != 6)
            finish_fail($sformatf("stim.txt line %0d: bad frame", number));
          if (background_busy)
            finish_fail($sformatf("stim.txt line %0d: frame while a background frame runs", number));
          drive_frame(arg[0], arg[1], arg[2], arg[3], arg[4]);
        end

        "frame_bg": begin
          fields = $sscanf(line, "%s %d %d %d %d", command, arg[0], arg[1], arg[2], arg[3]);
          if (fields != 5)
            finish_fail($sformatf("stim.txt line %0d: bad frame_bg", number));
          if (background_busy)
            finish_fail($sformatf("stim.txt line %0d: frame_bg while a background frame runs", number));
          start_background_frame(arg[0], arg[1], arg[2], arg[3]);
        end

        "line": begin
          fields = $sscanf(line, "%s %d %d %d %d", command, arg[0], arg[1], arg[2], arg[3]);
          if (fields != 5)
            finish_fail($sformatf("stim.txt line %0d: bad line", number));
          if (background_busy)
            finish_fail($sformatf("stim.txt line %0d: line while a background frame runs", number));
          if (arg[1] != 0)
            frame_count++;
          drive_line(arg[0], arg[1] != 0, arg[2] != 0, arg[3], 0);
        end

        "wait_pix": begin
          wait (!background_busy);
        end

        "idle": begin
          fields = $sscanf(line, "%s %d", command, arg[0]);
          if (fields != 2)
            finish_fail($sformatf("stim.txt line %0d: bad idle", number));
          repeat (arg[0])
            @(negedge clk);
        end

        "cfg_idle": begin
          fields = $sscanf(line, "%s %d", command, arg[0]);
          if (fields != 2)
            finish_fail($sformatf("stim.txt line %0d: bad cfg_idle", number));
          repeat (arg[0])
            @(negedge cfg_clk);
        end

        "core_reset": begin
          fields = $sscanf(line, "%s %d", command, arg[0]);
          if (fields != 2)
            finish_fail($sformatf("stim.txt line %0d: bad core_reset", number));
          $display("%t  core reset for %0d clk cycles", $realtime, arg[0]);
          @(negedge clk);
          rst_n = 1'b0;
          repeat (arg[0])
            @(negedge clk);
          rst_n = 1'b1;
        end

        "cfg_reset": begin
          fields = $sscanf(line, "%s %d", command, arg[0]);
          if (fields != 2)
            finish_fail($sformatf("stim.txt line %0d: bad cfg_reset", number));
          $display("%t  configuration reset for %0d cfg_clk cycles", $realtime, arg[0]);
          @(negedge cfg_clk);
          cfg_rst_n = 1'b0;
          repeat (arg[0])
            @(negedge cfg_clk);
          cfg_rst_n = 1'b1;
        end

        // The pixel meets the first rising clk edge after the release, so
        // core_reset must come right before it.
        "sof_after_reset": begin
          if (previous != "core_reset")
            finish_fail($sformatf("stim.txt line %0d: sof_after_reset must follow core_reset", number));
          drive_pixel(1'b1, 1'b0);
        end

        "irq": begin
          fields = $sscanf(line, "%s %d", command, arg[0]);
          if (fields != 2)
            finish_fail($sformatf("stim.txt line %0d: bad irq", number));
          if (irq !== arg[0][0])
            report_error($sformatf("irq is %b, expected %0d (stim.txt line %0d)", irq, arg[0], number));
        end

        "figure_seq": begin
          reg_access(1'b0, ADDR_SEQ_CYCLES, '0, 1'b0, 1, rdata);
          $display("FIGURE solver_cycles %0d", rdata[16:0]);
        end

        "end": begin
          finish_run();
        end

        default: begin
          finish_fail($sformatf("stim.txt line %0d: unknown command '%s'", number, command));
        end
      endcase
      previous = command;
    end
    finish_fail("stim.txt has no end command");
  end

endmodule
