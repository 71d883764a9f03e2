# Hold buffers by class and mode

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]
source [file join $script_dir .. flow timing.tcl]
set_thread_count $thread_count

# Count each check and name each failure
set passed 0
set failed 0
set problems {}
proc check {ok message} {
  if {$ok} {
    incr ::passed
  } else {
    incr ::failed
    lappend ::problems $message
    puts "hold buffers: FAIL: $message"
  }
  return $ok
}

# Print the verdict and stop
proc finish {} {
  global report problems passed failed
  set verdict [lmap problem $problems {string cat "FAIL: " $problem}]
  lappend verdict "hold buffers: $passed passed, $failed failed"
  if {[info exists report] && $report ne "stdout"} {
    puts $report ""
    puts $report [join $verdict "\n"]
    close $report
  }
  puts [lindex $verdict end]
  exit [expr {$failed > 0}]
}

# Check the inputs
set design_db [env_or DESIGN_DB ""]
if {![check [expr {$design_db ne "" && [file isfile $design_db]}] "no database at '$design_db'"]} {
  finish
}
set report stdout
if {[env_or HOLD_REPORT ""] ne ""} {
  set report [open $::env(HOLD_REPORT) w]
}

# Read both corners, the database and both modes
puts "hold buffers: reading $design_db"
read_corners
if {![check [expr {![catch {read_db $design_db} message]}] "$design_db does not read as a database: $message"]} {
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_modes

# Extract the routed wires
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {![check $routed "$design_db has no routed wires"]} {
  finish
}
puts "hold buffers: extracting the routed wires"
extract_parasitics -for_timing -ext_model_file $rcx_rules
set scenes [lmap scene [sta::scenes] {$scene name}]

# Count the standard cells and find the hold buffers
# Hold repair names every buffer it inserts hold<N>, and the route stage's
# port hold repair names its own port_hold<N>. Nothing else in the flow uses
# these names, and a later resize keeps them.
set cell_count 0
set hold_buffers {}
set not_buffers {}
array set master_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cell_count
  if {![regexp {^(port_)?hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    lappend not_buffers [$inst getName]
    continue
  }
  lappend hold_buffers $inst
  incr master_count([$master getName])
}
puts "hold buffers: [llength $hold_buffers] hold buffers among $cell_count standard cells"
check [expr {[llength $hold_buffers] > 0}] "no instance named hold<N>, so the repair's naming is not the one expected"
check [expr {[llength $not_buffers] == 0}] \
  "[llength $not_buffers] instances named hold<N> are not buffers, such as [lrange $not_buffers 0 2]"

# Class of a hold path, by its ends
# The timer checks hold at SI in the functional mode too, since the SI check
# of the scan flip-flop has no condition on SE. The mode given is therefore
# the one the path serves.
proc path_class {path_end} {
  set start [$path_end startpoint]
  set end [[$path_end path] pin]
  set end_name [get_full_name $end]
  if {[get_property $end is_port]} {
    if {[string match scan_out* $end_name]} {
      return {shift "scan_out ports"}
    }
    return {func "output ports"}
  }
  if {[[[sta::sta_to_db_inst [$end instance]] getMaster] isBlock]} {
    return {func "memory inputs"}
  }
  set from_port [get_property $start is_port]
  switch -- [get_name $end] {
    SI {
      if {$from_port} {
        return {shift "scan_in to SI"}
      }
      return {shift "scan QN to SI"}
    }
    SE {
      return {shift "scan enable"}
    }
  }
  if {$from_port} {
    return {func "input ports"}
  }
  if {[[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} {
    return {func "memory outputs"}
  }
  return {func "register inputs"}
}

# Class each hold buffer by the worst hold path through it
puts "hold buffers: classing each buffer by its worst hold path"
array set class_count {}
set untimed {}
foreach inst $hold_buffers {
  set pin [get_pins [$inst getName]/A]
  set path_end [lindex [find_timing_paths -through $pin -path_delay min -scenes $scenes \
    -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    lappend untimed [$inst getName]
    continue
  }
  incr class_count([path_class $path_end])
}
check [expr {[llength $untimed] == 0}] \
  "[llength $untimed] hold buffers lie on no timed hold path, such as [lrange $untimed 0 2]"

# Report the classes
set classes {
  {shift "scan QN to SI"} {shift "scan_in to SI"} {shift "scan_out ports"} {shift "scan enable"}
  {func "register inputs"} {func "memory inputs"} {func "memory outputs"}
  {func "input ports"} {func "output ports"}
}
set total [llength $hold_buffers]
puts $report "Hold buffers of $design_db"
puts $report ""
puts $report "A hold buffer is an instance named hold<N> or port_hold<N>, as hold repair"
puts $report "and port hold repair name their insertions, whose master is a buffer. It"
puts $report "is classed by the worst hold path through it over both corners and both"
puts $report "modes, on extracted wires. The mode is the one that the path serves, since"
puts $report "the timer checks hold at SI in both."
puts $report ""
puts $report [format "%-6s %-18s %8s %7s" mode class buffers share]
foreach key $classes {
  set count [expr {[info exists class_count($key)] ? $class_count($key) : 0}]
  puts $report [format "%-6s %-18s %8d %6.1f%%" {*}$key $count [expr {100.0 * $count / max($total, 1)}]]
}
foreach mode {shift func} {
  set count 0
  foreach key [array names class_count "$mode *"] {
    incr count $class_count($key)
  }
  puts $report [format "%-6s %-18s %8d %6.1f%%" $mode "all" $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %-18s %8d" - "untimed" [llength $untimed]]
puts $report [format "%-6s %-18s %8d" - "total" $total]
puts $report ""
puts $report [format "Standard cells: %d, of which %.1f%% are hold buffers" $cell_count \
  [expr {100.0 * $total / max($cell_count, 1)}]]
puts $report "Masters: [join [lmap name [lsort [array names master_count]] {string cat $name " " $master_count($name)}] {, }]"

# Hold the count to its budget
set limit [env_or HOLD_LIMIT ""]
if {$limit ne ""} {
  check [expr {$total <= $limit}] "$total hold buffers, over the budget of $limit"
  puts $report "Budget: $limit hold buffers"
}

# Leaf buffer and clock gate of a register
# The leaf is the cell that drives the clock pin. The gate is the first clock
# gate above it, or the port for an ungated register.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf {}
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      return [list [expr {$leaf eq "" ? $port : $leaf}] $port]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {$leaf eq ""} {
      set leaf [$driver getName]
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [list $leaf [$driver getName]]
    }
    if {![regexp {^(BUF|INV)} $master_name]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list $leaf unknown]
}

# Cell that drives an SI pin through buffers and inverters, and the hold buffers passed
proc scan_source {iterm} {
  set net [$iterm getNet]
  set holds 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port $holds]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list {} $holds]
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [list $driver $holds]
    }
    if {[regexp {^(port_)?hold[0-9]+$} [$driver getName]]} {
      incr holds
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list {} $holds]
}

# Sort the scan pairs by how their clocks branch
puts "hold buffers: tracing the scan pairs"
set relations {"same leaf buffer" "same clock gate" "other clock gate"}
foreach relation $relations {
  foreach field {pairs buffered buffers timed skew distance} {
    set pair_sum($relation,$field) 0
  }
}
set broken 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  lassign [scan_source $si] source holds
  if {$source eq "port"} {
    continue
  }
  if {$source eq "" || [$source findITerm CLK] eq "NULL"} {
    incr broken
    continue
  }
  lassign [clock_branch $source] launch_leaf launch_gate
  lassign [clock_branch $inst] capture_leaf capture_gate
  if {$launch_leaf eq $capture_leaf} {
    set relation "same leaf buffer"
  } elseif {$launch_gate eq $capture_gate} {
    set relation "same clock gate"
  } else {
    set relation "other clock gate"
  }
  set path_end [lindex [find_timing_paths -to [get_pins [$inst getName]/SI] -path_delay min \
    -scenes fast -group_path_count 1] 0]
  if {$path_end ne ""} {
    set launch [get_property [get_pins [$source getName]/CLK] arrival_min_rise]
    set capture [expr {([$path_end target_clk_delay] + [$path_end check_crpr]) * 1e12}]
    set pair_sum($relation,skew) [expr {$pair_sum($relation,skew) + $capture - $launch}]
    incr pair_sum($relation,timed)
  }
  lassign [$source getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  incr pair_sum($relation,pairs)
  incr pair_sum($relation,buffered) [expr {$holds > 0}]
  incr pair_sum($relation,buffers) $holds
  set pair_sum($relation,distance) [expr {$pair_sum($relation,distance) + $distance}]
}
check [expr {$broken == 0}] "$broken scan inputs are not driven by a register or a port"

# Report the scan pairs
puts $report ""
puts $report "Scan pairs, QN to the next SI, by where their clocks branch. Skew is the"
puts $report "capture clock's late arrival less the launch clock's early arrival at the"
puts $report "fast corner, after the common path credit."
puts $report [format "%-17s %6s %9s %8s %9s %12s" relation pairs buffered buffers "skew ps" "distance um"]
foreach relation $relations {
  set pairs $pair_sum($relation,pairs)
  puts $report [format "%-17s %6d %9d %8d %9.1f %12.1f" $relation $pairs $pair_sum($relation,buffered) \
    $pair_sum($relation,buffers) [expr {$pair_sum($relation,skew) / max($pair_sum($relation,timed), 1)}] \
    [expr {$pair_sum($relation,distance) / max($pairs, 1)}]]
}

# Report the worst slack of each scene
puts $report ""
puts $report "Worst slack on extracted wires"
puts $report [format "%-10s %12s %12s" scene "setup ps" "hold ps"]
foreach scene [sta::scenes] {
  puts $report [format "%-10s %12.1f %12.1f" [$scene name] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# Kind of a master from its Liberty cell
array set master_kind {}
proc master_kind {master_name} {
  if {![info exists ::master_kind($master_name)]} {
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    set kind other
    if {[string match ICG* $master_name]} {
      set kind gate
    } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set kind buffer
    }
    set ::master_kind($master_name) $kind
  }
  return $::master_kind($master_name)
}

# Trace the clock trees from the clock ports
# A net joins a tree through a buffer, an inverter or the clock pin of a
# clock gate. Each buffer or inverter that drives a tree net is a clock
# buffer, as the power groups class them. The clock gates are not counted.
puts "hold buffers: tracing the clock trees from [join $clock_ports { and }]"
array set tree_net {}
array set clock_buffer_count {}
array set clock_master_count {}
foreach port $clock_ports {
  set clock_buffer_count($port) 0
  set bterm [$block findBTerm $port]
  if {![check [expr {$bterm ne "NULL" && [$bterm getNet] ne "NULL"}] "clock port $port drives no net"]} {
    continue
  }
  set queue [list [$bterm getNet]]
  set tree_net([[$bterm getNet] getName]) $port
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set kind [master_kind $master_name]
      if {$kind ne "buffer" && !($kind eq "gate" && [$iterm getSigType] eq "CLOCK")} {
        continue
      }
      set next NULL
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getSigType] eq "SIGNAL"} {
          set next [$output getNet]
        }
      }
      if {$next eq "NULL" || [info exists tree_net([$next getName])]} {
        continue
      }
      set tree_net([$next getName]) $port
      lappend queue $next
      if {$kind eq "buffer"} {
        incr clock_buffer_count($port)
        incr clock_master_count($master_name,$port)
      }
    }
  }
  check [expr {$clock_buffer_count($port) > 0}] "the tree of $port has no buffer, so the trace is not the one expected"
}
set clock_buffers [tcl::mathop::+ {*}[lmap port $clock_ports {set clock_buffer_count($port)}]]
puts "hold buffers: $clock_buffers clock buffers on [array size tree_net] clock nets"

# Report the clock buffers by master
puts $report ""
puts $report "Clock buffers, the buffers and inverters that drive a net of the trees"
puts $report "traced from the clock ports through buffers, inverters and clock gates."
puts $report "The clock gates are not counted."
puts $report [format "%-24s %s %8s" master [join [lmap port $clock_ports {format %8s $port}]] cells]
set masters [lsort -unique [lmap key [array names clock_master_count] {lindex [split $key ,] 0}]]
foreach master_name $masters {
  set counts [lmap port $clock_ports {
    expr {[info exists clock_master_count($master_name,$port)] ? $clock_master_count($master_name,$port) : 0}
  }]
  puts $report [format "%-24s %s %8d" $master_name [join [lmap count $counts {format %8d $count}]] \
    [tcl::mathop::+ {*}$counts]]
}
puts $report [format "%-24s %s %8d" all [join [lmap port $clock_ports {format %8d $clock_buffer_count($port)}]] \
  $clock_buffers]

# Hold the clock buffers to their budget
# Unlike the hold budget, this one is always judged, so a missing limit fails.
set clock_limit [env_or CLOCK_BUFFER_LIMIT ""]
if {[check [string is integer -strict $clock_limit] "clock buffer limit '$clock_limit' is not a count"]} {
  check [expr {$clock_buffers <= $clock_limit}] "$clock_buffers clock buffers, over the budget of $clock_limit"
  puts $report "Clock buffers: $clock_buffers, budget $clock_limit"
}

if {$report ne "stdout"} {
  puts "hold buffers: report in $::env(HOLD_REPORT)"
}
finish
