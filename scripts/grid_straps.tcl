# Power straps against the core edges

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
puts [format "grid: %s, core (%.3f, %.3f) to (%.3f, %.3f) um" $::env(DESIGN_DB) {*}$core_box]

# Find the macros with their halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / $dbu - 1.08}] [expr {[$box yMin] / $dbu - 1.08}] \
      [expr {[$box xMax] / $dbu + 1.08}] [expr {[$box yMax] / $dbu + 1.08}]]
  }
}
proc over_macro {x0 y0 x1 y1} {
  foreach macro $::macros {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 >= $mx0 && $y0 >= $my0 && $x1 <= $mx1 && $y1 <= $my1} {
      return 1
    }
  }
  return 0
}

# Collect the centre lines of the core grid's straps
# A strap that lies over a macro belongs to the macro's own grid and is
# left out, and so are the rails and via stacks below M5.
set lines {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set width [expr {([$box xMax] - [$box xMin]) / $dbu}]
      set height [expr {([$box yMax] - [$box yMin]) / $dbu}]
      if {$width > $height} {
        set direction horizontal
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      } else {
        set direction vertical
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
      if {$layer ni {M5 M6 M7 M8 M9} || [over_macro [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]} {
        continue
      }
      dict lappend lines "$layer $net_name $direction" [format %.3f $centre]
    }
  }
}

# Print each layer's straps and the gap to each core edge
puts [format "%-4s %-4s %-10s %6s %10s %10s %10s %10s" layer net direction straps first last "gap low" "gap high"]
foreach key [lsort [dict keys $lines]] {
  lassign $key layer net_name direction
  set centres [lsort -real -unique [dict get $lines $key]]
  if {$direction eq "horizontal"} {
    set low [lindex $core_box 1]
    set high [lindex $core_box 3]
  } else {
    set low [lindex $core_box 0]
    set high [lindex $core_box 2]
  }
  set first [lindex $centres 0]
  set last [lindex $centres end]
  puts [format "%-4s %-4s %-10s %6d %10.3f %10.3f %10.3f %10.3f" $layer $net_name $direction [llength $centres] \
    $first $last [expr {$first - $low}] [expr {$high - $last}]]
}
