# Detailed placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

read_db $results_dir/6_scan_stitch.odb
foreach lib $liberty_files {
  read_liberty $lib
}
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Buffer the ports
# The sign-off wants a buffer between every switching port and the logic, so
# that the load seen from outside does not follow the netlist.
buffer_ports

# Repair slew, capacitance and fanout, scan_en included
estimate_parasitics -placement
repair_design
global_connect

# Keep the port buffers through the later repairs
# Timing repair removes buffers that it finds idle, a port buffer included,
# so the net from each port to its one buffer is held. Clock ports are left
# to the tree, and ports without a buffer to hold repair.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

# Legalize and refine
detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

# Lay the grid's added straps
# Each M6 strap in added_m6_straps (net, then offset of its centre from the
# core's south edge) joins the grid once the cells stand. The annealing above
# aims at room for routes and reads the M6 straps, so a strap laid with the
# grid would give another placement; laid here, it leaves the placement and
# the tree as they were and takes its tracks from the routes alone.
if {[llength $added_m6_straps]} {
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name added -voltage_domains CORE
  foreach {net offset} $added_m6_straps {
    add_pdn_stripe -grid added -layer M6 -width $m6_width -nets $net -offset $offset \
      -pitch $m6_pitch -number_of_straps 1
  }
  add_pdn_connect -grid added -layers {M5 M6}
  add_pdn_connect -grid added -layers {M6 M7} -cut_pitch $v6_cut_pitch
  pdngen
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# Report area and timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports_dir/7_place_setup.rpt

write_db $results_dir/7_place.odb
write_def $results_dir/7_place.def
write_verilog $results_dir/7_place.v

# Route globally for the congestion figures only
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/7_place_congestion.rpt

# Give M8 and M9 the resistance that the platform leaves out
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Take the memories at their assumed power
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
  } elseif {$master_name eq $wide_sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $wide_sram_power
  } elseif {$master_name in [list $sums_master $lbuf_master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $regfile_power
  }
}

# Estimate static IR drop at a flat toggle rate
# Propagated activity gives the multipliers' XOR trees more than one toggle a
# cycle, so a flat rate stands in until the workload's activity is read.
set_power_activity -global -activity $ir_activity
set_pdnsim_net_voltage -net VDD -voltage $ir_supply
report_power
analyze_power_grid -net VDD -voltage_file $reports_dir/7_place_VDD.csv
analyze_power_grid -net VSS -voltage_file $reports_dir/7_place_VSS.csv
