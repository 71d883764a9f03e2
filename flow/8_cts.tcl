# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

read_corners
read_db $results_dir/7_place.odb
read_modes
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# Take the memories' clock gates off the clock ports
# Each memory clock pin is driven by a clock gate of its own. The tree
# builder clocked ungated memories well ahead of the registers, and hold
# repair at their inputs paid for it, so the gates are left out of the tree
# and hung on it once it is built, at an arrival chosen below.
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver getIoType] ne "OUTPUT" || ![string match ICG* [[$gate getMaster] getName]]} {
        continue
      }
      set clock_pin [$gate findITerm CLK]
      set port {}
      foreach bterm [[$clock_pin getNet] getBTerms] {
        if {[$bterm getName] in $clock_ports} {
          set port [$bterm getName]
        }
      }
      if {$port eq ""} {
        error "cts: [$gate getName] clocks [$inst getName] but not from a clock port"
      }
      lappend memory_gates [list $gate $iterm $port]
      $clock_pin disconnect
    }
  }
}
puts "cts: [llength $memory_gates] memory clock gates taken off the clock ports"

# Build the trees, estimating clock wires on M5
# The tree nets get no non-default rule, since timing repair after the tree
# can stop on one.
set_wire_rc -clock -layer $clock_layer
set tree_options {}
if {$clock_leaf_slew ne ""} {
  lappend tree_options -max_slew $clock_leaf_slew
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr none {*}$tree_options

# Trace a net back through buffers to a port, stopping at anything else
proc source_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return {}
}

# List the buffers that drive register clock pins straight from a port's tree
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match {[DS]DF*} [[[$iterm getInst] getMaster] getName]]} {
      set drives_registers 1
      break
    }
  }
  if {$drives_registers} {
    set port [source_port [[$inst findITerm A] getNet]]
    if {$port ne ""} {
      lassign [$inst getLocation] x y
      dict lappend leaves $port [list $inst $x $y]
    }
  }
}

# Clock arrival at a pin at one corner, midway between early and late
proc clock_arrival_ps {iterm port corner} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $name]]
  set head "($port ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "cts: no $port arrival at $name at the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Hang each memory clock gate on the register tree, ahead of the registers
# The memories' inputs need 50 ps of hold, and a memory clocked at the mean
# arrival of the registers took 1,416 of release 1.0's 1,885 hold buffers.
# Their setup has well over 100 ps to spare, so each gate taps the register
# tree where the memory's edge comes memory_clock_advance before the
# registers' mean at the slow corner. The taps are tried from the nearest
# leaf's input upwards. A memory clock pin loads 25 fF, so the gate is a
# strong one and stands at the pin.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
foreach entry $memory_gates {
  lassign $entry gate pin_iterm port
  set target [expr {[mean_clock_arrival $port slow] - $memory_clock_advance}]
  set pin [$pin_iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  foreach leaf [dict get $leaves $port] {
    lassign $leaf inst x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  lassign $best leaf distance
  $gate swapMaster [[ord::get_db] findMaster $memory_gate_cell]
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  [[$gate findITerm GCLK] getNet] setSigType CLOCK

  # Walk up the leaf's branch until the memory's edge is early enough
  set net [[$leaf findITerm A] getNet]
  set tried {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    [$gate findITerm CLK] connect $net
    estimate_parasitics -placement
    lappend tried [list $net [clock_arrival_ps $pin_iterm $port slow]]
    if {[lindex $tried end 1] <= $target} {
      break
    }
    [$gate findITerm CLK] disconnect
    set above NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set above [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $above
  }
  if {[llength $tried] == 0} {
    error "cts: [$gate getName] finds no tap on the branch of [$leaf getName]"
  }

  # Take the tap nearest the target
  set chosen [lindex [lsort -real -index 1 [lmap entry $tried {
    list [lindex $entry 0] [expr {abs([lindex $entry 1] - $target)}] [lindex $entry 1]
  }]] 0]
  lassign $chosen net gap arrival
  set clock_pin [$gate findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect $net
  puts [format "cts: %s clocks %s/%s from %s, %.1f ps at the slow corner for a target of %.1f ps; taps from %s %.1f um away gave %s ps" \
    [$gate getName] [[$pin_iterm getInst] getName] [[$pin_iterm getMTerm] getName] [$net getName] \
    $arrival $target [$leaf getName] [expr {$distance / double($dbu)}] \
    [join [lmap entry $tried {format %.1f [lindex $entry 1]}] ", "]]
}
estimate_parasitics -placement
global_connect

# Clock the gates of short stages earlier
# Each gate listed in early_gates taps the tree the given number of buffers
# above its own driver, which moves slack from the stage that its registers
# end to the stages that they start. A buffer left driving nothing is
# removed.
foreach {name levels} $early_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "cts: no clock gate $name"
  }
  set clock_pin [$gate findITerm CLK]
  set old_net [$clock_pin getNet]
  set net $old_net
  for {set level 0} {$level < $levels} {incr level} {
    set above NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set above [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$above eq "NULL"} {
      error "cts: $name has fewer than $levels buffers above it"
    }
    set net $above
  }
  $clock_pin disconnect
  $clock_pin connect $net
  set removed 0
  while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    incr removed
    set old_net $next
  }
  puts "cts: $name clocked from [$net getName], $levels buffers higher, $removed unloaded buffers removed"
}
estimate_parasitics -placement

# Give a small clock a buffer if the tree builder left it bare
# The builder may leave a clock of ten registers or fewer without a tree,
# and a clock without one fails the sign-off's clock check.
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    puts "cts: $port has no tree, buffering it"
    insert_buffer -net [$net getName] -buffer_cell $small_clock_buffer \
      -buffer_name ${port}_root -net_name ${port}_root
  }
}

# Clock cells of a register, from the one below its port down to the one at its clock pin
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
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
    set path [linsert $path 0 $driver]
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $path
}

# Order flip-flops from a point, each next the nearest one left
proc nearest_first {insts here} {
  lassign $here here_x here_y
  set order {}
  while {[llength $insts]} {
    set best 0
    set best_distance -1
    set position 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set inst [lindex $insts $best]
    lassign [$inst getLocation] here_x here_y
    lappend order $inst
    set insts [lreplace $insts $best $best]
  }
  return [list $order [list $here_x $here_y]]
}

# Reorder each scan chain by clock path
# Scan neighbours on two branches of the tree see the variation of both in
# the shift mode's hold check, and most such pairs needed a hold buffer.
# Each chain keeps its flip-flops and its last one, and takes the others leaf
# by leaf, so neighbours share a leaf or part low in the tree.
for {set index 0} {$index <= $clk_chain_count} {incr index} {
  set input_net [[$block findBTerm "scan_in\[$index\]"] getNet]

  # Trace the chain as stitched, through any buffers that repair put on it
  set chain {}
  set passed {}
  set net $input_net
  while {1} {
    set next {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets current]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next $inst
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend passed $inst
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1 || [lindex $next 0] in $chain} {
      error "cts: scan chain $index is not a single path at [$net getName]"
    }
    lappend chain [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  if {[llength $chain] == 0} {
    error "cts: scan_in\[$index\] reaches no scan input"
  }

  # Group the flip-flops by leaf, the last one's group apart
  set end [lindex $chain end]
  set groups {}
  set path_of {}
  set leaf_of {}
  foreach inst $chain {
    set path [clock_path $inst]
    set leaf [[lindex $path end] getName]
    dict set leaf_of $inst $leaf
    dict set path_of $leaf $path
    if {$inst ne $end} {
      dict lappend groups $leaf $inst
    }
  }
  set end_leaf [dict get $leaf_of $end]
  set end_group {}
  if {[dict exists $groups $end_leaf]} {
    set end_group [dict get $groups $end_leaf]
    dict unset groups $end_leaf
  }
  set centre_of {}
  dict for {leaf members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    dict set centre_of $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }

  # Take the leaves in turn, each next the nearest of those closest in the tree
  set order {}
  set here [[lindex $chain 0] getLocation]
  set current {}
  while {[dict size $groups]} {
    set best {}
    dict for {leaf members} $groups {
      set path [dict get $path_of $leaf]
      set shared 0
      while {$shared < [llength $path] && [lindex $path $shared] eq [lindex $current $shared]} {
        incr shared
      }
      lassign [dict get $centre_of $leaf] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best eq "" || $shared > [lindex $best 1] || ($shared == [lindex $best 1] && $distance < [lindex $best 2])} {
        set best [list $leaf $shared $distance]
      }
    }
    set leaf [lindex $best 0]
    lassign [nearest_first [dict get $groups $leaf] $here] taken here
    lappend order {*}$taken
    set current [dict get $path_of $leaf]
    dict unset groups $leaf
  }
  lassign [nearest_first $end_group $here] taken here
  lappend order {*}$taken $end

  # Stitch the new order from scan_in through QN and SI
  set net $input_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Remove the buffers that fed scan inputs alone
  set removed 0
  foreach inst [lreverse $passed] {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
      incr removed
    }
  }

  # Count the neighbours on two leaves
  set before 0
  set after 0
  foreach old [lrange $chain 0 end-1] next_old [lrange $chain 1 end] new [lrange $order 0 end-1] next_new [lrange $order 1 end] {
    incr before [expr {[dict get $leaf_of $old] ne [dict get $leaf_of $next_old]}]
    incr after [expr {[dict get $leaf_of $new] ne [dict get $leaf_of $next_new]}]
  }
  puts [format "cts: scan chain %d, %d flip-flops on %d leaves, neighbours on two leaves %d before and %d after reordering, %d buffers removed" \
    $index [llength $order] [llength [lsort -unique [dict values $leaf_of]]] $before $after $removed]
}

# Time the propagated clocks
# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree stands.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
foreach clock $clock_ports {
  foreach corner {slow fast} {
    puts [format "cts: %s mean register latency at %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
report_scenes cts_built

# Repair setup, then hold at both corners and in both modes
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect

# Legalize the repairs
detailed_placement
check_placement -verbose

# Report the scan enable tree
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
set buffers 0
set widest 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  set widest [expr {max($widest, $loads)}]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
puts "cts: $scan_enable_port drives its loads through $buffers buffers and inverters, at most $widest loads a net"

# Report the tree and timing
estimate_parasitics -placement
report_design_area
report_clock_skew -setup -digits 1
report_scenes cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_path_reports 8_cts

write_db $results_dir/8_cts.odb
