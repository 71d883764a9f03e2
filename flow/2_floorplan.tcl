# Floorplan

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $results_dir

# Read libraries, netlist and constraints
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design_top
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Work out the height of the memory stack
# A register file stands on an SRAM with only their halos between them.
set db [ord::get_db]
set sram_height [expr {[[$db findMaster $sram_master] getHeight] / double($dbu)}]
set upper_height [expr {max([[$db findMaster $sums_master] getHeight], [[$db findMaster $lbuf_master] getHeight]) / double($dbu)}]
set stack_height [expr {$sram_height + 2 * $macro_halo + $upper_height}]

# Size the core unless the outline is frozen
if {$core_width eq "" || $core_height eq ""} {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set sites [expr {int(ceil(sqrt($core_area * $aspect_ratio) / $site_width))}]
  set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
  set core_width [format %.3f [expr {$sites * $site_width}]]
  set core_height [format %.3f [expr {$rows * $row_height}]]
  puts "floorplan: computed core_width $core_width core_height $core_height"
} else {
  puts "floorplan: frozen core_width $core_width core_height $core_height"
}
if {$macro_arrangement in {stacked wide} && $core_height < $stack_height} {
  error "floorplan: core height $core_height um is below the memory stack's $stack_height um"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.1f%%, aspect %.3f" \
  [expr {100.0 * $utilization}] [expr {$core_width / $core_height}]]

# Make die, core and rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_top [expr {$core_margin + $core_height}]
set core_right [expr {$core_margin + $core_width}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]

# Make routing tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
# M2 has seven tracks a row, spaced wider next to the rails.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# Find each macro by its master and wrapper instance
proc find_macro {block master_name wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name
        && [string match "${wrapper}\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one $master_name under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

if {$stats_memory eq "wide"} {
  set u_mv [find_macro $block $wide_sram_master u_mv]
} else {
  set u_mean [find_macro $block $sram_master u_mean]
  set u_var [find_macro $block $sram_master u_var]
}
set u_grid0 [find_macro $block $sram_master u_grid0]
set u_grid1 [find_macro $block $sram_master u_grid1]
set u_sums [find_macro $block $sums_master u_sums]
set u_lbuf [find_macro $block $lbuf_master u_lbuf]

# Place the facing pairs
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc place_pair {west east x} {
  set width [expr {[[$west getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  place_fixed $west $x $::core_margin MY
  place_fixed $east [expr {$x + $width + $::channel_width}] $::core_margin R0
}

# Stand a register file against the north core edge
# Its origin is rounded down to the M4 pitch so that its pins lie on tracks.
proc place_upper {inst x {orient R0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set track_pitch [expr {round($::pin_track_pitch * $dbu)}]
  set top [expr {round(($::core_margin + $::core_height) * $dbu)}]
  set y [expr {($top - [[$inst getMaster] getHeight]) / $track_pitch * $track_pitch / double($dbu)}]
  place_fixed $inst $x $y $orient
}

set sram_width [expr {[[$u_grid0 getMaster] getWidth] / double($dbu)}]
set pair_width [expr {2 * $sram_width + $channel_width}]
set stats_x $core_margin

switch $macro_arrangement {
  stacked {
    # Centre the grid pair, leaving rows for taps beside the statistics pair
    set snap [expr {$site_width * 10}]
    set grid_x [expr {$core_margin + $core_width / 2 - $pair_width / 2}]
    set grid_x_min [expr {$stats_x + $pair_width + 2 * $macro_halo + $min_row_width}]
    if {$grid_x < $grid_x_min} {
      puts "floorplan: grid pair moved east to keep $min_row_width um of rows beside the statistics pair"
      set grid_x $grid_x_min
    }
    set grid_x [expr {$core_margin + ceil(($grid_x - $core_margin) / $snap) * $snap}]
    place_pair $u_mean $u_var $stats_x
    place_pair $u_grid0 $u_grid1 $grid_x

    # Stand the register files on the east SRAMs
    foreach inst [list $u_sums $u_lbuf] east_sram [list $u_var $u_grid1] {
      place_upper $inst [expr {[[$east_sram getBBox] xMin] / double($dbu)}]
    }
  }
  split {
    # Put the grid pair against the east core edge
    set grid_x [expr {$core_margin + $core_width - $pair_width}]
    place_pair $u_mean $u_var $stats_x
    place_pair $u_grid0 $u_grid1 $grid_x

    # Stand each register file beside the inner SRAM of its pair, halo to halo
    set upper_x [expr {[[$u_var getBBox] xMax] / double($dbu) + 2 * $macro_halo}]
    place_upper $u_sums $upper_x
    set upper_x [expr {[[$u_grid0 getBBox] xMin] / double($dbu) - 2 * $macro_halo \
      - [[$u_lbuf getMaster] getWidth] / double($dbu)}]
    place_upper $u_lbuf $upper_x

    # Check that the middle keeps rows wide enough for taps
    set middle [expr {($upper_x - $macro_halo) - ([[$u_sums getBBox] xMax] / double($dbu) + $macro_halo)}]
    puts [format "floorplan: %.3f um of rows between the register files" $middle]
    if {$middle < $min_row_width} {
      error "floorplan: the rows between the register files are narrower than $min_row_width um"
    }
  }
  wide {
    # Put the wide SRAM on the west edge, its pins facing east
    if {$stats_memory ne "wide"} {
      error "floorplan: macro_arrangement wide needs stats_memory wide"
    }
    place_fixed $u_mv $stats_x $core_margin MY
    set stats_right [expr {[[$u_mv getBBox] xMax] / double($dbu)}]

    # Centre the grid pair unless its place is set, leaving rows for taps
    set snap [expr {$site_width * 10}]
    if {$grid_pair_x eq ""} {
      set grid_x [expr {$core_margin + $core_width / 2 - $pair_width / 2}]
    } else {
      set grid_x $grid_pair_x
    }
    set grid_x_min [expr {$stats_right + 2 * $macro_halo + $min_row_width}]
    if {$grid_x < $grid_x_min} {
      puts "floorplan: grid pair moved east to keep $min_row_width um of rows beside the wide SRAM"
      set grid_x $grid_x_min
    }
    set grid_x [expr {$core_margin + ceil(($grid_x - $core_margin) / $snap) * $snap}]
    place_pair $u_grid0 $u_grid1 $grid_x

    # Stand u_sums on the wide SRAM with its pins in line with the SRAM's,
    # and u_lbuf on the east grid SRAM as in stacked
    set sums_width [expr {[[$u_sums getMaster] getWidth] / double($dbu)}]
    place_upper $u_sums [expr {$stats_right - $sums_width}] MY
    place_upper $u_lbuf [expr {[[$u_grid1 getBBox] xMin] / double($dbu)}]
  }
  default {
    error "floorplan: unknown macro_arrangement $macro_arrangement"
  }
}

# Record halos around every macro
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    puts [format "floorplan: %-28s %-4s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Keep M5 off the register files' pin edges
# A pin reached by a via from M5 gets a small M4 patch from the router, and
# the patch can run onto the supply rail of the memory beside the pin. With
# M5 kept off the edge, every pin is reached along M4 from outside.
if {$regfile_pin_m5_keepout > 0} {
  set m5 [[ord::get_db_tech] findLayer M5]
  set keepout [expr {round($regfile_pin_m5_keepout * $dbu)}]
  foreach inst [list $u_sums $u_lbuf] {
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    odb::dbObstruction_create $block $m5 [expr {$edge - $keepout}] [$box yMin] \
      [expr {$edge + $keepout}] [$box yMax]
  }
}

# Order the pixel buses as the neighbouring stages do
set input_bus {pix_in_valid pix_in_sof pix_in_eol}
set output_bus {}
for {set bit 11} {$bit >= 0} {incr bit -1} {
  foreach channel {r g b} {
    lappend input_bus "pix_in_${channel}\[$bit\]"
  }
}
for {set bit 0} {$bit <= 11} {incr bit} {
  foreach channel {b g r} {
    lappend output_bus "pix_out_${channel}\[$bit\]"
  }
}
lappend output_bus pix_out_eol pix_out_sof pix_out_valid
set north_pins [concat $input_bus $output_bus]

# Spread the north pins over the middle of the edge
set count [llength $north_pins]
set north_pitch [expr {floor($north_span_share * $die_width / $count / $pin_track_pitch) * $pin_track_pitch}]
set x [expr {$die_width / 2 - ($count - 1) * $north_pitch / 2}]
set x [expr {round(($x - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch + $pin_track_offset}]
puts [format "floorplan: north pins %.3f um apart from x %.3f to %.3f" \
  $north_pitch $x [expr {$x + ($count - 1) * $north_pitch}]]
foreach pin $north_pins {
  place_pin -pin_name $pin -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# Stack the west pins from the north corner down
proc bus_bits {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set register_pins [concat reg_req reg_write [bus_bits reg_addr 12] [bus_bits reg_wdata 32] \
  reg_ack [bus_bits reg_rdata 32] irq]
set clock_pins {clk rst_n cfg_clk cfg_rst_n}
set scan_pins [concat scan_en [bus_bits scan_in 9] [bus_bits scan_out 9]]

set y [expr {$die_height - $west_top_margin}]
foreach group [list $register_pins $clock_pins $scan_pins] pitch [list $west_register_pitch $west_other_pitch $west_other_pitch] {
  foreach pin $group {
    set y [expr {round(($y - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch + $pin_track_offset}]
    place_pin -pin_name $pin -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
    set last_y $y
    set y [expr {$y - $pitch}]
  }
  puts [format "floorplan: west pins %s to %s down to y %.3f" [lindex $group 0] [lindex $group end] $last_y]
  set y [expr {$y - $west_group_gap}]
}

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

# Cut rows around macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep signals below the power mesh
set_routing_layers -signal $min_signal_layer-$max_signal_layer

report_design_area
write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
