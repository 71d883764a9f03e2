# Timing corners and modes

# Read both corners, before any other library
proc read_corners {} {
  global liberty_files fast_liberty_files
  define_corners slow fast
  foreach lib $liberty_files {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_liberty_files {
    read_liberty -corner fast $lib
  }
}

# Read the functional and shift constraints, each in its own mode
# The shift mode leaves scan_en free, so repairs see setup and hold on the
# scan paths. The functional mode holds scan_en at 0, but the hold check at
# a scan flip-flop's SI has no condition on SE, so it times them too.
proc read_modes {} {
  global sdc_file shift_sdc_file liberty_files fast_liberty_files
  set_mode func
  read_sdc $sdc_file
  if {[llength [get_modes shift]] == 0} {
    set_mode shift
    define_scene shift_slow -mode shift -liberty $liberty_files
    define_scene shift_fast -mode shift -liberty $fast_liberty_files
  } else {
    set_mode shift
  }
  read_sdc $shift_sdc_file
  set_mode func
}

# Print setup and hold in every scene
proc report_scenes {stage} {
  foreach scene [sta::scenes] {
    set figures {}
    foreach min_max {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
    }
    puts [format "%s: %-10s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" \
      $stage [$scene name] {*}$figures]
  }
}

# Write the worst setup and hold paths of the functional mode
proc write_path_reports {stage} {
  global reports_dir
  report_checks -path_delay max -scene slow -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports_dir/${stage}_setup.rpt
  report_checks -path_delay min -scene fast -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports_dir/${stage}_hold.rpt
}

# Early clock arrival of a register pin in a scene, in ps
proc early_clock_arrival {pin clock scene} {
  sta::with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
    error "port hold: no rising arrival of $clock at [get_full_name $pin] in $scene"
  }
  return $early
}

# Repair hold at the input ports as sign-off times it
# An input delay counts from its reference pin's clock. On a hold path
# sign-off takes that pin's early arrival, while the layout tool takes a
# later one, so port hold reads better here by the difference, which is
# found from one path of each clock and scene. Each port path is held to
# the margin plus that difference, by buffers in front of its register.
proc repair_port_hold {margin} {
  global port_hold_buffer port_hold_buffers_max
  set inserted 0
  foreach {mode scenes} {func {slow fast} shift {shift_slow shift_fast}} {
    set_mode $mode
    set references {}
    foreach clock [get_clocks *] {
      set name [get_name $clock]
      set words [at_mean_arrival $name]
      if {[llength $words] == 4} {
        dict set references $name [lindex $words 3]
      }
    }
    foreach scene $scenes {
      set offsets {}
      foreach port [all_inputs -no_clocks] {
        set paths [find_timing_paths -from $port -path_delay min -scenes $scene -group_path_count 100 \
          -endpoint_path_count 1 -slack_max [expr {$margin + 40}]]
        foreach path $paths {
          set endpoint [get_property $path endpoint]
          sta::with_output_to_variable text {
            report_checks -from $port -to $endpoint -path_delay min -scenes $scene -digits 3
          }
          if {![regexp {input port clocked by (\S+)\)} $text -> clock]} {
            continue
          }
          if {![dict exists $references $clock]} {
            continue
          }
          if {![dict exists $offsets $clock]} {
            if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $text -> used]} {
              error "port hold: no launch clock delay on the path from [get_full_name $port] in $scene"
            }
            set early [early_clock_arrival [dict get $references $clock] $clock $scene]
            dict set offsets $clock [expr {$used - $early}]
            puts [format "port hold: %s %s, reference %s, delay %.1f ps here against its early arrival %.1f ps" \
              $scene $clock [get_full_name [dict get $references $clock]] $used $early]
          }
          set target [expr {$margin + max(0.0, [dict get $offsets $clock])}]
          set slack [get_property $path slack]
          set count 0
          while {$slack < $target && $count < $port_hold_buffers_max} {
            insert_buffer -load_pins $endpoint -buffer_cell $port_hold_buffer -buffer_name port_hold
            incr count
            set slack [get_property [lindex [find_timing_paths -from $port -to $endpoint -path_delay min \
              -scenes $scene] 0] slack]
          }
          if {$count > 0} {
            puts [format "port hold: %s to %s in %s, %d buffers, slack %.1f ps, target %.1f ps" \
              [get_full_name $port] [get_full_name $endpoint] $scene $count $slack $target]
            incr inserted $count
          }
        }
      }
    }
  }
  set_mode func
  puts "port hold: $inserted buffers inserted"
  return $inserted
}
