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
