# Hand-off timing view against the routed database

set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(WORK_DIR)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE_PS)
set design $::env(VIEW_NAME)
set liberty_file $handoff_dir/${design}_$corner.lib
set figures_file $work_dir/$::env(DESIGN_TOP)_$corner.ports
set failures 0

proc fail {message} {
    puts "handoff check $::corner: FAIL: $message"
    incr ::failures
}

proc stop {message} {
    fail $message
    exit 1
}

# Check that every input is there
foreach file [list $liberty_file $figures_file $handoff_dir/$design.v $handoff_dir/${design}_func.sdc] {
    if {![file exists $file] || [file size $file] == 0} {
        stop "[file tail $file] is missing or empty"
    }
}

# Read the block's own figures
set block {}
set stream [open $figures_file]
foreach line [split [read $stream] "\n"] {
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 4 || ![string is double [lindex $line 3]]} {
        stop "[file tail $figures_file]: unreadable line '$line'"
    }
    lassign $line port clock check value
    dict set block $port,$check [list $clock $value]
}
close $stream
if {[dict size $block] == 0} {
    stop "[file tail $figures_file] holds no figures"
}

# Wrap the view in a top with the same ports
# The port declarations are copied from the hand-off netlist, whose header
# ends at its first cell.
set stream [open $handoff_dir/$design.v]
set declarations {}
set names {}
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend names $name
    } elseif {[regexp {^\s*\w+\s+\S+\s*\(\.} $line]} {
        break
    }
}
close $stream
set wrapper $work_dir/${design}_${corner}_top.v
set stream [open $wrapper w]
puts $stream "module ${design}_top ([join $names {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  $design u_$design ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $stream "endmodule"
close $stream

read_liberty $liberty_file
read_verilog $wrapper
link_design ${design}_top
puts "handoff check $corner: [file tail $liberty_file] linked in a top of [llength $names] ports"

# Take the clocks, loads and derates of the hand-off constraints
# The view's arcs are nominal, so the derates of the whole block apply to
# them as to any cell. Those of the memories name cells inside the block.
set kept {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load|set_timing_derate -(early|late))\s}
set stream [open $handoff_dir/${design}_func.sdc]
set lines [split [read $stream] "\n"]
close $stream
set model_sdc $work_dir/${design}_${corner}_top.sdc
set stream [open $model_sdc w]
puts $stream [join [lsearch -all -inline -regexp $lines $kept] "\n"]
close $stream
read_sdc $model_sdc

# Time every port against its own clock edge
dict for {key entry} $block {
    lassign [split $key ,] port check
    lassign $entry clock value
    if {$check in {setup hold}} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}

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
proc port_figure {end check} {
    set points [get_property $end points]
    set slack [get_property $end slack]
    switch $check {
        setup {return [expr {[get_property [lindex $points 0] arrival] + $slack}]}
        hold {return [expr {[get_property [lindex $points 0] arrival] - $slack}]}
        default {return [get_property [lindex $points end] arrival]}
    }
}

# Compare the view with the routed database
array set worst {}
array set count {}
dict for {key entry} $block {
    lassign [split $key ,] port check
    set value [lindex $entry 1]
    set delay [dict get {setup max hold min late max early min} $check]
    set end [worst_end [expr {$check in {setup hold} ? "-from" : "-to"}] [get_ports $port] $delay]
    if {$end eq {}} {
        fail "$port $check: the view has no arc, the routed database gives $value ps"
        continue
    }
    set model [port_figure $end $check]
    set difference [expr {$model - $value}]
    incr count($check)
    if {![info exists worst($check)] || abs($difference) > abs([lindex $worst($check) 0])} {
        set worst($check) [list $difference $port $value $model]
    }
    if {abs($difference) > $tolerance} {
        fail [format "%s %s: view %.1f ps, routed database %.1f ps, %+.1f ps" $port $check $model $value $difference]
    }
}
foreach check {setup hold late early} {
    if {![info exists count($check)]} {
        fail "no port has a $check figure"
        continue
    }
    lassign $worst($check) difference port value model
    puts [format "handoff check %s: %-5s at %3d ports, largest difference %+.1f ps at %s (view %.1f, routed %.1f ps)" \
        $corner $check $count($check) $difference $port $model $value]
}

if {$failures > 0} {
    puts "handoff check $corner: [file tail $liberty_file], $failures figures off by more than $tolerance ps"
    exit 1
}
puts "handoff check $corner: [file tail $liberty_file] agrees with the routed database within $tolerance ps"
