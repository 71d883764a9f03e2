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

  # Fill the rows again
  # A filler takes the implant of the cell on its left, so a swapped cell
  # would otherwise leave a filler of its old Vt beside it. An LVT or SLVT
  # filler alone between two other cells is narrower than the 108 nm that
  # the select width rule gives the Vt layers.
  if {$swapped > 0} {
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
