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

proc fail {message} {
  puts "eco: FAIL: $message"
  exit 1
}

# Index the registers by their RTL names
# Synthesis appends the kind of flip-flop to the name ($_SDFF_PP0_ and so on).
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$_" $name]
  if {$cut > 0} {
    dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

# The database escapes the brackets of a bus bit in a cell name
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc register {base} {
  set base [db_name $base]
  set found {}
  if {[dict exists $::registers $base]} {
    set found [dict get $::registers $base]
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers named $base"
  }
  return [lindex $found 0]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$name is unconnected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  fail "net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Check a cell's master and the nets on its pins
proc expect_cell {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    fail "[$inst getName] is a [master_of $inst], expected $pattern"
  }
}

# Take the net behind a port's input buffer
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [master_of [[lindex $loads 0] getInst]]]} {
    fail "port $port does not feed one input buffer"
  }
  return [pin_net [[lindex $loads 0] getInst] Y]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    fail "cannot create net $name"
  }
  return $net
}

# Add a cell with its pins connected
# connections alternates pin names and nets. The cell is placed later.
set added {}
proc add_cell {master name connections} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    fail "no master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  if {$inst eq "NULL"} {
    fail "cannot create cell $name"
  }
  foreach {pin_name net} $connections {
    [pin $inst $pin_name] connect $net
  }
  lappend ::added $inst
  return $inst
}

# Move one pin to another net
proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Put a new scan flop on the chain right ahead of another
proc insert_in_chain {flop ahead_of} {
  set si [pin $ahead_of SI]
  [pin $flop SI] connect [$si getNet]
  [pin $flop SE] connect [pin_net $ahead_of SE]
  reconnect $si [pin_net $flop QN]
}

# Record each cell's master and place, and the pins of each signal net
proc layout_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]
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

# ------------------------------------------------------------------
# New registers

# List the registers of release 1.3's netlist that the start lacks
# Register names carry over from synthesis, so the new ones must be exactly
# the four of the change, and no register of the start may have gone.
set stream [open $new_netlist]
set netlist_text [read $stream]
close $stream
set netlist_registers {}
foreach {line name} [regexp -all -inline -line {^\s*DFF\w+\s+\\?(\S+)\s*\(} $netlist_text] {
  dict set netlist_registers [db_name $name] 1
}
set new_registers {}
dict for {name value} $netlist_registers {
  if {[$block findInst $name] eq "NULL"} {
    lappend new_registers $name
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [master_of $inst]] && ![dict exists $netlist_registers [$inst getName]]} {
    fail "register [$inst getName] of the start is not in $new_netlist"
  }
}
puts "eco: [dict size $netlist_registers] registers in $new_netlist, new: [join $new_registers {, }]"

proc new_register {base} {
  set prefix "[db_name $base]\$_"
  set found {}
  foreach name $::new_registers {
    if {[string first $prefix $name] == 0} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    fail "expected one new register $base, found [llength $found]"
  }
  return [lindex $found 0]
}
set freeze_name [new_register u_regs.freeze]
set applied_name [new_register {u_cdc.settings[761]}]
set status_core_name [new_register {u_cdc.snapshot_core[37]}]
set status_cfg_name [new_register {u_cdc.snapshot_cfg[37]}]
if {[llength $new_registers] != 4} {
  fail "[llength $new_registers] new registers, the change adds four"
}

# ------------------------------------------------------------------
# Objects of the start

# Find the CTRL write terms at ENABLE's next-state cell
# ENABLE loads (settings reset & held value & no CTRL write) | (wdata[0] & CTRL write).
set enable [register u_regs.enable]
set enable_next [driver [pin_net $enable D]]
expect_cell $enable_next AO32*
set settings_live [pin_net $enable_next A2]
set ctrl_write_n [pin_net $enable_next A3]
set ctrl_write [pin_net $enable_next B2]
if {[pin_net $enable_next B1] ne [port_net reg_wdata[0]]} {
  fail "[$enable_next getName]/B1 is not reg_wdata\[0\]"
}
if {[pin_net [driver [pin_net $enable_next A1]] A] ne [pin_net $enable QN]} {
  fail "[$enable_next getName]/A1 is not the held ENABLE"
}

# Find the core reset at the copy of ENABLE
set applied_enable [register {u_cdc.settings[760]}]
set applied_enable_next [driver [pin_net $applied_enable D]]
expect_cell $applied_enable_next NOR2*
if {[pin_net $applied_enable_next A] ne [pin_net $enable QN]} {
  fail "[$applied_enable getName] does not copy u_regs.enable"
}
set core_reset [pin_net $applied_enable_next B]

# Find the solve condition's register and its loads
set solve_ok [register u_frame.solve_ok]
set inverters {}
foreach iterm [[pin_net $solve_ok QN] getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [string match INV* [master_of [$iterm getInst]]]} {
    lappend inverters [$iterm getInst]
  }
}
if {[llength $inverters] != 1} {
  fail "u_frame.solve_ok drives [llength $inverters] inverters, expected one"
}
set solve_ok_value [pin_net [lindex $inverters 0] Y]
set solve_ok_next [driver [pin_net $solve_ok D]]

# Find the status snapshot's last bits and the configuration reset
set status_core_last [register {u_cdc.snapshot_core[36]}]
set status_cfg_last [register {u_cdc.snapshot_cfg[36]}]
set status_cfg_next [driver [pin_net $status_cfg_last D]]
expect_cell $status_cfg_next NOR2*
if {[pin_net $status_cfg_next A] ne [pin_net $status_core_last QN]} {
  fail "[$status_cfg_last getName] does not copy [$status_core_last getName]"
}
set cfg_reset [pin_net $status_cfg_next B]

# Find the accepted transfer and the read data bits
# The acknowledge register loads exactly the accepted transfer.
set take [pin_net [register u_regs.reg_ack] D]
set write_value [port_net reg_write]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set address($bit) [port_net reg_addr\[$bit\]]
}
foreach bit {0 1 2 3} {
  set rdata($bit) [register "u_regs.reg_rdata\[$bit\]"]
  set rdata_old($bit) [pin_net $rdata($bit) D]
}

# ------------------------------------------------------------------
# Edits

remove_fillers
lassign [layout_snapshot] cells_before nets_before
global_route -start_incremental
set flop_master SDFHx1_ASAP7_75t_L

# Add CTRL.FREEZE beside ENABLE, with the same write terms
set freeze_value [new_net eco_freeze]
set freeze_n [new_net eco_freeze_n]
set freeze_next [new_net eco_freeze_next]
set freeze [add_cell $flop_master $freeze_name [list CLK [pin_net $enable CLK] D $freeze_next QN $freeze_n]]
add_cell INVx1_ASAP7_75t_R u_eco_freeze_hold [list A $freeze_n Y $freeze_value]
add_cell AO32x1_ASAP7_75t_R u_eco_freeze_load [list A1 $freeze_value A2 $settings_live A3 $ctrl_write_n \
  B1 [port_net reg_wdata[2]] B2 $ctrl_write Y $freeze_next]
insert_in_chain $freeze $enable

# Copy FREEZE into the core with the other settings
set applied_n [new_net eco_applied_freeze_n]
set applied_next [new_net eco_applied_freeze_next]
set applied [add_cell $flop_master $applied_name [list CLK [pin_net $applied_enable CLK] D $applied_next QN $applied_n]]
add_cell NOR2x1_ASAP7_75t_R u_eco_applied_freeze_load [list A $freeze_n B $core_reset Y $applied_next]
insert_in_chain $applied $applied_enable

# Start the solve only while the applied FREEZE is 0
# The solve condition's register keeps its own feedback, and every other
# load takes the gated value.
set solve_go [new_net eco_solve_go]
set moved_loads {}
foreach iterm [$solve_ok_value getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $solve_ok_next} {
    lappend moved_loads $iterm
  }
}
if {[llength $moved_loads] == 0} {
  fail "the solve condition drives no state logic"
}
foreach iterm $moved_loads {
  puts "eco: solve condition load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes the frozen gate"
  reconnect $iterm $solve_go
}
add_cell AND2x2_ASAP7_75t_R u_eco_solve_go [list A $solve_ok_value B $applied_n Y $solve_go]

# Send the applied FREEZE in the status snapshot
set frozen [new_net eco_frozen]
set status_core_n [new_net eco_status_frozen_core_n]
set status_cfg_n [new_net eco_status_frozen_n]
set status_cfg_next_net [new_net eco_status_frozen_next]
add_cell INVx1_ASAP7_75t_R u_eco_frozen [list A $applied_n Y $frozen]
set status_core [add_cell $flop_master $status_core_name [list CLK [pin_net $status_core_last CLK] D $frozen \
  QN $status_core_n]]
insert_in_chain $status_core $status_core_last
set status_cfg [add_cell $flop_master $status_cfg_name [list CLK [pin_net $status_cfg_last CLK] \
  D $status_cfg_next_net QN $status_cfg_n]]
add_cell NOR2x1_ASAP7_75t_R u_eco_status_frozen_load [list A $status_core_n B $cfg_reset Y $status_cfg_next_net]
insert_in_chain $status_cfg $status_cfg_last

# Decode reads of words 0x000 to 0x00C
set upper_any [new_net eco_addr_upper_any]
set middle_any [new_net eco_addr_middle_any]
set upper_zero [new_net eco_addr_upper_zero]
set write_n [new_net eco_write_n]
set read_low [new_net eco_read_low]
set word_id [new_net eco_word_id]
set not_id [new_net eco_not_id]
add_cell OR4x1_ASAP7_75t_R u_eco_addr_upper [list A $address(11) B $address(10) C $address(9) D $address(8) Y $upper_any]
add_cell OR4x1_ASAP7_75t_R u_eco_addr_middle [list A $address(7) B $address(6) C $address(5) D $address(4) Y $middle_any]
add_cell NOR2x1_ASAP7_75t_R u_eco_addr_zero [list A $upper_any B $middle_any Y $upper_zero]
add_cell INVx1_ASAP7_75t_R u_eco_write_n [list A $write_value Y $write_n]
add_cell AND3x1_ASAP7_75t_R u_eco_read_low [list A $take B $write_n C $upper_zero Y $read_low]
add_cell NOR2x1_ASAP7_75t_R u_eco_word_id [list A $address(3) B $address(2) Y $word_id]
add_cell NAND2x1_ASAP7_75t_R u_eco_not_id [list A $upper_zero B $word_id Y $not_id]

# Read ID revision 2, CTRL.FREEZE and STATUS.FROZEN
# ID bit 0 drops and bit 1 rises. CTRL is word 1 and STATUS word 2.
set ctrl_freeze [new_net eco_ctrl_freeze]
set status_frozen [new_net eco_status_frozen]
foreach bit {0 1 2 3} {
  set rdata_new($bit) [new_net eco_rdata_next_$bit]
}
add_cell AND2x2_ASAP7_75t_R u_eco_rdata_0 [list A $rdata_old(0) B $not_id Y $rdata_new(0)]
add_cell AO21x1_ASAP7_75t_R u_eco_rdata_1 [list A1 $read_low A2 $word_id B $rdata_old(1) Y $rdata_new(1)]
add_cell NOR2x1_ASAP7_75t_R u_eco_ctrl_freeze [list A $address(3) B $freeze_n Y $ctrl_freeze]
add_cell AO31x2_ASAP7_75t_R u_eco_rdata_2 [list A1 $read_low A2 $address(2) A3 $ctrl_freeze B $rdata_old(2) \
  Y $rdata_new(2)]
add_cell NOR2x1_ASAP7_75t_R u_eco_status_frozen [list A $address(2) B $status_cfg_n Y $status_frozen]
add_cell AO31x2_ASAP7_75t_R u_eco_rdata_3 [list A1 $read_low A2 $address(3) A3 $status_frozen B $rdata_old(3) \
  Y $rdata_new(3)]
foreach bit {0 1 2 3} {
  reconnect [pin $rdata($bit) D] $rdata_new($bit)
}
puts "eco: [llength $added] cells added"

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

# Trace every chain and report it as the stitch step does
set chain_report [open $reports_dir/freeze_chains.rpt w]
set on_chains 0
for {set chain 0} {$chain < 9} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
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
      break
    }
    lappend flops $sink
    set net [pin_net $sink QN]
  }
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
