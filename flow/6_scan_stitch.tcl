# Scan chain stitching

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $results_dir/5_place_global.odb
set block [ord::get_db_block]
set scan_out_buffer [[ord::get_db] findMaster $scan_out_master]

# Trace a clock net back through gates and buffers to its port and its first gate
proc clock_source {net} {
  global clock_source_of
  set start $net
  if {[info exists clock_source_of($start)]} {
    return $clock_source_of($start)
  }
  set port {}
  set gate {}
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name]} {
        if {$gate eq ""} {
          set gate [$inst getName]
        }
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  set clock_source_of($start) [list $port $gate]
  return $clock_source_of($start)
}

# Remove a driver, and the drivers behind it, once nothing reads its output
proc remove_if_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial] && [$iterm getIoType] eq "OUTPUT"} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        remove_if_unloaded [$iterm getInst]
      }
    }
  }
}

# Sort the scan flip-flops by clock domain
set clk_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] port gate
  if {$gate eq ""} {
    set gate $port
  }
  set location [$inst getLocation]
  set entry [list $inst [lindex $location 0] [lindex $location 1] $gate]
  switch -- $port {
    clk     { lappend clk_flops $entry }
    cfg_clk { lappend cfg_flops $entry }
    default { error "scan stitch: [$inst getName] is clocked from '$port'" }
  }
}
puts "scan stitch: [llength $clk_flops] flip-flops on clk, [llength $cfg_flops] on cfg_clk"

# Order a band of flip-flops by clock gate
# Neighbours behind one gate share most of their clock path, so the hold
# check of the shift mode sees little skew between them. The gates run east
# along the lower half of the band and back west along the upper half, so
# both ends lie near the scan pins.
proc order_band {entries} {
  set groups {}
  foreach entry $entries {
    dict lappend groups [lindex $entry 3] $entry
  }

  # Snake through the centres of the gates
  set centres {}
  dict for {gate members} $groups {
    set x 0.0
    set y 0.0
    foreach entry $members {
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    lappend centres [list $gate [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set centres [lsort -real -index 2 $centres]
  set half [expr {[llength $centres] / 2}]
  set lower [lsort -real -increasing -index 1 [lrange $centres 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 1 [lrange $centres $half end]]

  # Take each gate's flip-flops nearest first
  set order {}
  set centres [concat $lower $upper]
  set here_x 0
  set here_y [lindex $centres 0 2]
  foreach centre $centres {
    set remaining [dict get $groups [lindex $centre 0]]
    while {[llength $remaining]} {
      set best 0
      set best_distance -1
      set index 0
      foreach entry $remaining {
        set distance [expr {abs([lindex $entry 1] - $here_x) + abs([lindex $entry 2] - $here_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $remaining $best] inst here_x here_y
      lappend order $inst
      set remaining [lreplace $remaining $best $best]
    }
  }
  return $order
}

# Cut the clk domain into equal horizontal bands, one chain each, and add the cfg_clk chain
set chains {}
set clk_flops [lsort -real -index 2 $clk_flops]
set total [llength $clk_flops]
for {set chain 0} {$chain < $clk_chain_count} {incr chain} {
  set first [expr {$chain * $total / $clk_chain_count}]
  set last [expr {($chain + 1) * $total / $clk_chain_count - 1}]
  lappend chains [order_band [lrange $clk_flops $first $last]]
}
set chains [linsert $chains $cfg_chain_index [order_band $cfg_flops]]

# Move a flip-flop that may end a chain to its end, since a synchronizer's
# first stage there would be sampled straight into the tester.
proc usable_end {inst} {
  global sync_first_stage_pattern
  if {[regexp $sync_first_stage_pattern [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

set ordered {}
foreach chain $chains {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[usable_end [lindex $chain $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan stitch: no flip-flop may end a chain"
  }
  set end [lindex $chain $index]
  lappend ordered [concat [lreplace $chain $index $index] [list $end]]
}
set chains $ordered

# Stitch each chain from scan_in to scan_out through QN and SI
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
  }

  # Drop the tie-off that the RTL put on the output
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_if_unloaded $driver
    }
  }

  # Drive the port through a buffer beside the last flip-flop, so that the
  # wire to the west edge and the port load stay off its functional net.
  set buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $chain end] getLocation]
  $buffer setPlacementStatus PLACED

  set domain [expr {$index == $cfg_chain_index ? "cfg_clk" : "clk"}]
  puts [format "scan stitch: chain %d on %-7s %4d flip-flops, ends at %s" \
    $index $domain [llength $chain] [[lindex $chain end] getName]]
  incr index
}

# Connect the supplies of the new buffers
global_connect

write_db $results_dir/6_scan_stitch.odb
