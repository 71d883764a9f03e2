# Pixel pipeline slack by stage

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set design $::env(DESIGN_FILE)

# Stage of each pixel pipeline register, by instance name
# Edge n of the stage table in the specification ends stage n. The first
# pattern that matches a register places it, and every pattern must match.
set stage_table {
    {^u_pixel\.s0_}                                                  s0
    {^u_pixel\.s1_}                                                  s1
    {^u_pixel\.position\[}                                           s1
    {^u_pixel\.(after_eol|line_odd)\$}                               s1
    {^u_pixel\.s2_}                                                  s2
    {^u_pixel\.u_weights\.(t_q|u_q|t_square|u_square|w2_slope)\[}    s2
    {^u_pixel\.s3_}                                                  s3
    {^u_pixel\.u_weights\.w[023]\[}                                  s3
    {^u_pixel\.(window|window_v0|next_entry)\[}                      s3
    {^u_pixel\.(fetch_col\[|fetch_pending\$)}                        s3
    {^u_pixel\.s4_}                                                  s4
    {^u_pixel\.s5_}                                                  s5
    {^u_pixel\.s6_}                                                  s6
    {^u_pixel\.pix_out_}                                             out
}
# The input and output registers hold no arithmetic.
set arithmetic_stages {s1 s2 s3 s4 s5 s6}

# Window for the worst slack of each arithmetic stage, in ps, if judged
set window {}
if {[info exists ::env(SLACK_WINDOW)]} {
    set window $::env(SLACK_WINDOW)
}

# Report file, else standard output
set report stdout
if {[info exists ::env(STAGE_REPORT)]} {
    set report [open $::env(STAGE_REPORT) w]
}

# Read the slow corner
puts "pipeline slack: reading the slow corner"
foreach vt {LVT SLVT RVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]] {
        read_liberty $lib
    }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Read the design, with extracted wires once it is routed
puts "pipeline slack: reading $design"
if {[file extension $design] eq ".odb"} {
    read_db $design
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        puts "pipeline slack: extracting the routed wires"
        extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        set source "routed, extracted wires, propagated clocks"
    } else {
        read_sdc $::env(SDC_FILE)
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        set source "placed, estimated wires"
    }
} else {
    read_verilog $design
    link_design ltm
    read_sdc $::env(SDC_FILE)
    set source "netlist, no wires"
}
set period [expr {[get_property [get_clocks clk] period]}]

# Clock gate or port that clocks a register
# Clock buffers are passed back to the first ICG cell. The answer is kept
# by net, since a leaf net feeds many registers.
array set clock_source {}
proc clock_source_of {inst} {
    global clock_source
    set term [lindex [get_pins -of_objects $inst -filter "is_register_clock == 1"] 0]
    set visited {}
    while {1} {
        set net [get_nets -of_objects $term]
        set name [get_full_name $net]
        if {[info exists clock_source($name)]} {
            set found $clock_source($name)
            break
        }
        lappend visited $name
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            set found [get_full_name [lindex [get_ports -of_objects $net] 0]]
            break
        }
        set cell [$driver instance]
        if {[string match ICG* [get_property $cell ref_name]]} {
            set found [regsub {\.u_icg$} [get_full_name $cell] {}]
            break
        }
        set term [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
    foreach name $visited {
        set clock_source($name) $found
    }
    return $found
}

# Sort the core clock's flip-flops into stages
puts "pipeline slack: sorting the registers into stages"
array set members {}
array set row_count {}
array set other_units {}
foreach pin [all_registers -data_pins -clock clk] {
    if {[get_name $pin] ne "D"} continue
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {![string match u_pixel.* $name]} {
        lappend other_units([regsub -all {\[[0-9]+\]} [clock_source_of $inst] {[*]}]) $pin
        continue
    }
    set stage unassigned
    set row 0
    foreach {pattern named} $stage_table {
        if {[regexp $pattern $name]} {
            set stage $named
            incr row_count($row)
            break
        }
        incr row
    }
    lappend members($stage) $pin
}

# Worst setup path into a group of registers
proc worst_path {pins} {
    lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack] 0
}

# Slack, delay and ends of a path
# The delay counts from the launching register's clock pin, so it leaves
# out the clock tree. Ideal clocks and ports count from the clock edge.
proc path_figures {path_end} {
    set slack [expr {[$path_end slack] * 1e12}]
    set start [$path_end startpoint]
    set launch 0
    if {![get_property $start is_port] && [get_property [$path_end startpoint_clock] is_propagated]} {
        set clock_pin [lindex [get_pins -of_objects [$start instance] -filter "is_register_clock == 1"] 0]
        set launch [get_property $clock_pin arrival_max_rise]
    }
    set delay [expr {[$path_end data_arrival_time] * 1e12 - $launch}]
    set from [get_full_name [$path_end startpoint]]
    set to [get_full_name [[$path_end path] pin]]
    list $slack $delay "$from -> $to"
}

# Report the worst path into each stage
puts "pipeline slack: timing the stages"
set passed 0
set failed 0
set problems {}
puts $report "Pixel pipeline at the slow corner, $source, clk [format %.0f $period] ps"
if {$window ne ""} {
    puts $report "Window for the worst slack of stages [join $arithmetic_stages {, }]: [join $window { to }] ps"
}
puts $report [format "%-10s %5s %9s %9s  %-6s  %s" stage regs "slack ps" "delay ps" check "worst path"]
set stages {}
foreach {pattern named} $stage_table {
    if {$named ni $stages} {
        lappend stages $named
    }
}
if {[info exists members(unassigned)]} {
    lappend stages unassigned
}
foreach stage $stages {
    set verdict -
    if {![info exists members($stage)]} {
        set slack ""
        set line [format "%-10s %5d %9s %9s" $stage 0 - -]
        set figures {}
    } else {
        set path_end [worst_path $members($stage)]
        if {$path_end eq ""} {
            set slack ""
            set line [format "%-10s %5d %9s %9s" $stage [llength $members($stage)] - -]
            set figures {"not timed"}
        } else {
            lassign [path_figures $path_end] slack delay path
            set line [format "%-10s %5d %9.1f %9.1f" $stage [llength $members($stage)] $slack $delay]
            set figures [list $path]
        }
    }
    if {$window ne "" && $stage in $arithmetic_stages} {
        lassign $window low high
        if {$slack ne "" && $slack >= $low && $slack <= $high} {
            set verdict pass
            incr passed
        } else {
            set verdict FAIL
            incr failed
            lappend problems "stage $stage: worst slack [expr {$slack eq {} ? {none} : [format %.1f $slack]}] ps, outside $low to $high ps"
        }
    }
    puts $report [format "%s  %-6s  %s" $line $verdict [join $figures]]
}

# Check that every pattern places a register and every register has a stage
puts $report ""
puts $report "Registers of each stage, by instance name"
puts $report [format "%-6s %5s  %s" stage regs pattern]
set row 0
foreach {pattern named} $stage_table {
    set count [expr {[info exists row_count($row)] ? $row_count($row) : 0}]
    puts $report [format "%-6s %5d  %s" $named $count $pattern]
    if {$count == 0} {
        incr failed
        lappend problems "pattern $pattern of stage $named matches no register"
    } else {
        incr passed
    }
    incr row
}
if {[info exists members(unassigned)]} {
    incr failed
    set names [lmap pin [lrange $members(unassigned) 0 4] {get_full_name [$pin instance]}]
    lappend problems "[llength $members(unassigned)] pixel pipeline registers have no stage, such as [join $names {, }]"
} else {
    incr passed
}

# Report the other units by clock gate, for information
# Copies of a gate in a generate loop share one row.
puts $report ""
puts $report "Other units on clk by clock gate, for information"
puts $report [format "%-34s %5s %9s %9s  %s" "clock gate" regs "slack ps" "delay ps" "worst path"]
foreach gate [lsort -dictionary [array names other_units]] {
    set path_end [worst_path $other_units($gate)]
    if {$path_end eq ""} {
        puts $report [format "%-34s %5d %9s %9s  %s" $gate [llength $other_units($gate)] - - "not timed"]
        continue
    }
    lassign [path_figures $path_end] slack delay path
    puts $report [format "%-34s %5d %9.1f %9.1f  %s" $gate [llength $other_units($gate)] $slack $delay $path]
}

# List the worst endpoints of the whole design
puts $report ""
puts $report "Worst setup endpoints, one path each"
puts $report [format "%9s  %s" "slack ps" "start -> end"]
set worst [find_timing_paths -path_delay max -group_path_count 40 -sort_by_slack]
foreach path_end [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $worst] 0 39] {
    puts $report [format "%9.1f  %s -> %s" [expr {[$path_end slack] * 1e12}] \
        [get_full_name [$path_end startpoint]] [get_full_name [[$path_end path] pin]]]
}

# Print the verdict
set verdict [lmap problem $problems {string cat "FAIL: " $problem}]
lappend verdict "stages: $passed passed, $failed failed"
puts $report ""
puts $report [join $verdict "\n"]
if {$report ne "stdout"} {
    close $report
    puts [join $verdict "\n"]
}
if {$failed > 0} {
    exit 1
}
