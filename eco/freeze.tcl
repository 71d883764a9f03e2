# Functional ECO: CTRL.FREEZE

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]
set_thread_count $thread_count
file mkdir $reports_dir
set start_db $::env(START_DB)
set new_netlist $::env(NEW_NETLIST)

read_corners
read_db $start_db
set ::clock_tree_built 1
read_modes
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco: start $start_db, [llength [$block getInsts]] cells"

# Record each cell's master and place, and the pins of each signal net
proc layout_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$::block getNets] {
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

source [file join [file dirname [info script]] freeze_lookup.tcl]

# ------------------------------------------------------------------
# Scan chains of the start

# Follow a net through buffers and inverters to scan inputs and scan outputs
proc chain_sinks {net} {
  set found {}
  set stack [list $net]
  set seen {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin_name eq "SI" && [string match SDF* [master_of $inst]]} {
        lappend found $inst
      } elseif {$pin_name eq "A" && [regexp {^(BUF|INV|HB)} [master_of $inst]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend stack $out
        }
      }
    }
  }
  return $found
}

# Name the clock port behind a clock pin, through buffers and gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst [driver $net]
    set master [master_of $inst]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [pin_net $inst A]
    } elseif {[string match ICG* $master]} {
      set net [pin_net $inst CLK]
    } else {
      return "none"
    }
  }
  return "none"
}

# List the flip-flops of one chain, from scan_in to scan_out
proc trace_chain {chain} {
  set net [[$::block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  while {1} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      fail "chain $chain: [llength $sinks] scan inputs or outputs after [llength $flops] flip-flops"
    }
    set sink [lindex $sinks 0]
    if {[string match scan_out* $sink]} {
      if {$sink ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $sink"
      }
      return $flops
    }
    lappend flops $sink
    set net [pin_net $sink QN]
  }
}

# Put a new scan flop on a shortest chain of its clock
# It goes right ahead of the flip-flop of such a chain that lies nearest to
# the register that the new one is placed beside, so that the chains of
# clk stay within one flip-flop of each other.
proc insert_in_chain {flop reference} {
  set clock [clock_port [pin_net $reference CLK]]
  set shortest {}
  dict for {chain members} $::chain_members {
    if {[dict get $::chain_clocks $chain] eq $clock &&
        ($shortest eq "" || [llength $members] < $shortest)} {
      set shortest [llength $members]
    }
  }
  lassign [$reference getLocation] rx ry
  set best {}
  dict for {chain members} $::chain_members {
    if {[dict get $::chain_clocks $chain] ne $clock || [llength $members] != $shortest} {
      continue
    }
    foreach member $members {
      lassign [$member getLocation] x y
      set distance [expr {abs($x - $rx) + abs($y - $ry)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $member]
      }
    }
  }
  lassign $best distance chain ahead_of
  set si [pin $ahead_of SI]
  [pin $flop SI] connect [$si getNet]
  [pin $flop SE] connect [pin_net $ahead_of SE]
  reconnect $si [pin_net $flop QN]
  set members [dict get $::chain_members $chain]
  set at [lsearch -exact $members $ahead_of]
  dict set ::chain_members $chain [linsert $members $at $flop]
  puts [format "eco: %s joins chain %d ahead of %s, %.1f um from %s" [$flop getName] $chain \
    [$ahead_of getName] [expr {double($distance) / [$::block getDbUnitsPerMicron]}] [$reference getName]]
}

# Trace the chains of the start
set chain_members {}
set chain_clocks {}
for {set chain 0} {$chain < 9} {incr chain} {
  dict set chain_members $chain [trace_chain $chain]
  dict set chain_clocks $chain [clock_port [pin_net [lindex [dict get $chain_members $chain] 0] CLK]]
}

# Make the change with scan flip-flops on the chains
remove_fillers
lassign [layout_snapshot] cells_before nets_before
global_route -start_incremental
set flop_master SDFHx1_ASAP7_75t_L
set register_masters SDF*
set scan_chains 1
source [file join [file dirname [info script]] freeze_edits.tcl]

# ------------------------------------------------------------------
# Placement

# Place each new cell at the middle of the pins that it connects
proc connected_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$cell getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Count the free sites of every row in a box
# Fillers are out, so a site is free where no cell covers it. Each row keeps
# the spans of the placed cells and macros that cover it.
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
}
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
set row_bottom [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set row_spans {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {([$box yMin] - $row_bottom) / $row_height}]
  set last [expr {([$box yMax] - $row_bottom - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend row_spans $index [list [$box xMin] [$box xMax]]
  }
}
proc free_sites {x0 y0 x1 y1} {
  set free 0
  foreach row $::rows {
    lassign $row rx0 ry0 rx1 ry1 site
    if {$ry1 <= $y0 || $ry0 >= $y1} {
      continue
    }
    set left [expr {max($rx0, $x0)}]
    set right [expr {min($rx1, $x1)}]
    if {$right <= $left} {
      continue
    }
    set covered {}
    set index [expr {($ry0 - $::row_bottom) / $::row_height}]
    if {[dict exists $::row_spans $index]} {
      foreach span [dict get $::row_spans $index] {
        lassign $span a b
        if {$b > $left && $a < $right} {
          lappend covered [list [expr {max($a, $left)}] [expr {min($b, $right)}]]
        }
      }
    }
    set used 0
    set reach $left
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span a b
      set a [expr {max($a, $reach)}]
      if {$b > $a} {
        incr used [expr {$b - $a}]
        set reach $b
      }
    }
    incr free [expr {($right - $left - $used) / $site}]
  }
  return $free
}

# Put each new cell at its pins, taking the cells that touch placed ones first
set waiting $added
set tentative {}
while {[llength $waiting]} {
  set left {}
  foreach inst $waiting {
    set centre [connected_centre $inst]
    if {$centre eq {}} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set tentative [$inst getName] $centre
  }
  if {[llength $left] == [llength $waiting]} {
    fail "[llength $left] new cells connect no placed cell"
  }
  set waiting $left
}

# Measure the free sites within 10 um of each new cell's loads
set margin [expr {10 * $dbu}]
set sites_report [open $reports_dir/freeze_sites.rpt w]
puts $sites_report [format "%-32s %-22s %5s %18s %10s" cell master loads "loads centre (um)" "free sites"]
foreach inst $added {
  set xs {}
  set ys {}
  set load_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$cell getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
      incr load_count
    }
  }
  if {$load_count == 0} {
    fail "[$inst getName] drives nothing"
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  puts $sites_report [format "%-32s %-22s %5d %8.1f %8.1f %10d" [$inst getName] [master_of $inst] $load_count \
    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] [free_sites $x0 $y0 $x1 $y1]]
}
close $sites_report
puts "eco: free sites near the loads in $reports_dir/freeze_sites.rpt"

# Legalize the new cells alone
# Every cell of the start is locked, so none of them moves.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# List where the new cells went
set cells_report [open $reports_dir/freeze_cells.rpt w]
puts $cells_report [format "%-32s %-22s %9s %9s %13s" cell master "x (um)" "y (um)" "moved (um)"]
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $tentative [$inst getName]] tx ty
  puts $cells_report [format "%-32s %-22s %9.3f %9.3f %13.3f" [$inst getName] [master_of $inst] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]]
}
close $cells_report
puts "eco: new cells and their places in $reports_dir/freeze_cells.rpt"

# Check that no cell of the start moved, changed or went
lassign [layout_snapshot] cells_after nets_after
set counts [dict create added 0 resized 0 moved 0 removed 0]
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} {
    dict incr counts removed
  } elseif {[lindex [dict get $cells_after $name] 0] ne [lindex $entry 0]} {
    dict incr counts resized
  } elseif {[dict get $cells_after $name] ne $entry} {
    dict incr counts moved
  }
}
dict set counts added [expr {[dict size $cells_after] - [dict size $cells_before] + [dict get $counts removed]}]
puts [format "eco: %d cells added, %d resized, %d moved, %d removed" {*}[dict values $counts]]
if {[dict get $counts resized] + [dict get $counts moved] + [dict get $counts removed] > 0} {
  fail "a cell of the start changed"
}

# ------------------------------------------------------------------
# Routing

# Find the nets whose pins changed, and name their group
proc net_group {net} {
  set name [$net getName]
  if {[string match eco_* $name]} {
    return "new net"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getMTerm] getName]
  }
  if {"CLK" in $pins} {
    return "clock"
  }
  if {"SE" in $pins} {
    return "scan enable"
  }
  if {"SI" in $pins} {
    return "scan chain"
  }
  return "logic"
}
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set routed_report [open $reports_dir/freeze_nets.rpt w]
set groups {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set group [net_group $net]
  dict incr groups $group
  puts $routed_report [format "%-14s %s" $group $name]
}
close $routed_report
puts "eco: [dict size $touched] nets rerouted, by group: $groups (listed in $reports_dir/freeze_nets.rpt)"

# Drop their old wires and route them again
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports_dir/freeze_congestion.rpt
detailed_route -output_drc $reports_dir/freeze_drc.rpt -verbose 1
set drc_count 0
if {[file exists $reports_dir/freeze_drc.rpt]} {
  set stream [open $reports_dir/freeze_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "eco: $drc_count DRC violations left, listed in $reports_dir/freeze_drc.rpt"

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Scan chains

# Trace every chain and report it as the stitch step does
set chain_report [open $reports_dir/freeze_chains.rpt w]
set on_chains 0
for {set chain 0} {$chain < 9} {incr chain} {
  set flops [trace_chain $chain]
  set clock [clock_port [pin_net [lindex $flops 0] CLK]]
  set line [format "scan stitch: chain %d on %-7s %4d flip-flops, ends at %s" $chain $clock [llength $flops] \
    [[lindex $flops end] getName]]
  puts $line
  puts $chain_report $line
  incr on_chains [llength $flops]
  foreach flop $flops {
    if {[clock_port [pin_net $flop CLK]] ne $clock} {
      fail "chain $chain holds [$flop getName] of another clock"
    }
  }
}
close $chain_report
set scan_flops [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {master_of $inst}] SDF*]]
if {$on_chains != $scan_flops} {
  fail "$on_chains flip-flops on chains of $scan_flops"
}

# ------------------------------------------------------------------
# Results

report_design_area
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells [concat $filler_cells $tap_master] $results_dir/final.v
write_verilog -include_pwr_gnd $results_dir/final_physical.v

# Time the changed layout on extracted wires
# Extraction drops the patches that the router made in this session, so it
# follows the writes above.
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_scenes freeze
write_path_reports freeze
puts "eco: wrote $results_dir/final.odb, final.def, final.v and final_physical.v"
