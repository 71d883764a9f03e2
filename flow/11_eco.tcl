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
