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
  puts [format "balance: worst slack %.1f ps, endpoint %d at %.1f ps, paths up to %.1f ps" \
    $worst $balance_paths $floor $ceiling]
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
      set score [expr {($hold >= 0 ? 1000.0 : 0.0) + min($cost, $slack + $gain)}]
      if {$cost >= $floor && ($best eq "" || $score > $best_score)} {
        set best $option
        set best_score $score
      }
    }
    set path_name "[$launch_inst getName] -> [$capture_inst getName]"
    if {$best eq ""} {
      puts [format "balance: %s, slack %.1f ps, skew %+.1f ps: no move keeps the paths that pay for it at %.1f ps" \
        $path_name $slack $skew $floor]
      continue
    }

    # Charge the move to the gate's other paths
    lassign $best kind gate gain cost hold
    dict set moves $gate $kind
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
