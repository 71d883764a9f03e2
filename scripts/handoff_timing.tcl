# Hand-off timing view and parasitics of one corner

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count
set design_db $::env(DESIGN_DB)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(WORK_DIR)
set corner $::env(CORNER)
file mkdir $handoff_dir $work_dir

# Read the corner's libraries
# The memories have a typical view only, which serves every corner.
set library_corner [dict get {ss SS tt TT ff FF} $corner]
foreach lib [string map [list _SS_nldm_ _${library_corner}_nldm_] $liberty_files] {
    read_liberty $lib
}
read_db $design_db
puts "handoff $corner: read $design_db"

# Extract the routed wires and time them from the written file
# The kit has one set of extraction rules, so the files of the three
# corners are equal. Opens and shorts only warn, so that the views of an
# unfinished layout can still be built.
set spef_file $handoff_dir/${design_top}_$corner.spef
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $spef_file
read_spef $spef_file
puts "handoff $corner: wrote $spef_file"

# Copy the functional constraints without driving cells
# write_timing_model adds an input's driving cell to every arc from that
# input, the clock's included, and the top adds its own driver again.
set model_sdc $work_dir/func_${corner}_model.sdc
set stream [open $sdc_file]
set lines [split [read $stream] "\n"]
close $stream
set stream [open $model_sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $stream
set ::clock_tree_built 1
read_sdc $model_sdc

# Report the corner's worst slack, with the inputs undriven
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "handoff %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner $setup $hold]

# Write the timing view
set liberty_file $handoff_dir/${design_top}_$corner.lib
write_timing_model -library_name ${design_top}_$corner $liberty_file
puts "handoff $corner: wrote $liberty_file"
