# Global routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

read_corners
read_db $results_dir/8_cts.odb
set ::clock_tree_built 1
read_modes
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Route without overflow
# The route stops with an error if congestion is left, so a crowded layout
# never reaches detailed routing.
global_route -congestion_report_file $reports_dir/9_route_global_congestion.rpt -verbose

# Time the global routes
estimate_parasitics -global_routing
report_scenes route_global_unrepaired

# Repair on the routed estimate and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/9_route_global_congestion.rpt
global_connect

# Repair antennas and route the changes again
# The technology LEF of ASAP7 has no antenna rules, so nothing is found there.
global_route -start_incremental
repair_antennas
detailed_placement
global_route -end_incremental
check_antennas -verbose

# Report timing and area
estimate_parasitics -global_routing
report_design_area
report_scenes route_global
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_path_reports 9_route_global

write_db $results_dir/9_route_global.odb
