# Timing ECO on the routed layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

read_corners
read_db $results_dir/10_route_detail.odb
set ::clock_tree_built 1
read_modes
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# Count failing endpoints and limit pins by scene
proc count_violations {stage} {
  set total 0
  foreach scene [sta::scenes] {
    set name [$scene name]
    set counts {}
    foreach {check min_max} {setup max hold min} {
      set ends [find_timing_paths -path_delay $min_max -scenes $name -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]
      lappend counts $check [llength $ends]
    }
    foreach {check option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
      sta::with_output_to_variable report {
        report_check_types $option -violators -scenes $name
      }
      lappend counts $check [regexp -all -line {\(VIOLATED\)\s*$} $report]
    }
    puts [format "%s: %-10s violations: setup %d, hold %d, slew %d, capacitance %d, fanout %d" \
      $stage $name {*}[dict values $counts]]
    foreach count [dict values $counts] {
      incr total $count
    }
  }
  return $total
}

# Record each cell's master and place, and the pins of each signal net
proc layout_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Sort the cells into added, resized, moved and removed
proc cell_changes {before after} {
  set changes [dict create added {} resized {} moved {} removed {}]
  dict for {name entry} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $entry 0]} {
      dict lappend changes resized $name
    } elseif {[dict get $before $name] ne $entry} {
      dict lappend changes moved $name
    }
  }
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Take the worst slack of some pins
proc worst_pin_slack {pins min_max} {
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_$min_max])}]
  }
  return $worst
}

# Read the slack of every endpoint
proc endpoint_slacks {min_max} {
  set slacks {}
  foreach pin [sta::endpoints] {
    dict set slacks $pin [get_property $pin slack_$min_max]
  }
  return $slacks
}

# Take the worst setup slack of all scenes
proc worst_setup_slack {} {
  set worst 1e9
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
  }
  return $worst
}

# List the swapped cells that may have moved an endpoint's slack
# These are first the cells on its worst path and the loads of the path's
# nets. A pin takes the worst slew of all its arcs, so a swapped cell on a
# side input also changes the delays along the path; where the path and its
# loads hold no swapped cell, the cells of the whole fan-in cone are listed.
proc path_swaps {pin min_max batch} {
  set names {}
  foreach path [find_timing_paths -path_delay $min_max -to $pin -group_path_count 1] {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -of_objects $net] {
        set name [get_full_name [get_property $load instance]]
        if {[dict exists $batch $name]} {
          lappend names $name
        }
      }
    }
  }
  if {$names eq {}} {
    foreach inst [get_fanin -to $pin -flat -only_cells] {
      set name [get_full_name $inst]
      if {[dict exists $batch $name]} {
        lappend names $name
      }
    }
  }
  return $names
}

# Change a cell to another flavor of its master
proc swap_flavor {inst master} {
  global vt_lib_cells
  if {![dict exists $vt_lib_cells $master]} {
    dict set vt_lib_cells $master [lindex [get_lib_cells */$master] 0]
  }
  replace_cell $inst [dict get $vt_lib_cells $master]
}

# Clock latency of each register of clk at the slow corner, in ps
# A register's latency is midway between its early and late arrival, as
# the clock latency report counts it; the memories are left out.
proc register_latencies {} {
  set latencies {}
  dict for {pin latency} [dict get [::clock_arrival::sinks clk] slow] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {![[$inst getMaster] isBlock]} {
      dict set latencies $inst $latency
    }
  }
  return $latencies
}

proc latency_range {latencies} {
  set values [dict values $latencies]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Registers below a clock cell, through buffers
proc clock_cell_registers {cell} {
  set output [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
  set registers {}
  set nets [list [[$cell findITerm $output] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* $master]} {
        lappend nets [[$load findITerm GCLK] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match {[DS]DF*} $master]} {
        lappend registers $load
      }
    }
  }
  return $registers
}

# Clock cells above a register, from the one at its clock pin upwards
proc clock_cells {register} {
  set cells {}
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[string match BUF* $master]} {
      set input A
    } else {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm $input] getNet]
  }
  return $cells
}

# Worst slack at the registers' pins, in ps: setup at the slow corner or
# hold at the fast one in either mode
proc registers_slack {registers names check} {
  set pins {}
  foreach register $registers {
    foreach name $names {
      if {[$register findITerm $name] ne "NULL"} {
        lappend pins [get_pins [$register getName]/$name]
      }
    }
  }
  if {[llength $pins] == 0} {
    return 1e6
  }
  if {$check eq "setup"} {
    set ends [find_timing_paths -path_delay max -scenes slow -through $pins]
  } else {
    set ends [find_timing_paths -path_delay min -scenes {fast shift_fast} -through $pins]
  }
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Step a clock cell to the next slower or faster flavor, or return {}
proc clock_flavor {cell direction} {
  set master [[$cell getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} {
    return {}
  }
  set next [dict get [expr {$direction eq "slower" ? {SL L L R R {}} : {R L L SL SL {}}}] $flavor]
  if {$next eq ""} {
    return {}
  }
  return $stem$next
}

# Skew of the worst setup path between two registers, in ps
proc pair_skew {launch endpoint} {
  set ends [find_timing_paths -path_delay max -scenes slow -from [get_pins [$launch getName]/CLK] -to $endpoint]
  if {[llength $ends] == 0} {
    return 1e6
  }
  set path_end [lindex $ends 0]
  return [expr {[$path_end target_clk_delay] * 1e12 - [get_property [get_pins [$launch getName]/CLK] arrival_max_rise] \
    + [$path_end check_crpr] * 1e12}]
}

# Least skew of a list of register pairs, in ps
proc least_skew {pairs} {
  set least 1e6
  foreach {launch endpoint} $pairs {
    set least [expr {min($least, [pair_skew $launch $endpoint])}]
  }
  return $least
}

# Worst setup endpoints at the slow corner, one path each, worst first
proc worst_setup_ends {count} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count [expr {4 * $count}] -sort_by_slack]
  set ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends]
  return [lrange $ends 0 [expr {$count - 1}]]
}

# Skew of a setup path in ps, as the stage table counts it, or nothing for a
# path from a port or without a capture clock
proc path_end_skew {path_end} {
  set start [$path_end startpoint]
  if {[get_property $start is_port] || [$path_end target_clk] eq "NULL"} {
    return {}
  }
  set clock_pin [lindex [get_pins -of_objects [$start instance] -filter "is_register_clock == 1"] 0]
  return [expr {[$path_end target_clk_delay] * 1e12 - [get_property $clock_pin arrival_max_rise] \
    + [$path_end check_crpr] * 1e12}]
}

# Logic cells on a path's data, without registers, clock cells and macros
proc path_logic_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_property $pin instance]
    if {[get_property $inst liberty_cell] eq "" || [get_property $inst is_sequential]
        || [get_property $inst is_clock_gate] || [get_property $inst is_macro] || [get_property $inst is_memory]
        || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      continue
    }
    set clocked 0
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {!$clocked && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# Logic cells of the paths to a path's endpoint within a window of its slack
proc endpoint_logic_cells {path_end window} {
  set limit [expr {[$path_end slack] + $window * 1e-12}]
  set cells {}
  foreach other [find_timing_paths -path_delay max -scenes slow -to [[$path_end path] pin] \
                   -group_path_count 50 -endpoint_path_count 50] {
    if {[$other slack] > $limit} {
      continue
    }
    foreach inst [path_logic_cells $other] {
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# Next faster flavor of a logic master, or nothing
proc faster_flavor {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavor]} {
    return {}
  }
  set next $stem[dict get {R L L SL} $flavor]
  if {[llength [get_lib_cells -quiet */$next]] == 0} {
    return {}
  }
  return $next
}

# Time the routed layout on extracted wires
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_scenes eco_before
set violations_before [count_violations eco_before]

if {$violations_before == 0} {
  puts "eco: nothing violates, so no cell or net is changed and the routed layout is written as read"
  set violations_after 0
} else {
  puts "eco: $violations_before violations, repairing"

  # Take out the fillers and record the layout
  remove_fillers
  lassign [layout_snapshot $block] cells_before nets_before

  # Repair slew and load, then setup and hold
  # The repaired nets are routed again, so hold aims at the route stage's
  # margin rather than the tree's.
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $route_hold_margin

  # Legalize only the new, resized and moved cells
  # Every other cell is locked, so that the routed layout around them stays.
  set changes [cell_changes $cells_before [lindex [layout_snapshot $block] 0]]
  set movable [concat [dict get $changes resized] [dict get $changes moved]]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] && $name ni $movable} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Find the nets whose pins changed or moved
  lassign [layout_snapshot $block] cells_after nets_after
  set changes [cell_changes $cells_before $cells_after]
  set touched {}
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  puts [format "eco: %d cells added, %d resized, %d removed, %d moved" \
    [llength [dict get $changes added]] [llength [dict get $changes resized]] \
    [llength [dict get $changes removed]] [llength [dict get $changes moved]]]

  # Drop the old wires of those nets and route them again
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports_dir/11_eco_congestion.rpt
  detailed_route -output_drc $reports_dir/11_eco_drc.rpt -verbose 1

  # Count what the router left
  set drc_count 0
  if {[file exists $reports_dir/11_eco_drc.rpt]} {
    set stream [open $reports_dir/11_eco_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
  }
  puts "eco: [dict size $touched] nets rerouted, $drc_count DRC violations left, listed in $reports_dir/11_eco_drc.rpt"

  # Fill the rows again
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}

# Give spare setup slack back as leakage
# Logic cells step from SLVT to LVT to RVT, whose masters differ only in
# their implant, so every wire stays. The step needs the parasitics read
# above, and the router's patches from a repair are lost if the layout is
# extracted before it is written, so a repaired layout keeps its cells.
if {$violations_before > 0} {
  puts "power: the repair rerouted nets, so no cell changes threshold voltage"
} else {
  set power_start [clock seconds]
  set vt_lib_cells {}
  set next_flavor {SL L L R}

  # Tune the clock tree by threshold voltage
  # A clock gate or buffer can take a faster or slower flavor of its
  # master, whose footprint and pins are the same, so no wire changes. The
  # early gates step slower while clk's register spread at SS is over its
  # budget. Then, for each worst path whose skew is against it, the leaf or
  # one of the two cells above it steps, on the capture's side slower or on
  # the launch's faster. A step may be taken only if the other paths of its
  # registers keep the worst setup slack less clock_vt_setup_give, hold
  # keeps the tree's margin, the spread keeps its budget and no path that
  # has been among the worst turns or grows against its skew. Of those, the
  # step that leaves its registers the most setup slack is taken, and a
  # round is undone if the spread still leaves its budget. The paths that
  # pay may join the worst, and a later round steps their own clock cells,
  # so a pipeline whose stages lean against the data is set upright from its
  # end.
  set clock_floor [expr {[worst_setup_slack] - $clock_vt_setup_give}]
  set latencies [register_latencies]
  lassign [latency_range $latencies] low high
  puts [format "clock vt: registers of clk from %.1f to %.1f ps at SS, setup floor %.1f ps" $low $high $clock_floor]
  foreach {name levels} $early_gates {
    set gate [$block findInst $name]
    set registers [clock_cell_registers $gate]
    while {$high - $low > $tuned_spread_max} {
      set group {}
      foreach register $registers {
        if {[dict exists $latencies $register]} {
          lappend group [dict get $latencies $register]
        }
      }
      if {[llength $group] == 0} {
        break
      }
      set group_low [tcl::mathfunc::min {*}$group]
      set master [clock_flavor $gate slower]
      if {$group_low > $low + 0.05 || $master eq ""} {
        break
      }
      set old_master [[$gate getMaster] getName]
      swap_flavor [get_cells [$gate getName]] $master
      if {[registers_slack $registers {Q QN} setup] < $clock_floor} {
        swap_flavor [get_cells [$gate getName]] $old_master
        puts "clock vt: $name stays $old_master, since its registers' paths would fall below the floor"
        break
      }
      set latencies [register_latencies]
      lassign [latency_range $latencies] low high
      puts [format "clock vt: %s to %s, registers of clk from %.1f to %.1f ps" $name $master $low $high]
    }
  }
  set tuned {}
  set watched {}
  for {set round 1} {$round <= $clock_vt_rounds} {incr round} {
    set steps 0
    set round_steps {}
    set ends [lrange [find_timing_paths -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 \
      -sort_by_slack] 0 [expr {$balance_paths - 1}]]
    foreach path_end $ends {
      set start [$path_end startpoint]
      if {![get_property $start is_port]} {
        dict set watched [$path_end pin] [sta::sta_to_db_inst [$start instance]]
      }
    }
    foreach path_end $ends {
      set start [$path_end startpoint]
      if {[get_property $start is_port] || [$path_end target_clk] eq "NULL"} {
        continue
      }
      set launch [sta::sta_to_db_inst [$start instance]]
      set capture [sta::sta_to_db_inst [[[$path_end path] pin] instance]]
      if {![string match {[DS]DF*} [[$launch getMaster] getName]] || ![string match {[DS]DF*} [[$capture getMaster] getName]]} {
        continue
      }
      set skew [expr {[$path_end target_clk_delay] * 1e12 - [get_property [get_pins [$launch getName]/CLK] arrival_max_rise] \
        + [$path_end check_crpr] * 1e12}]
      if {$skew >= -$register_balance_tolerance} {
        continue
      }
      set path_name "[$launch getName] -> [$capture getName]"
      set endpoint [$path_end pin]
      set others {}
      dict for {other_end other_launch} $watched {
        if {$other_end ne $endpoint} {
          lappend others $other_launch $other_end
        }
      }
      set others_before [least_skew $others]
      set done 0
      set launch_cells [clock_cells $launch]
      set capture_cells [clock_cells $capture]
      set options {}
      foreach {own other direction checks} [list $capture_cells $launch_cells slower {{Q QN} setup {D SI} hold} \
          $launch_cells $capture_cells faster {D setup {Q QN} hold}] {
        foreach cell [lrange $own 0 2] {
          if {$cell ni $other} {
            lappend options $cell $direction $checks
          }
        }
      }
      set best {}
      set weighed {}
      foreach {leaf direction checks} $options {
        if {[dict exists $round_steps $leaf] || ([dict exists $tuned $leaf] && [dict get $tuned $leaf] ne $direction)} {
          continue
        }
        set master [clock_flavor $leaf $direction]
        if {$master eq ""} {
          continue
        }
        set old_master [[$leaf getMaster] getName]
        set registers [clock_cell_registers $leaf]
        if {[llength $registers] == 0} {
          continue
        }
        swap_flavor [get_cells [$leaf getName]] $master
        lassign $checks setup_pins - hold_pins -
        set setup [registers_slack $registers $setup_pins setup]
        set hold [registers_slack $registers $hold_pins hold]
        set others_after [least_skew $others]
        set new_skew [pair_skew $launch $endpoint]
        lassign [latency_range [register_latencies]] step_low step_high
        set spread [expr {$step_high - $step_low}]
        swap_flavor [get_cells [$leaf getName]] $old_master
        lappend weighed [format "%s %s: setup %.1f, hold %.1f, skew %+.1f, others %+.1f, spread %.1f" [$leaf getName] \
          $master $setup $hold $new_skew $others_after $spread]
        if {$setup < $clock_floor || $hold < $hold_margin || $new_skew <= $skew || $spread > $tuned_spread_max ||
            ($others_after < -$register_balance_tolerance && $others_after < $others_before - 0.5)} {
          continue
        }
        if {$best eq "" || $setup > [lindex $best 4]} {
          set best [list $leaf $direction $master $old_master $setup $hold]
        }
      }
      if {$best ne ""} {
        lassign $best leaf direction master old_master setup hold
        swap_flavor [get_cells [$leaf getName]] $master
        dict set tuned $leaf $direction
        dict set round_steps $leaf $old_master
        incr steps
        set done 1
        puts [format "clock vt: %s, slack %.1f ps, skew %+.1f ps: %s %s to %s, its registers keep setup %.1f and hold %.1f ps" \
          $path_name [expr {[$path_end slack] * 1e12}] $skew [$leaf getName] $old_master $master $setup $hold]
      }
      if {!$done} {
        puts [format "clock vt: %s, slack %.1f ps, skew %+.1f ps: no clock cell step keeps the floor, hold and the other paths' skew" \
          $path_name [expr {[$path_end slack] * 1e12}] $skew]
        foreach line $weighed {
          puts "clock vt:   weighed $line"
        }
      }
    }
    set latencies [register_latencies]
    lassign [latency_range $latencies] low high
    puts [format "clock vt: round %d, %d leaf steps, registers of clk from %.1f to %.1f ps" $round $steps $low $high]
    if {$high - $low > $tuned_spread_max} {
      puts "clock vt: the spread is over [format %.1f $tuned_spread_max] ps, so this round's steps are undone"
      dict for {leaf old_master} $round_steps {
        swap_flavor [get_cells [$leaf getName]] $old_master
      }
      break
    }
    if {$steps == 0} {
      break
    }
  }
  report_scenes power_before
  set setup_before [endpoint_slacks max]
  set hold_before [endpoint_slacks min]

  # Set the setup floor
  # The route stage balanced the clocks of the worst paths, and their slack
  # is the layout's margin at the fast grade, so the swaps do not spend it.
  # Every other endpoint keeps the slack of the first endpoint after the
  # balance_paths worst, plus a guard, or the recovery margin where that is
  # more, so the worst paths stay the ones that were balanced; an endpoint
  # with less keeps its own. The guard covers what the worst endpoints gain
  # when swapped cells beside them load their nets less.
  set ordered [lsort -real [dict values $setup_before]]
  set setup_floor [expr {max($power_recovery_margin, [lindex $ordered $balance_paths] + $power_recovery_guard)}]
  puts [format "power: setup floor %.1f ps, the slack of endpoint %d of %d and %.1f ps" \
    $setup_floor [expr {$balance_paths + 1}] [llength $ordered] $power_recovery_guard]
  set worst_before [lrange [lsort -real -stride 2 -index 1 $setup_before] 0 [expr {2 * $balance_paths - 1}]]

  # Collect the logic cells that may change
  # Flops, clock gates and tree buffers stay, because their clock pins set
  # the tree's balance.
  set candidates {}
  set flavor_read {}
  set kept 0
  foreach flavor {SL L} {
    foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_$flavor" *] {
      set master [get_property $inst ref_name]
      if {[regexp {^(FILLER|TAPCELL)} $master]} {
        continue
      }
      if {[get_property $inst liberty_cell] eq "" || [get_property $inst is_sequential] || [get_property $inst is_clock_gate]
          || [get_property $inst is_macro] || [get_property $inst is_memory]
          || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
        incr kept
        continue
      }
      set outputs {}
      set clocked 0
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin clocks] ne {}} {
          set clocked 1
        }
        if {[get_property $pin direction] eq "output"} {
          lappend outputs $pin
        }
      }
      foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {$clocked || $outputs eq {}} {
        incr kept
        continue
      }
      dict set candidates [get_full_name $inst] [list $inst $outputs $master $flavor]
      dict set flavor_read [get_full_name $inst] $flavor
    }
  }
  puts "power: [dict size $candidates] SLVT and LVT logic cells may change, $kept are kept"

  # Swap by slack, highest first, and undo the swaps on failing paths
  # Each round swaps the cells that keep this much above the margin. A swap
  # also changes the load on the nets that feed the cell, so the paths
  # beside it are checked too.
  set stuck {}
  foreach headroom {150 100 70 50 35 25 15 8} {
    set threshold [expr {$setup_floor + $headroom}]
    set batch {}
    dict for {name entry} $candidates {
      lassign $entry inst outputs master flavor
      if {$flavor eq "R" || [dict exists $stuck $name]} {
        continue
      }
      if {[worst_pin_slack $outputs max] >= $threshold} {
        set flavor [dict get $next_flavor $flavor]
        swap_flavor $inst [regsub {_(SL|L)$} $master _$flavor]
        dict set batch $name $master
      }
    }
    set undone 0
    while {[dict size $batch] > 0} {
      set failing {}
      dict for {name master} $batch {
        if {[worst_pin_slack [lindex [dict get $candidates $name] 1] max] < $setup_floor} {
          lappend failing $name
        }
      }

      # Keep every endpoint above its floor
      # A swapped cell loads its driver less, so hold may fall by about a
      # picosecond beside it. Hold may fall where it keeps the route stage's
      # margin.
      set low_ends 0
      foreach {min_max floor before} [list max $setup_floor $setup_before min $route_hold_margin $hold_before] {
        dict for {pin slack} [endpoint_slacks $min_max] {
          if {$slack < min($floor, [dict get $before $pin])} {
            incr low_ends
            lappend failing {*}[path_swaps $pin $min_max $batch]
          }
        }
      }

      # Slew and load limits may not break
      sta::with_output_to_variable limits {
        report_check_types -max_slew -max_capacitance -violators
      }
      foreach {line pin} [regexp -all -inline -line {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $limits] {
        incr low_ends
        foreach load [get_pins -of_objects [get_nets -of_objects [sta::find_pin $pin]]] {
          set name [get_full_name [get_property $load instance]]
          if {[dict exists $batch $name]} {
            lappend failing $name
          }
        }
      }

      if {$failing eq {} && $low_ends == 0} {
        break
      }
      if {$failing eq {}} {
        set failing [dict keys $batch]
      }
      foreach name [lsort -unique $failing] {
        lassign [dict get $candidates $name] inst outputs master flavor
        swap_flavor $inst [dict get $batch $name]
        dict unset batch $name
        dict set stuck $name 1
        incr undone
      }
    }
    dict for {name master} $batch {
      lassign [dict get $candidates $name] inst outputs old flavor
      set flavor [dict get $next_flavor $flavor]
      dict set candidates $name [list $inst $outputs [regsub {_(SL|L)$} $master _$flavor] $flavor]
    }
    puts [format "power: cells %3.0f ps or more above the margin, %5d swapped, %4d undone, worst setup %6.1f ps, %d s" \
      $headroom [expr {[dict size $batch] + $undone}] $undone [worst_setup_slack] [expr {[clock seconds] - $power_start}]]
  }

  # Check every endpoint against its slack before
  set low_ends {}
  foreach {min_max floor before} [list max $setup_floor $setup_before min $route_hold_margin $hold_before] {
    set count 0
    set lower 0
    dict for {pin slack} [endpoint_slacks $min_max] {
      if {$slack < min($floor, [dict get $before $pin])} {
        incr count
      }
      if {$slack < [dict get $before $pin]} {
        incr lower
      }
    }
    lappend low_ends $count $lower
  }
  # Check that the worst endpoints are still the balanced ones
  set worst_after [lrange [lsort -real -stride 2 -index 1 [endpoint_slacks max]] 0 [expr {2 * $balance_paths - 1}]]
  set joined {}
  foreach {pin slack} $worst_after {
    if {![dict exists $worst_before $pin]} {
      lappend joined [format "%s (%.1f ps)" [get_full_name $pin] $slack]
    }
  }
  if {$joined eq {}} {
    puts "power: the $balance_paths worst setup endpoints are the ones before the swaps"
  } else {
    puts "power: [llength $joined] endpoints joined the $balance_paths worst: [join $joined {, }]"
  }
  puts [format "power: setup endpoints below the margin or their slack before %d, lower than before %d" \
    [lindex $low_ends 0] [lindex $low_ends 1]]
  puts [format "power: hold endpoints below %s ps or their slack before %d, lower than before %d" \
    $route_hold_margin [lindex $low_ends 2] [lindex $low_ends 3]]

  # Count the swaps by flavor
  set swaps {}
  set swapped 0
  dict for {name entry} $candidates {
    set flavor [lindex $entry 3]
    if {$flavor ne [dict get $flavor_read $name]} {
      dict incr swaps "[dict get $flavor_read $name] to $flavor"
      incr swapped
    }
  }
  foreach step {{SL to L} {SL to R} {L to R}} {
    if {![dict exists $swaps $step]} {
      dict set swaps $step 0
    }
  }
  puts [format "power: %d cells swapped in %d s, SLVT to LVT %d, SLVT to RVT %d, LVT to RVT %d" \
    $swapped [expr {[clock seconds] - $power_start}] \
    [dict get $swaps {SL to L}] [dict get $swaps {SL to R}] [dict get $swaps {L to R}]]
  report_scenes power_after
  count_violations power_after

  # Speed up the worst paths that lean on the tree
  # A path among the balance_paths worst setup endpoints at SS whose capture
  # clock comes more than skew_vt_limit before its launch clock, after the
  # reconvergence credit, has its margin set by the tree's skew. Every logic
  # cell of its paths within skew_vt_window of its slack takes the next
  # faster flavor, so that it leaves the worst paths, and the next round
  # takes the paths that come up in its place. A swap is undone where it takes a hold endpoint below the route
  # stage's margin and its slack before, a setup endpoint below the worst
  # slack and its slack before, or a pin over its slew or load limit.
  set skew_start [clock seconds]
  set skew_swapped 0
  for {set round 1} {$round <= $skew_vt_rounds} {incr round} {
    set setup_round [endpoint_slacks max]
    set hold_round [endpoint_slacks min]
    set setup_least [expr {[tcl::mathfunc::min {*}[dict values $setup_round]]}]
    set batch {}
    set leaning 0
    foreach path_end [worst_setup_ends $balance_paths] {
      set skew [path_end_skew $path_end]
      if {$skew eq "" || $skew >= -$skew_vt_limit} {
        continue
      }
      incr leaning
      set faster 0
      foreach inst [endpoint_logic_cells $path_end $skew_vt_window] {
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        set next [faster_flavor $master]
        if {[dict exists $batch $name] || $next eq ""} {
          continue
        }
        swap_flavor $inst $next
        dict set batch $name [list $inst $master]
        incr faster
      }
      puts [format "skew vt: %s -> %s, slack %.1f ps, skew %+.1f ps: %d cells faster" \
        [get_full_name [$path_end startpoint]] [get_full_name [[$path_end path] pin]] \
        [expr {[$path_end slack] * 1e12}] $skew $faster]
    }
    if {$leaning == 0} {
      puts "skew vt: round $round, no path among the $balance_paths worst has more than $skew_vt_limit ps against it"
      break
    }

    # Undo the swaps that cost another path
    set undone 0
    while {[dict size $batch] > 0} {
      set failing {}
      set low_ends 0
      foreach {min_max floor before} [list max $setup_least $setup_round min $route_hold_margin $hold_round] {
        dict for {pin slack} [endpoint_slacks $min_max] {
          if {$slack < min($floor, [dict get $before $pin])} {
            incr low_ends
            lappend failing {*}[path_swaps $pin $min_max $batch]
          }
        }
      }
      sta::with_output_to_variable limits {
        report_check_types -max_slew -max_capacitance -violators
      }
      foreach {line pin} [regexp -all -inline -line {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $limits] {
        incr low_ends
        foreach load [get_pins -of_objects [get_nets -of_objects [sta::find_pin $pin]]] {
          set name [get_full_name [get_property $load instance]]
          if {[dict exists $batch $name]} {
            lappend failing $name
          }
        }
      }
      if {$failing eq {} && $low_ends == 0} {
        break
      }
      if {$failing eq {}} {
        set failing [dict keys $batch]
      }
      foreach name [lsort -unique $failing] {
        lassign [dict get $batch $name] inst master
        swap_flavor $inst $master
        dict unset batch $name
        incr undone
      }
    }
    incr skew_swapped [dict size $batch]
    puts [format "skew vt: round %d, %d paths against their skew, %d cells faster, %d undone, worst setup %.1f ps" \
      $round $leaning [dict size $batch] $undone [worst_setup_slack]]
    if {[dict size $batch] == 0} {
      puts "skew vt: no swap keeps the other paths, so the paths stay as they are"
      break
    }
  }
  set skews {}
  foreach path_end [worst_setup_ends $balance_paths] {
    set skew [path_end_skew $path_end]
    if {$skew ne ""} {
      lappend skews $skew
    }
  }
  puts [format "skew vt: %d cells faster in %d s, skew of the %d worst from %+.1f to %+.1f ps" $skew_swapped \
    [expr {[clock seconds] - $skew_start}] $balance_paths [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
  report_scenes skew_after
  count_violations skew_after

  # Fill the rows again
  # A filler takes the implant of the cell on its left, so a swapped cell
  # would otherwise leave a filler of its old Vt beside it. An LVT or SLVT
  # filler alone between two other cells is narrower than the 108 nm that
  # the select width rule gives the Vt layers.
  if {$swapped > 0 || $skew_swapped > 0} {
    remove_fillers
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
  }
}

report_design_area
write_db $results_dir/11_eco.odb
write_db $results_dir/final.odb
write_def $results_dir/final.def

# Write the netlist, logic alone and with every cell and supply
write_verilog -remove_cells [concat $filler_cells $tap_master] $results_dir/final.v
write_verilog -include_pwr_gnd $results_dir/final_physical.v

# Time the repaired layout
# Extraction drops the patches that the router made in this session, so it
# follows the writes above.
if {$violations_before > 0} {
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  report_scenes eco_after
  set violations_after [count_violations eco_after]
}
puts "eco: violations before $violations_before, after $violations_after"
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_path_reports 11_eco
