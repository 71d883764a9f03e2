# Placed paths by cause

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set_thread_count $thread_count

set design_db $::env(DESIGN_DB)
set path_count [env_or PATH_COUNT 10]
set endpoints [env_or ENDPOINTS ""]
set bin_size [env_or BIN_SIZE 10.0]

# Read the placed design as detailed placement timed it
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $design_db
read_sdc $sdc_file
source $rc_file
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "paths: $design_db"
puts [format "paths: worst setup slack %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Sum cell area into bins of the free row area
# A bin's utilization is its standard cell area over its row area outside
# the macros and their halos, so bins beside a macro are not diluted.
array set cell_area {}
array set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x_min [expr {[$box xMin] / double($dbu)}]
  set x_max [expr {[$box xMax] / double($dbu)}]
  set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  set y [expr {int([$box yMin] / double($dbu) / $bin_size)}]
  for {set x [expr {int($x_min / $bin_size)}]} {$x * $bin_size < $x_max} {incr x} {
    set overlap [expr {min($x_max, ($x + 1) * $bin_size) - max($x_min, $x * $bin_size)}]
    set key $x,$y
    set row_area($key) [expr {([info exists row_area($key)] ? $row_area($key) : 0.0) + $overlap * $height}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin_size)}],[expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin_size)}]
  set cell_area($key) [expr {([info exists cell_area($key)] ? $cell_area($key) : 0.0) \
    + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
proc bin_utilization {key} {
  if {![info exists ::row_area($key)] || $::row_area($key) <= 0} {
    return 0.0
  }
  set area [expr {[info exists ::cell_area($key)] ? $::cell_area($key) : 0.0}]
  return [expr {$area / $::row_area($key)}]
}

# Centre of an instance in um
proc instance_place {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Unit of a register from its name
proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

# Wire and pin capacitance of the net on an output pin, in fF
proc net_load {inst pin} {
  set net [get_nets -quiet -of_objects [get_pins -quiet "$inst/$pin"]]
  if {$net eq ""} {
    return {0 0}
  }
  sta::with_output_to_variable text {
    report_net -digits 2 $net
  }
  set wire 0
  set pins 0
  regexp {Wire capacitance: ([-0-9.]+)} $text -> wire
  if {[regexp {Pin capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    set pins [expr {$high eq "" ? $low : $high}]
  }
  return [list $wire $pins]
}

# Split one path into cell and wire delay, loads, places and wire length
# The report gives each input pin's line the wire delay into it and each
# output pin's line the cell delay with its load. Wire length is the
# distance between a driver and the next cell on the path, along x and y.
proc describe_path {path_end} {
  sta::with_output_to_variable text {
    report_checks -path_delay max -to [$path_end pin] -format full -fields {input_pins slew cap} -digits 1
  }
  set cell_delay 0.0
  set wire_delay 0.0
  set wire_load 0.0
  set points {}
  set slack {}
  set arrived 0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set arrived 1
    }
    if {!$arrived && [regexp {^\s+([-0-9. ]+?)\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> numbers inst pin master]} {
      set inst [string map {\\ {}} $inst]
      set delay [lindex $numbers end-1]
      set is_output [expr {[llength $numbers] == 4}]
      if {$is_output} {
        lassign [net_load $inst $pin] wire pins
        set cell_delay [expr {$cell_delay + $delay}]
        set wire_load [expr {$wire_load + $wire}]
      } else {
        set wire_delay [expr {$wire_delay + $delay}]
      }
      if {[llength $points] && [lindex $points end 0] eq $inst && $is_output} {
        lset points end 3 $delay
        lset points end 4 [lindex $numbers 1]
        lset points end 5 $wire
        lset points end 6 $pins
      } elseif {$is_output} {
        lappend points [list $inst $master 0 $delay [lindex $numbers 1] $wire $pins]
      } else {
        lappend points [list $inst $master $delay 0 0 0 0]
      }
    }
    regexp {^\s+([-0-9.]+)\s+slack} $line -> slack
  }
  set start [lindex $points 0 0]
  set end [lindex $points end 0]
  set length 0.0
  set bins {}
  set places {}
  set previous {}
  foreach point $points {
    set inst [lindex $point 0]
    if {$inst eq [lindex $previous 0]} {
      continue
    }
    set place [instance_place $inst]
    if {[llength $previous]} {
      set length [expr {$length + abs([lindex $place 0] - [lindex $previous 1 0]) + abs([lindex $place 1] - [lindex $previous 1 1])}]
    }
    lappend places $place
    lappend bins [expr {int([lindex $place 0] / $::bin_size)}],[expr {int([lindex $place 1] / $::bin_size)}]
    set previous [list $inst $place]
  }
  set utilizations [lmap key [lsort -unique $bins] {bin_utilization $key}]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  puts [format "path: slack %6.1f ps  %s (%s) -> %s (%s)" $slack $start [unit_of $start] $end [unit_of $end]]
  puts [format "      cells %d, cell delay %.1f ps, wire delay %.1f ps, wire length %.1f um, wire load %.1f fF" \
    [llength $places] $cell_delay $wire_delay $length $wire_load]
  puts [format "      start (%.1f, %.1f), end (%.1f, %.1f), cells within x %.1f to %.1f, y %.1f to %.1f" \
    {*}[lindex $places 0] {*}[lindex $places end] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  puts [format "      utilization of its %.0f um bins: mean %.0f%%, highest %.0f%%" $::bin_size \
    [expr {100.0 * [tcl::mathop::+ {*}$utilizations] / [llength $utilizations]}] \
    [expr {100.0 * [tcl::mathfunc::max {*}$utilizations]}]]
  foreach point $points {
    set place [instance_place [lindex $point 0]]
    puts [format "      wire %4.1f  cell %5.1f  slew %5.1f  load %4.1f + %4.1f fF  %-36s %-22s (%.1f, %.1f)" \
      {*}[lrange $point 2 6] [lindex $point 0] [lindex $point 1] {*}$place]
  }
}

# Report the worst endpoints, or the ones named
if {$endpoints eq ""} {
  set path_ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set path_ends [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $path_ends] 0 [expr {$path_count - 1}]]
} else {
  set path_ends {}
  foreach endpoint $endpoints {
    set pin [get_pins [string map {[ \\[ ] \\]} $endpoint]]
    lappend path_ends {*}[find_timing_paths -path_delay max -to $pin -group_path_count 1]
  }
}
foreach path_end $path_ends {
  describe_path $path_end
}

# Report the densest bins of the core
set ranked [lsort -real -decreasing -index 1 [lmap key [array names row_area] {list $key [bin_utilization $key]}]]
puts "bins: the ten fullest $bin_size um bins, lower left corner and utilization"
foreach entry [lrange $ranked 0 9] {
  lassign [split [lindex $entry 0] ,] x y
  puts [format "      (%5.1f, %5.1f) %3.0f%%" [expr {$x * $bin_size}] [expr {$y * $bin_size}] [expr {100 * [lindex $entry 1]}]]
}
