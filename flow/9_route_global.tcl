# Global routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

read_corners
read_db $results_dir/8_cts.odb
set ::clock_tree_built 1
read_modes
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Clock gate above a register, through buffers, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc register_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  return NULL
}

proc gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set cell [$iterm getInst]
      if {[string match BUF* [[$cell getMaster] getName]]} {
        lappend nets [[$cell findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $cell
      }
    }
  }
  return $registers
}

# Worst slack into or out of a gate's registers, in ps: setup at the slow
# corner or hold at the fast one
proc gate_slack {gate direction {check setup}} {
  set pins {}
  foreach register [gate_registers $gate] {
    foreach name [expr {$direction eq "-to" ? {D} : {Q QN}}] {
      if {[$register findITerm $name] ne "NULL"} {
        lappend pins [$register getName]/$name
      }
    }
  }
  if {$check eq "setup"} {
    set ends [find_timing_paths -path_delay max -scenes slow $direction [get_pins $pins]]
  } else {
    set ends [find_timing_paths -path_delay min -scenes fast $direction [get_pins $pins]]
  }
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# Clock latency of the core clock's registers at the slow corner, in ps
# Each register's latency is midway between its early and late arrival, as
# the clock latency report counts it. The latencies are read once a round.
proc read_register_latencies {} {
  global register_latencies
  set register_latencies {}
  dict for {pin latency} [dict get [::clock_arrival::sinks clk] slow] {
    dict set register_latencies [get_full_name [get_property $pin instance]] $latency
  }
  set values [dict values $register_latencies]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Buffers that drive clock nets
proc clock_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      incr count
    }
  }
  return $count
}

# Check a planned move against hold, the register spread and the clock
# buffer budget. The registers that move keep their latencies within the
# spread of the range read at the start of the round, a move may not leave
# a hold path it shortens negative, and a delay may not take the clock
# buffers past their budget.
proc move_allowed {kind arrivals gain hold range buffers} {
  global balance_spread_max clock_buffer_budget
  lassign $range low high
  if {$hold < 0 || [llength $arrivals] == 0} {
    return 0
  }
  if {$kind eq "advance"} {
    return [expr {[tcl::mathfunc::min {*}$arrivals] - $gain >= $high - $balance_spread_max}]
  }
  return [expr {[tcl::mathfunc::max {*}$arrivals] + $gain <= $low + $balance_spread_max &&
    $buffers < $clock_buffer_budget}]
}

proc clock_arrivals {registers} {
  global register_latencies
  set latencies {}
  foreach register $registers {
    set name [string map {\\ {}} [$register getName]]
    if {[dict exists $register_latencies $name]} {
      lappend latencies [dict get $register_latencies $name]
    }
  }
  return $latencies
}

# Plan one move for each of the worst paths with skew against it
# The paths taken are the balance_paths worst endpoints of the first round
# and those within balance_window of them, which the moves bring among the
# worst. A launching gate can tap the tree one buffer higher, or a capturing
# gate can drive its registers through one more buffer. The paths that pay
# for a move must keep at least the slack of the balance_paths-th worst
# endpoint, so that the skew moved onto them stays out of the worst paths. A
# move that leaves the hold paths it shortens positive at the fast corner,
# where delays are about 0.6 of the slow ones, is preferred, and then the one
# that leaves the most setup slack. A gate moves one way only.
proc plan_balance {directions ceiling} {
  global balance_tolerance balance_window balance_buffer_delay balance_paths
  set block [ord::get_db_block]
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 400 \
    -endpoint_path_count 1 -sort_by_slack]
  set worst [expr {[[lindex $ends 0] slack] * 1e12}]
  set floor [expr {[[lindex $ends [expr {$balance_paths - 1}]] slack] * 1e12}]
  if {$ceiling eq ""} {
    set ceiling [expr {$floor + $balance_window}]
  }
  set range [read_register_latencies]
  set buffers [clock_buffer_count]
  puts [format "balance: worst slack %.1f ps, endpoint %d at %.1f ps, paths up to %.1f ps" \
    $worst $balance_paths $floor $ceiling]
  puts [format "balance: registers of clk from %.1f to %.1f ps, %d clock buffers" {*}$range $buffers]
  set moves {}
  set gate_in {}
  set gate_out {}
  set gate_hold {}
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack > $ceiling} {
      break
    }
    set start [$path_end startpoint]
    if {[get_property $start is_port] || [$path_end target_clk] eq "NULL"} {
      continue
    }
    set launch_inst [$block findInst [get_full_name [$start instance]]]
    set capture_inst [$block findInst [get_full_name [[[$path_end path] pin] instance]]]
    if {$capture_inst eq "NULL" || ![string match {[DS]DF*} [[$capture_inst getMaster] getName]]} {
      continue
    }

    # Skip paths that a memory launches, since only a register's gate can move
    if {$launch_inst eq "NULL" || ![string match {[DS]DF*} [[$launch_inst getMaster] getName]]} {
      continue
    }
    set skew [expr {[$path_end target_clk_delay] * 1e12 - [pin_arrival $launch_inst CLK] \
      + [$path_end check_crpr] * 1e12}]
    if {$skew >= -$balance_tolerance} {
      continue
    }
    set launch_gate [register_gate $launch_inst]
    set capture_gate [register_gate $capture_inst]
    if {($launch_gate ne "NULL" && [dict exists $moves $launch_gate]) ||
        ($capture_gate ne "NULL" && [dict exists $moves $capture_gate])} {
      continue
    }

    # Price each move by the slack left on the paths that pay for it
    set options {}
    if {$launch_gate ne "NULL" && $launch_gate ne $capture_gate &&
        [dict get [dict merge [list $launch_gate advance] $directions] $launch_gate] eq "advance"} {
      set buffer [[net_driver [[$launch_gate findITerm CLK] getNet]] getInst]
      set above [[$buffer findITerm A] getNet]
      if {[string match BUF* [[$buffer getMaster] getName]] && [net_driver $above] ne "NULL"} {
        set gain [expr {[pin_arrival $launch_gate CLK] - [pin_arrival $buffer A]}]
        if {![dict exists $gate_in $launch_gate]} {
          dict set gate_in $launch_gate [gate_slack $launch_gate -to]
        }
        if {![dict exists $gate_hold $launch_gate]} {
          dict set gate_hold $launch_gate [gate_slack $launch_gate -from hold]
        }
        lappend options [list advance $launch_gate $gain [expr {[dict get $gate_in $launch_gate] - $gain}] \
          [expr {[dict get $gate_hold $launch_gate] - 0.6 * $gain}]]
      }
    }
    if {$capture_gate ne "NULL" && $capture_gate ne $launch_gate &&
        [dict get [dict merge [list $capture_gate delay] $directions] $capture_gate] eq "delay"} {
      if {![dict exists $gate_out $capture_gate]} {
        dict set gate_out $capture_gate [gate_slack $capture_gate -from]
      }
      if {![dict exists $gate_hold $capture_gate]} {
        dict set gate_hold $capture_gate [gate_slack $capture_gate -to hold]
      }
      lappend options [list delay $capture_gate $balance_buffer_delay \
        [expr {[dict get $gate_out $capture_gate] - $balance_buffer_delay}] \
        [expr {[dict get $gate_hold $capture_gate] - 0.6 * $balance_buffer_delay}]]
    }
    set best {}
    set best_score {}
    foreach option $options {
      lassign $option kind gate gain cost hold
      set score [expr {min($cost, $slack + $gain)}]
      if {$cost >= $floor && ($best eq "" || $score > $best_score) &&
          [move_allowed $kind [clock_arrivals [gate_registers $gate]] $gain $hold $range $buffers]} {
        set best $option
        set best_score $score
      }
    }
    set path_name "[$launch_inst getName] -> [$capture_inst getName]"
    if {$best eq ""} {
      puts [format "balance: %s, slack %.1f ps, skew %+.1f ps: no move keeps the paths that pay for it at %.1f ps, hold and the spread" \
        $path_name $slack $skew $floor]
      continue
    }

    # Charge the move to the gate's other paths
    lassign $best kind gate gain cost hold
    dict set moves $gate $kind
    if {$kind eq "delay"} {
      incr buffers
    }
    if {$kind eq "advance"} {
      dict set gate_in $gate $cost
    } else {
      dict set gate_out $gate $cost
    }
    puts [format "balance: %s, slack %.1f ps, skew %+.1f ps: %s %s by %.1f ps, the paths that pay keep %.1f ps, hold %.1f ps" \
      $path_name $slack $skew $kind [$gate getName] $gain $cost $hold]
  }
  return [list $moves $ceiling]
}

# Make the planned moves
proc move_clocks {moves} {
  global balance_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  dict for {gate kind} $moves {
    if {$kind eq "advance"} {
      set clock_pin [$gate findITerm CLK]
      set old_net [$clock_pin getNet]
      set above [[[[net_driver $old_net] getInst] findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $above
      while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $next
      }
      continue
    }

    # Put the new buffer at the middle of the gate's loads
    set net [[$gate findITerm GCLK] getNet]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    set location [list [expr {$sum_x / double($count) / $dbu}] [expr {$sum_y / double($count) / $dbu}]]
    insert_buffer -net [$net getName] -buffer_cell $balance_buffer -location $location \
      -buffer_name clkbuf_balance -net_name clk_balance
    set net [[$gate findITerm GCLK] getNet]
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      set output [[$iterm getInst] findITerm Y]
      if {[$iterm getIoType] eq "INPUT" && $output ne "NULL"} {
        [$output getNet] setSigType CLOCK
      }
    }
  }
}

# Worst slack of one register's paths, in ps: setup at the slow corner, or
# hold at the fast one in either mode
proc register_slack {inst direction {check setup}} {
  if {$direction eq "-from"} {
    set names {Q QN}
  } elseif {$check eq "setup"} {
    set names {D}
  } else {
    set names {D SI}
  }
  set pins {}
  foreach name $names {
    if {[$inst findITerm $name] ne "NULL"} {
      lappend pins [$inst getName]/$name
    }
  }
  if {$check eq "setup"} {
    set ends [find_timing_paths -path_delay max -scenes slow $direction [get_pins $pins]]
  } else {
    set ends [find_timing_paths -path_delay min -scenes {fast shift_fast} $direction [get_pins $pins]]
  }
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Plan one register move for each worst path still against its skew
# A gate move shifts a whole group by a tree buffer, which the other paths
# of the group often can't pay for. A single register can instead take a
# small clock buffer in front of it when it captures, or tap its leaf
# buffer's input when it launches. The same floor as for the gate moves
# protects the register's other paths, and a register moves one way only.
proc plan_register_moves {directions floor ceiling} {
  global register_balance_tolerance register_balance_buffer_delay
  set block [ord::get_db_block]
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 400 \
    -endpoint_path_count 1 -sort_by_slack]
  set range [read_register_latencies]
  set buffers [clock_buffer_count]
  puts [format "register balance: registers of clk from %.1f to %.1f ps, %d clock buffers" {*}$range $buffers]
  set moves {}
  set slack_in {}
  set slack_out {}
  set slack_hold {}
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack > $ceiling} {
      break
    }
    set start [$path_end startpoint]
    if {[get_property $start is_port] || [$path_end target_clk] eq "NULL"} {
      continue
    }
    set launch [$block findInst [get_full_name [$start instance]]]
    set capture [$block findInst [get_full_name [[[$path_end path] pin] instance]]]
    if {$launch eq "NULL" || $capture eq "NULL" || $launch eq $capture ||
        ![string match {[DS]DF*} [[$launch getMaster] getName]] ||
        ![string match {[DS]DF*} [[$capture getMaster] getName]]} {
      continue
    }
    set skew [expr {[$path_end target_clk_delay] * 1e12 - [pin_arrival $launch CLK] \
      + [$path_end check_crpr] * 1e12}]
    if {$skew >= -$register_balance_tolerance || [dict exists $moves $launch] || [dict exists $moves $capture]} {
      continue
    }

    # Price each move by the slack left on the register's other paths
    set options {}
    if {[dict get [dict merge [list $capture delay] $directions] $capture] eq "delay"} {
      set gain $register_balance_buffer_delay
      if {![dict exists $slack_out $capture]} {
        dict set slack_out $capture [register_slack $capture -from]
        dict set slack_hold $capture [register_slack $capture -to hold]
      }
      lappend options [list delay $capture $gain [expr {[dict get $slack_out $capture] - $gain}] \
        [expr {[dict get $slack_hold $capture] - 0.6 * $gain}]]
    }
    set leaf [[net_driver [[$launch findITerm CLK] getNet]] getInst]
    if {[dict get [dict merge [list $launch advance] $directions] $launch] eq "advance" &&
        [string match BUF* [[$leaf getMaster] getName]] && [net_driver [[$leaf findITerm A] getNet]] ne "NULL"} {
      set gain [expr {[pin_arrival $launch CLK] - [pin_arrival $leaf A]}]
      if {![dict exists $slack_in $launch]} {
        dict set slack_in $launch [register_slack $launch -to]
        dict set slack_hold $launch [register_slack $launch -from hold]
      }
      lappend options [list advance $launch $gain [expr {[dict get $slack_in $launch] - $gain}] \
        [expr {[dict get $slack_hold $launch] - 0.6 * $gain}]]
    }
    set best {}
    set best_score {}
    foreach option $options {
      lassign $option kind register gain cost hold
      set score [expr {min($cost, $slack + $gain)}]
      if {$cost >= $floor && ($best eq "" || $score > $best_score) &&
          [move_allowed $kind [clock_arrivals [list $register]] $gain $hold $range $buffers]} {
        set best $option
        set best_score $score
      }
    }
    set path_name "[$launch getName] -> [$capture getName]"
    if {$best eq ""} {
      puts [format "register balance: %s, slack %.1f ps, skew %+.1f ps: no move keeps the register's other paths at %.1f ps, hold and the spread" \
        $path_name $slack $skew $floor]
      continue
    }
    lassign $best kind register gain cost hold
    dict set moves $register $kind
    if {$kind eq "delay"} {
      incr buffers
    }
    puts [format "register balance: %s, slack %.1f ps, skew %+.1f ps: %s %s by %.1f ps, its other paths keep %.1f ps, hold %.1f ps" \
      $path_name $slack $skew $kind [$register getName] $gain $cost $hold]
  }
  return $moves
}

# Make the planned register moves
proc move_registers {moves} {
  global register_balance_buffer
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {register kind} $moves {
    set clock_pin [$register findITerm CLK]
    if {$kind eq "advance"} {
      set leaf [[net_driver [$clock_pin getNet]] getInst]
      set above [[$leaf findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $above
      continue
    }
    lassign [$register getLocation] x y
    insert_buffer -load_pins [get_pins [$register getName]/CLK] -buffer_cell $register_balance_buffer \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_register -net_name clk_register
    [[$register findITerm CLK] getNet] setSigType CLOCK
  }
}

# Route without overflow
# The route stops with an error if congestion is left, so a crowded layout
# never reaches detailed routing.
global_route -congestion_report_file $reports_dir/9_route_global_congestion.rpt -verbose

# Time the global routes
estimate_parasitics -global_routing
report_scenes route_global_unrepaired

# Repair on the routed estimate and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/9_route_global_congestion.rpt
global_connect

# Balance the clocks of the repaired paths
# A gated group can sit one buffer deeper in the tree than the group that
# captures from it. The tree stage's placement estimate hides part of that
# skew, but the global routes give it within about 2 ps of the routed
# layout, so the worst paths are balanced here and repaired again. Each
# round of moves brings other paths among the worst, so there are several.
set directions {}
set ceiling {}
set moved 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -global_routing
  lassign [plan_balance $directions $ceiling] moves ceiling
  puts "balance: round $round, [dict size $moves] clock moves"
  if {[dict size $moves] == 0} {
    break
  }
  global_route -start_incremental
  move_clocks $moves
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports_dir/9_route_global_congestion.rpt
  set directions [dict merge $directions $moves]
  incr moved [dict size $moves]
}
if {$moved > 0} {
  estimate_parasitics -global_routing
  report_scenes route_global_balanced
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $route_hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports_dir/9_route_global_congestion.rpt
  global_connect
}

# Balance the remaining worst paths register by register
estimate_parasitics -global_routing
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
set floor [expr {[[lindex $ends [expr {$balance_paths - 1}]] slack] * 1e12}]
set register_directions {}
set register_moved 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -global_routing
  set moves [plan_register_moves $register_directions $floor [expr {$floor + $register_balance_window}]]
  puts "register balance: round $round, [dict size $moves] register moves"
  if {[dict size $moves] == 0} {
    break
  }
  global_route -start_incremental
  move_registers $moves
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports_dir/9_route_global_congestion.rpt
  set register_directions [dict merge $register_directions $moves]
  incr register_moved [dict size $moves]
}
if {$register_moved > 0} {
  estimate_parasitics -global_routing
  report_scenes route_global_registers_balanced
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $route_hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports_dir/9_route_global_congestion.rpt
  global_connect
}

# Repair hold at the input ports as sign-off times it
estimate_parasitics -global_routing
global_route -start_incremental
repair_port_hold $port_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/9_route_global_congestion.rpt
global_connect

# Repair antennas and route the changes again
# The technology LEF of ASAP7 has no antenna rules, so nothing is found there.
global_route -start_incremental
repair_antennas
detailed_placement
global_route -end_incremental
check_antennas -verbose

# Report timing and area
estimate_parasitics -global_routing
report_design_area
report_scenes route_global
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_path_reports 9_route_global

write_db $results_dir/9_route_global.odb
