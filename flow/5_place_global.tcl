# Global placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $results_dir/4_pdn.odb
foreach lib $liberty_files {
  read_liberty $lib
}
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Place for timing and routes at the functional clock
global_placement -timing_driven -routability_driven -density $placement_density

# Report timing on the global placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

write_db $results_dir/5_place_global.odb
