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
# corners are equal.
set spef_file $handoff_dir/${design_top}_$corner.spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef_file
read_spef $spef_file
puts "handoff $corner: wrote $spef_file"

# Copy the functional constraints without driving cells
# The view counts from the macro's pins and the top adds its own drivers.
# Some versions of write_timing_model add an input's driving cell to every
# arc from that input, the clock's included.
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

# Worst path of a kind at a port, or nothing
proc worst_end {option port delay} {
    set worst {}
    foreach end [find_timing_paths $option $port -path_delay $delay -group_path_count 10] {
        if {$worst eq {} || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# Figure of a path at its port, in ps
# An input gives the latest and earliest arrival that its registers accept,
# and an output the latest and earliest arrival of its data, all counted from
# the clock edge at the clock port. Neither depends on the port delays, so
# the Liberty view must give the same figures whatever the top's budgets.
proc port_figure {end check} {
    set points [get_property $end points]
    set slack [get_property $end slack]
    switch $check {
        setup {return [expr {[get_property [lindex $points 0] arrival] + $slack}]}
        hold {return [expr {[get_property [lindex $points 0] arrival] - $slack}]}
        default {return [get_property [lindex $points end] arrival]}
    }
}

# Record the block's own timing at its data ports
set figures_file $work_dir/${design_top}_$corner.ports
set stream [open $figures_file w]
set count 0
foreach port [get_ports {pix_* reg_* irq}] {
    if {[get_property $port direction] eq "input"} {
        set checks {setup max -from endpoint_clock hold min -from endpoint_clock}
    } else {
        set checks {late max -to startpoint_clock early min -to startpoint_clock}
    }
    foreach {check delay option clock} $checks {
        set end [worst_end $option $port $delay]
        if {$end eq {}} {
            continue
        }
        puts $stream [format "%s %s %s %.3f" [get_full_name $port] [get_name [get_property $end $clock]] \
            $check [port_figure $end $check]]
        incr count
    }
}
close $stream
puts "handoff $corner: wrote $count port figures of the routed database to $figures_file"
