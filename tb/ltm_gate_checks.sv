// Clock gate checks
`timescale 1ns / 1ps

package ltm_gate_check_pkg;

  localparam int MAX_GATES = 1024;
`ifdef LTM_WIDE_STATS
  localparam int MEMORIES = 5;
`else
  localparam int MEMORIES = 6;
`endif

  // gate kinds
  localparam int KIND_CORE = 0;
  localparam int KIND_CONFIG = 1;
  localparam int KIND_NO_RESET = 2;

  // Gates and memories, listed by their probes at time 0
  int      gate_count = 0;
  string   gate_path[MAX_GATES];
  string   gate_name[MAX_GATES];
  int      gate_kind[MAX_GATES];
  realtime gate_last[MAX_GATES];
  realtime gate_before[MAX_GATES];
  int      memory_count = 0;
  string   memory_path[MEMORIES * 2];
  string   memory_name[MEMORIES * 2];
  longint  memory_access[MEMORIES * 2];
  bit      memory_write[MEMORIES * 2];
  bit [7:0] memory_address[MEMORIES * 2];

  // Published by the rules at falling clk edges
  string   top_path = "";
  bit      core_armed = 1'b0;
  bit      memory_armed = 1'b0;
  bit      scan_seen = 1'b0;
  longint  core_edges = 0;
  realtime core_edge_time = -1.0;

  // tallies
  longint  memory_edges = 0;
  bit      failed = 1'b0;

  function automatic int add_gate(string path);
    if (gate_count >= MAX_GATES)
      $fatal(1, "gate checks: more than %0d clock gates", MAX_GATES);
    gate_path[gate_count] = path;
    gate_last[gate_count] = -1.0;
    gate_before[gate_count] = -1.0;
    gate_count++;
    return gate_count - 1;
  endfunction

  function automatic int add_memory(string path);
    if (memory_count >= MEMORIES * 2)
      $fatal(1, "gate checks: more than %0d memories", MEMORIES * 2);
    memory_path[memory_count] = path;
    memory_name[memory_count] = path;
    memory_access[memory_count] = -2;
    memory_write[memory_count] = 1'b0;
    memory_address[memory_count] = '0;
    memory_count++;
    return memory_count - 1;
  endfunction

  // Record that a gate passed an edge
  function automatic void record_open(int id);
    gate_before[id] = gate_last[id];
    gate_last[id] = $realtime;
  endfunction

  function automatic bit opened(int id, realtime edge_time);
    return edge_time >= 0.0 && (gate_last[id] == edge_time || gate_before[id] == edge_time);
  endfunction

  // Report the first failure and stop
  function automatic void fail(string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("%t  BENCH FAIL %s", $realtime, reason);
    $error("%s", reason);
    $finish;
  endfunction

  // Name relative to the design, without escapes, probe or cell
  function automatic string short_name(string path);
    string name;
    int    cut;

    name = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        name = {name, path.substr(i, i)};
    if (top_path.len() > 0 && name.len() > top_path.len() + 1
        && name.substr(0, top_path.len()) == {top_path, "."})
      name = name.substr(top_path.len() + 1, name.len() - 1);

    // drop the probe instance
    cut = -1;
    for (int i = 0; i < name.len(); i++)
      if (name[i] == ".")
        cut = i;
    if (cut > 0)
      name = name.substr(0, cut - 1);

    // drop the kit cell and any wrapper of a resized cell
    cut = -1;
    for (int i = 0; i + 6 <= name.len(); i++)
      if (name.substr(i, i + 5) == ".u_icg")
        cut = i;
    if (cut > 0)
      name = name.substr(0, cut - 1);
    return name;
  endfunction

  function automatic int find_gate(string name);
    for (int id = 0; id < gate_count; id++)
      if (gate_name[id] == name)
        return id;
    return -1;
  endfunction

  function automatic bit starts_with(string text, string prefix);
    return text.len() >= prefix.len() && text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  function automatic string memory_at(int id);
    return memory_name[id];
  endfunction

  // Edge number of the clk edge at this time, whichever process ran first
  function automatic longint edge_now();
    return (core_edge_time == $realtime) ? core_edges : core_edges + 1;
  endfunction

endpackage

// Probe of one clock gate cell
module ltm_gate_probe (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  int id;

  initial id = ltm_gate_check_pkg::add_gate($sformatf("%m"));

  // A gate is taken as open at an edge when its own output rises, so no
  // sampled enable can race the latch.
  always @(posedge GCLK)
    ltm_gate_check_pkg::record_open(id);

endmodule

// Probe of one SRAM
module ltm_sram_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  int id;

  initial id = ltm_gate_check_pkg::add_memory($sformatf("%m"));

  // Read the access pin at the macro's own clock edge, as the macro does
  always @(posedge clk) begin
    if (ltm_gate_check_pkg::memory_armed && !ltm_gate_check_pkg::scan_seen) begin
      ltm_gate_check_pkg::memory_edges++;
      if (ce_in !== 1'b1)
        ltm_gate_check_pkg::fail($sformatf("memory %s: clk rose with ce_in %b at clk edge %0d",
                                           ltm_gate_check_pkg::memory_at(id), ce_in,
                                           ltm_gate_check_pkg::edge_now()));
      ltm_gate_check_pkg::memory_access[id] = ltm_gate_check_pkg::edge_now();
      ltm_gate_check_pkg::memory_write[id] = we_in === 1'b1;
      ltm_gate_check_pkg::memory_address[id] = addr_in;
    end
  end

endmodule

// Probe of one register file
module ltm_regfile_probe (
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);

  int id;

  initial id = ltm_gate_check_pkg::add_memory($sformatf("%m"));

  always @(posedge rclk) begin
    if (ltm_gate_check_pkg::memory_armed && !ltm_gate_check_pkg::scan_seen) begin
      ltm_gate_check_pkg::memory_edges++;
      if (ren_in !== 1'b1)
        ltm_gate_check_pkg::fail($sformatf("memory %s: rclk rose with ren_in %b at clk edge %0d",
                                           ltm_gate_check_pkg::memory_at(id), ren_in,
                                           ltm_gate_check_pkg::edge_now()));
    end
  end

  always @(posedge wclk) begin
    if (ltm_gate_check_pkg::memory_armed && !ltm_gate_check_pkg::scan_seen) begin
      ltm_gate_check_pkg::memory_edges++;
      if (wen_in !== 1'b1)
        ltm_gate_check_pkg::fail($sformatf("memory %s: wclk rose with wen_in %b at clk edge %0d",
                                           ltm_gate_check_pkg::memory_at(id), wen_in,
                                           ltm_gate_check_pkg::edge_now()));
    end
  end

endmodule

// Rules over all gates, from the ports of ltm
module ltm_gate_rules (
  input logic clk,
  input logic rst_n,
  input logic cfg_clk,
  input logic cfg_rst_n,
  input logic scan_en
);

  import ltm_gate_check_pkg::*;

  localparam int NEVER = 1 << 30;
  localparam longint PROGRESS_EDGES = 64'd32768;

  // Pipeline pairs: the second gate opens exactly at the edge after the first
  localparam int PAIRS = 4;
  localparam string PAIR_FIRST[PAIRS] = '{
    "u_stats.u_multiplier.u_operand_gate",
    "u_stats.u_multiplier.u_partial_gate",
    "u_solver.u_mac.u_operand_gate",
    "u_solver.u_mac.u_partial_gate"
  };
  localparam string PAIR_SECOND[PAIRS] = '{
    "u_stats.u_multiplier.u_partial_gate",
    "u_stats.u_multiplier.u_product_gate",
    "u_solver.u_mac.u_partial_gate",
    "u_solver.u_mac.u_result_gate"
  };

  // Gates without the reset term, and the memories behind them
`ifdef LTM_WIDE_STATS
  localparam int NO_RESET_GATES = 8;
  localparam string NO_RESET[NO_RESET_GATES] = '{
    "u_cdc.u_snapshot_gate",
    "u_mv.u_clock_gate",
    "u_grid0.u_clock_gate",
    "u_grid1.u_clock_gate",
    "u_sums.u_read_gate",
    "u_sums.u_write_gate",
    "u_lbuf.u_read_gate",
    "u_lbuf.u_write_gate"
  };
  localparam string MEMORY[MEMORIES] = '{
    "u_mv.u_ram",
    "u_grid0.u_ram",
    "u_grid1.u_ram",
    "u_sums.u_rf",
    "u_lbuf.u_rf"
  };
`else
  localparam int NO_RESET_GATES = 9;
  localparam string NO_RESET[NO_RESET_GATES] = '{
    "u_cdc.u_snapshot_gate",
    "u_mean.u_clock_gate",
    "u_var.u_clock_gate",
    "u_grid0.u_clock_gate",
    "u_grid1.u_clock_gate",
    "u_sums.u_read_gate",
    "u_sums.u_write_gate",
    "u_lbuf.u_read_gate",
    "u_lbuf.u_write_gate"
  };
  localparam string MEMORY[MEMORIES] = '{
    "u_mean.u_ram",
    "u_var.u_ram",
    "u_grid0.u_ram",
    "u_grid1.u_ram",
    "u_sums.u_rf",
    "u_lbuf.u_rf"
  };
`endif

  // edge times
  realtime edge_time = -1.0;
  realtime edge_time_before = -1.0;
  realtime cfg_edge_time = -1.0;

  // Falling edges with rst_n high since it was last seen low
  int      since_release = NEVER;
  int      reset_edges = 0;
  bit      reset_pulse = 1'b0;
  int      cfg_low_edges = 0;
  bit      listed = 1'b0;
  bit      gates_present = 1'b0;

  // pair and row buffer gates
  int      pair_first[PAIRS];
  int      pair_second[PAIRS];
  int      south_gate = -1;
  int      smooth_gate = -1;
  int      word_gates[$];

  // grid memories and the gates of their accesses
  localparam int GRIDS = 2;
  localparam string GRID_MEMORY[GRIDS] = '{"u_grid0.u_ram", "u_grid1.u_ram"};
  int      grid_memory[GRIDS];
  longint  grid_pending[GRIDS] = '{-2, -2};
  int      vinterp_read_gate = -1;
  int      staging_gate = -1;
  int      front_gate = -1;

  // grid pair count
  string   run_case = "";
  int      solve_memory = -1;
  int      solves = 0;
  int      solves_since_reset = 0;
  longint  solve_writes = 0;
  longint  solve_pairs = 0;
  longint  pair_cycles = 0;
  longint  pair_same_address = 0;

  // tallies
  longint  reset_checks = 0;
  longint  cfg_checks = 0;
  longint  pair_checks = 0;
  longint  pair_loads = 0;
  longint  row_checks = 0;
  longint  row_shifts = 0;
  longint  grid_accesses = 0;
  int      core_gates = 0;
  int      cfg_gates = 0;
  int      no_reset_gates = 0;

  initial begin
    top_path = $sformatf("%m");
    void'($value$plusargs("case=%s", run_case));
  end

  // Name and sort the gates once every probe has listed itself
  function automatic void list_gates();
    int cut;
    bit found;

    cut = -1;
    for (int i = 0; i < top_path.len(); i++)
      if (top_path[i] == ".")
        cut = i;
    if (cut > 0)
      top_path = top_path.substr(0, cut - 1);

    for (int id = 0; id < gate_count; id++) begin
      gate_name[id] = short_name(gate_path[id]);
      gate_kind[id] = KIND_CORE;
      if (starts_with(gate_name[id], "u_regs.") || gate_name[id] == "u_cdc.u_status_gate")
        gate_kind[id] = KIND_CONFIG;
      foreach (NO_RESET[i])
        if (gate_name[id] == NO_RESET[i])
          gate_kind[id] = KIND_NO_RESET;
      case (gate_kind[id])
        KIND_CORE:   core_gates++;
        KIND_CONFIG: cfg_gates++;
        default:     no_reset_gates++;
      endcase
      if (starts_with(gate_name[id], "u_solver.u_rows.g_word["))
        word_gates.push_back(id);
    end
    for (int id = 0; id < memory_count; id++)
      memory_name[id] = short_name(memory_path[id]);

    if (memory_count != MEMORIES)
      fail($sformatf("gate checks: %0d memories found, expected %0d", memory_count, MEMORIES));
    foreach (MEMORY[i]) begin
      found = 1'b0;
      for (int id = 0; id < memory_count; id++)
        found |= memory_name[id] == MEMORY[i];
      if (!found)
        fail($sformatf("gate checks: memory %s not found", MEMORY[i]));
    end
    foreach (GRID_MEMORY[i]) begin
      grid_memory[i] = -1;
      for (int id = 0; id < memory_count; id++)
        if (memory_name[id] == GRID_MEMORY[i])
          grid_memory[i] = id;
      if (grid_memory[i] < 0)
        fail($sformatf("gate checks: memory %s not found", GRID_MEMORY[i]));
    end
    gates_present = gate_count > 0;
    if (!gates_present) begin
      $display("%t  gate checks: no ICGx1_ASAP7_75t_L instance in this netlist, so only the %0d memories are checked",
               $realtime, memory_count);
      return;
    end

    // find the gates of the relations
    foreach (PAIR_FIRST[i]) begin
      pair_first[i] = find_gate(PAIR_FIRST[i]);
      pair_second[i] = find_gate(PAIR_SECOND[i]);
      if (pair_first[i] < 0)
        fail($sformatf("gate checks: clock gate %s not found among %0d", PAIR_FIRST[i], gate_count));
      if (pair_second[i] < 0)
        fail($sformatf("gate checks: clock gate %s not found among %0d", PAIR_SECOND[i], gate_count));
    end
    south_gate = find_gate("u_solver.u_south_gate");
    smooth_gate = find_gate("u_solver.u_partial_gate");
    if (south_gate < 0 || smooth_gate < 0 || word_gates.size() == 0
        || gate_name[word_gates[0]] != "u_solver.u_rows.g_word[0].u_gate")
      fail($sformatf("gate checks: the solver's south, partial or row buffer gates not found among %0d", gate_count));
    vinterp_read_gate = find_gate("u_vinterp.u_read_gate");
    staging_gate = find_gate("u_solver.u_staging_gate");
    front_gate = find_gate("u_solver.u_front_gate");
    if (vinterp_read_gate < 0 || staging_gate < 0 || front_gate < 0)
      fail($sformatf("gate checks: the gates of the grid accesses not found among %0d", gate_count));
    foreach (NO_RESET[i])
      if (find_gate(NO_RESET[i]) < 0)
        fail($sformatf("gate checks: clock gate %s not found among %0d", NO_RESET[i], gate_count));
    $display("%t  gate checks: %0d clock gates (%0d core, %0d configuration, %0d without reset), %0d memories",
             $realtime, gate_count, core_gates, cfg_gates, no_reset_gates, memory_count);
  endfunction

  function automatic void progress(string label);
    if (gates_present)
      $display("%t  gate checks %s: clk edge %0d, %0d gate edges in reset, %0d pipeline pairs (%0d loads), %0d row buffer edges (%0d shifts), %0d memory clock edges (%0d grid accesses)",
               $realtime, label, core_edges, reset_checks + cfg_checks, pair_checks, pair_loads,
               row_checks, row_shifts, memory_edges, grid_accesses);
    else
      $display("%t  gate checks %s: clk edge %0d, %0d memory clock edges", $realtime, label, core_edges, memory_edges);
  endfunction

  // Check the core gates at the edge just passed
  // A reset edge is one that follows a falling edge with rst_n low, or the
  // first after it: the synchronized reset still holds then. Relations are
  // checked from the third edge after rst_n is seen high, and only while
  // rst_n stays high to the next falling edge.
  function automatic void check_core_edge(int since, bit running);
    bit first_open;
    bit second_open;
    bit word_zero;

    if (since <= 1) begin
      for (int id = 0; id < gate_count; id++) begin
        if (gate_kind[id] != KIND_CORE)
          continue;
        reset_checks++;
        if (!opened(id, edge_time))
          fail($sformatf("clock gate %s closed at clk edge %0d, edge %0d of a core reset",
                         gate_name[id], core_edges, reset_edges));
      end
    end

    if (since >= 3 && running) begin
      word_zero = opened(word_gates[0], edge_time);
      foreach (word_gates[i]) begin
        row_checks++;
        if (!opened(word_gates[i], edge_time))
          continue;
        row_shifts++;
        if (!opened(south_gate, edge_time))
          fail($sformatf("clock gate %s opened at clk edge %0d without u_solver.u_south_gate",
                         gate_name[word_gates[i]], core_edges));
        if (i > 0 && !word_zero)
          fail($sformatf("clock gate %s opened at clk edge %0d without %s",
                         gate_name[word_gates[i]], core_edges, gate_name[word_gates[0]]));
      end
    end

    if (since >= 4 && running) begin
      foreach (pair_first[i]) begin
        pair_checks++;
        first_open = opened(pair_first[i], edge_time_before);
        second_open = opened(pair_second[i], edge_time);
        pair_loads += second_open;
        if (first_open && !second_open)
          fail($sformatf("clock gate %s closed at clk edge %0d after %s opened at the edge before",
                         PAIR_SECOND[i], core_edges, PAIR_FIRST[i]));
        if (!first_open && second_open)
          fail($sformatf("clock gate %s opened at clk edge %0d but %s was closed at the edge before",
                         PAIR_SECOND[i], core_edges, PAIR_FIRST[i]));
      end
      if (opened(smooth_gate, edge_time_before) && !word_zero)
        fail($sformatf("clock gate %s closed at clk edge %0d after u_solver.u_partial_gate opened at the edge before",
                       gate_name[word_gates[0]], core_edges));
    end
  endfunction

  // Check the grid memories' clock edges against the gates of their accesses
  // An access that no gate opened at the edge before is held for a cycle,
  // because the solver's reads open their gate at the edge after.
  function automatic void check_grid_edge();
    foreach (grid_memory[i]) begin
      if (grid_pending[i] == core_edges - 1 && !opened(front_gate, edge_time) && !opened(south_gate, edge_time))
        fail($sformatf("memory %s: clk rose for no grid access at clk edge %0d (u_vinterp.u_read_gate and u_solver.u_staging_gate closed at the edge before, u_solver.u_front_gate and u_solver.u_south_gate at the edge after)",
                       GRID_MEMORY[i], core_edges - 1));
      if (memory_access[grid_memory[i]] != core_edges)
        continue;
      grid_accesses++;
      if (!opened(vinterp_read_gate, edge_time_before) && !opened(staging_gate, edge_time_before))
        grid_pending[i] = core_edges;
    end
  endfunction

  // Count the cycles in which one grid SRAM is written and the other read
  // Only the solver writes a grid, so a write marks a solve, and the SRAM
  // that it writes is the back grid. A solve ends at the first grid read of
  // the interpolator (the line-0 pass after the swap), a write to the other
  // SRAM, or a core reset.
  function automatic void check_grid_pair();
    int back;
    int front;

    back = -1;
    foreach (grid_memory[i]) begin
      if (grid_memory[i] < 0 || memory_access[grid_memory[i]] != core_edges)
        continue;
      if (memory_write[grid_memory[i]])
        back = i;
      else if (gates_present && vinterp_read_gate >= 0 && opened(vinterp_read_gate, edge_time_before))
        end_solve();
    end
    if (back < 0)
      return;
    front = 1 - back;
    if (back != solve_memory)
      end_solve();
    solve_memory = back;
    solve_writes++;
    if (grid_memory[front] < 0 || memory_access[grid_memory[front]] != core_edges || memory_write[grid_memory[front]])
      return;
    if (memory_address[grid_memory[front]] == memory_address[grid_memory[back]]) begin
      pair_same_address++;
    end else begin
      pair_cycles++;
      solve_pairs++;
    end
  endfunction

  // Report the solve that has just ended
  // The first solve after a core reset finds no valid front grid and skips
  // the blend. Every later solve of the workload blends, and must read the
  // front grid in cycles in which it writes the back grid.
  function automatic void end_solve();
    if (solve_memory < 0)
      return;
    solves++;
    solves_since_reset++;
    $display("%t  gate checks: solve %0d wrote %s in %0d cycles, %0d of them while %s was read at another address",
             $realtime, solves, GRID_MEMORY[solve_memory], solve_writes, solve_pairs, GRID_MEMORY[1 - solve_memory]);
    if (run_case == "workload" && solves_since_reset > 1 && solve_pairs == 0)
      fail($sformatf("grid pair: workload solve %0d wrote %s in %0d cycles and read %s in none of them",
                     solves, GRID_MEMORY[solve_memory], solve_writes, GRID_MEMORY[1 - solve_memory]));
    solve_memory = -1;
    solve_writes = 0;
    solve_pairs = 0;
  endfunction

  // Print the grid pair at the end of the run
  final begin
    end_solve();
    $display("FIGURE grid_pair_cycles %0d", pair_cycles);
    $display("gate checks: grid pair: %0d cycles of %0d solves read the front grid and wrote the back grid at another address, %0d at the same address",
             pair_cycles, solves, pair_same_address);
    if (run_case == "workload" && !failed && pair_cycles == 0)
      $display("BENCH FAIL grid pair: the workload's %0d solves never read the front grid while writing the back grid", solves);
  end

  // Time the edges
  always @(posedge clk) begin
    edge_time_before = edge_time;
    edge_time = $realtime;
    core_edge_time = $realtime;
    core_edges++;
  end

  always @(posedge cfg_clk)
    cfg_edge_time = $realtime;

  // Catch a reset pulse between two falling edges
  always @(rst_n)
    if (rst_n !== 1'b1)
      reset_pulse = 1'b1;

  // Judge the last clk edge, then sample the ports for the next
  always @(negedge clk) begin
    if (!listed) begin
      listed = 1'b1;
      list_gates();
    end
    if (scan_en !== 1'b0)
      scan_seen = 1'b1;

    if (core_armed && gates_present && !scan_seen)
      check_core_edge(since_release, rst_n === 1'b1 && !reset_pulse);
    if (memory_armed && gates_present && !scan_seen)
      check_grid_edge();
    if (memory_armed && !scan_seen)
      check_grid_pair();

    if (rst_n !== 1'b1 || reset_pulse) begin
      if (since_release != 0) begin
        reset_edges = 0;
        end_solve();
        solves_since_reset = 0;
      end
      reset_edges++;
      memory_armed = core_armed;
      core_armed = 1'b1;
      since_release = 0;
      reset_pulse = 1'b0;
    end else if (since_release < NEVER) begin
      since_release++;
      if (since_release == 4)
        progress($sformatf("after a core reset of %0d edges", reset_edges));
    end
    if (core_edges % PROGRESS_EDGES == 0 && core_armed)
      progress("so far");
  end

  // Configuration gates open from the third cfg_clk edge of a configuration reset
  always @(negedge cfg_clk) begin
    if (scan_en !== 1'b0)
      scan_seen = 1'b1;
    if (listed && gates_present && !scan_seen && cfg_low_edges >= 3) begin
      for (int id = 0; id < gate_count; id++) begin
        if (gate_kind[id] != KIND_CONFIG)
          continue;
        cfg_checks++;
        if (!opened(id, cfg_edge_time))
          fail($sformatf("clock gate %s closed at cfg_clk edge %0d of a configuration reset",
                         gate_name[id], cfg_low_edges));
      end
    end
    if (cfg_rst_n !== 1'b1)
      cfg_low_edges++;
    else
      cfg_low_edges = 0;
  end

endmodule

bind ICGx1_ASAP7_75t_L ltm_gate_probe u_gate_probe (
  .CLK  (CLK),
  .ENA  (ENA),
  .SE   (SE),
  .GCLK (GCLK)
);

bind fakeram_256x128 ltm_sram_probe u_memory_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);

`ifdef LTM_WIDE_STATS
bind fakeram7_256x256 ltm_sram_probe u_memory_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);
`endif

bind fakeregfile_64x64 ltm_regfile_probe u_memory_probe (
  .rclk   (rclk),
  .ren_in (ren_in),
  .wclk   (wclk),
  .wen_in (wen_in)
);

bind fakeregfile_128x64 ltm_regfile_probe u_memory_probe (
  .rclk   (rclk),
  .ren_in (ren_in),
  .wclk   (wclk),
  .wen_in (wen_in)
);

bind ltm ltm_gate_rules u_gate_rules (
  .clk       (clk),
  .rst_n     (rst_n),
  .cfg_clk   (cfg_clk),
  .cfg_rst_n (cfg_rst_n),
  .scan_en   (scan_en)
);
