# Clock buffer power by level

set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : ""}]
set table_file [expr {[info exists ::env(TABLE_FILE)] ? $::env(TABLE_FILE) : ""}]
set clock_ports {clk cfg_clk}

# Read what the sign-off power check read
# Its libraries are the line of its own script that lists them, so the
# memories keep the views that it wrote for them. Without a sign-off folder
# only the tree of DESIGN_DB is walked and counted.
if {$signoff_dir ne ""} {
  namespace eval ::so {}
  set script [open $signoff_dir/power/power.tcl]
  while {[gets $script line] >= 0} {
    if {[string match "set ::so::libs *" $line]} {
      eval $line
      break
    }
  }
  close $script
  foreach lib $::so::libs {
    read_liberty $lib
  }
  read_db $signoff_dir/layout/final.odb
  set spef $signoff_dir/parasitics/TT.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $signoff_dir/power/ports.sdc
  source $signoff_dir/activity/activity.tcl
  puts "clock buffers: $signoff_dir"
} else {
  read_db $::env(DESIGN_DB)
  puts "clock buffers: $::env(DESIGN_DB), tree only"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Kind of a master, from its Liberty cell or else its name
proc master_kind {master} {
  if {[info exists ::kinds($master)]} {
    return $::kinds($master)
  }
  set cell [expr {$::signoff_dir eq "" ? "" : [lindex [get_lib_cells -quiet */$master] 0]}]
  if {$cell ne ""} {
    set is_buffer [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
  } else {
    set is_buffer [regexp {^(BUF|INV)} $master]
  }
  set kind other
  if {$is_buffer} {
    set kind buffer
  } elseif {[string match ICG* $master]} {
    set kind gate
  }
  set ::kinds($master) $kind
  return $kind
}

# Output net of an instance
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Routed length of a net on each layer, in um
# A segment's length is its long side less its width, which the router
# adds as half a width of extension at each end.
proc net_layers {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set long [expr {max([$box getDX], [$box getDY])}]
      set short [expr {min([$box getDX], [$box getDY])}]
      set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
      dict set lengths $layer [expr {$before + ($long - $short) / double($::dbu)}]
    }
  }
  return $lengths
}

# Timing and power of one buffer from the timer
# Slews are in ps, loads in fF, power in uW.
proc buffer_figures {name input_pin next} {
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  set input [get_pins [string map {[ \\[ ] \\]} $name]/$input_pin]
  set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
  set net [get_nets [string map {[ \\[ ] \\]} [$next getName]]]
  set scene [sta::cmd_scene]
  lassign [sta::instance_power $cell $scene] internal switching
  return [list [expr {[get_property $input slew_max] * 1e3}] [expr {[get_property $output slew_max] * 1e3}] \
    [expr {[$net wire_capacitance $scene max] * 1e15}] [expr {[$net pin_capacitance $scene max] * 1e15}] \
    [lindex [get_property $output activity] 0] [expr {$internal * 1e6}] [expr {$switching * 1e6}]]
}

# Walk the tree from each clock port
# The level of a buffer counts the buffers and gates above it. A buffer
# below a clock gate is gated.
set rows {}
set layer_total {}
foreach port $clock_ports {
  set queue [list [list [[$block findBTerm $port] getNet] 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level gated
    foreach {layer length} [net_layers $net] {
      set before [expr {[dict exists $layer_total $layer] ? [dict get $layer_total $layer] : 0.0}]
      dict set layer_total $layer [expr {$before + $length}]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set kind [master_kind $master]
      set next [output_net $inst]
      if {$next eq "NULL" || $kind eq "other" || ($kind eq "gate" && [$iterm getSigType] ne "CLOCK")} {
        continue
      }
      if {$kind eq "gate"} {
        lappend queue [list $next [expr {$level + 1}] 1]
        continue
      }
      set sinks {buffer 0 gate 0 other 0}
      foreach load [$next getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          dict incr sinks [master_kind [[[$load getInst] getMaster] getName]]
        }
      }
      set layers [net_layers $next]
      set length [tcl::mathop::+ 0.0 {*}[dict values $layers]]
      set figures [lrepeat 7 0.0]
      if {$signoff_dir ne ""} {
        set figures [buffer_figures [$inst getName] [[$iterm getMTerm] getName] $next]
      }
      regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
      lappend rows [list [$inst getName] $port [expr {$level + 1}] $gated $master $vt \
        [tcl::mathop::+ {*}[dict values $sinks]] {*}[lrange $figures 0 3] $length {*}[lrange $figures 4 6] \
        [join [lmap {layer value} $layers {format %s:%.1f $layer $value}] ,] \
        {*}[dict values $sinks] "$gated/[expr {$level + 1}]"]
      lappend queue [list $next [expr {$level + 1}] $gated]
    }
  }
}

# Write one row per buffer
if {$table_file ne ""} {
  set table [open $table_file w]
  puts $table [join {instance clock level gated master vt fanout input_slew_ps output_slew_ps wire_ff pin_ff \
    wire_um toggles_per_s internal_uw switching_uw layers buffers gates registers gated_level} \t]
  foreach row $rows {
    puts $table [join $row \t]
  }
  close $table
  puts "clock buffers: [llength $rows] written to $table_file"
}

# Sum by level, master and gating
proc summary {title index rows} {
  puts $title
  puts [format "%-22s %5s %9s %9s %8s %8s %8s %9s %10s %10s %7s %7s %9s" key cells "slew in" "slew out" "wire fF" \
    "pin fF" fanout "wire um" internal switching buffers gates registers]
  set keys [lsort -unique [lmap row $rows {lindex $row $index}]]
  foreach key [concat $keys all] {
    set group [expr {$key eq "all" ? $rows : [lsearch -all -inline -index $index $rows $key]}]
    set n [llength $group]
    set sums [lrepeat 11 0.0]
    foreach row $group {
      set i 0
      foreach column {7 8 9 10 6 11 13 14 16 17 18} {
        lset sums $i [expr {[lindex $sums $i] + [lindex $row $column]}]
        incr i
      }
    }
    puts [format "%-22s %5d %9.1f %9.1f %8.2f %8.2f %8.1f %9.0f %10.1f %10.1f %7.0f %7.0f %9.0f" $key $n \
      [expr {[lindex $sums 0] / $n}] [expr {[lindex $sums 1] / $n}] [expr {[lindex $sums 2] / $n}] \
      [expr {[lindex $sums 3] / $n}] [expr {[lindex $sums 4] / $n}] {*}[lrange $sums 5 end]]
  }
}
puts "clock buffers: slews, loads and fanout are means, wire and power (uW) are sums"
summary "by level" 2 $rows
summary "by master" 4 $rows
summary "by gating" 3 $rows
summary "by gating and level" 19 $rows

# Wire of the whole tree by layer
puts "tree wire by layer, um:"
foreach layer [lsort [dict keys $layer_total]] {
  puts [format "  %-4s %9.1f" $layer [dict get $layer_total $layer]]
}
