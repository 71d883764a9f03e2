# Detailed routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

read_corners
read_db $results_dir/9_route_global.odb
set ::clock_tree_built 1
read_modes
source $rc_file
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Route on the global guides
puts "route: detailed routing on $thread_count threads"
detailed_route -output_drc $reports_dir/10_route_detail_drc.rpt -verbose 1

# Count what the router left
set violations 0
if {[file exists $reports_dir/10_route_detail_drc.rpt]} {
  set stream [open $reports_dir/10_route_detail_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "route: $violations DRC violations left, listed in $reports_dir/10_route_detail_drc.rpt"

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement -verbose
report_design_area

write_db $results_dir/10_route_detail.odb

# Time the routed layout on extracted wires
# Extraction drops the router's patches from the database, so it follows
# the write above.
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_scenes route_detail
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_path_reports 10_route_detail
