# Clock insertion delay of one corner

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count
set design_db $::env(DESIGN_DB)
set corner $::env(CORNER)
set report_file $::env(REPORT_FILE)
set work_dir $::env(WORK_DIR)
file mkdir $work_dir

# Read the corner's libraries
# The memories have a typical view only, which serves every corner.
set library_corner [dict get {ss SS tt TT ff FF} $corner]
foreach lib [string map [list _SS_nldm_ _${library_corner}_nldm_] $liberty_files] {
    read_liberty $lib
}
read_db $design_db
extract_parasitics -for_timing -ext_model_file $rcx_rules
puts "clock-latency $corner: read and extracted $design_db"

# Read the functional constraints without driving cells
# The latency is counted from the clock pin of the block, as the timing
# views count it, so the driver in front of that pin stays out.
set stream [open $sdc_file]
set lines [split [read $stream] "\n"]
close $stream
set latency_sdc $work_dir/func_${corner}_latency.sdc
set stream [open $latency_sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $stream
set ::clock_tree_built 1
read_sdc $latency_sdc

# Sort each clock's sinks into registers and memories
# Each arrival is taken midway between its early and late value, which
# removes the on-chip derate.
set block [ord::get_db_block]
set columns "%-6s %-8s %-10s %6s %8s %8s %8s %9s"
set header [expr {![file exists $report_file]}]
set stream [open $report_file a]
if {$header} {
    puts $stream [format $columns corner clock sinks count "min ps" "mean ps" "max ps" "spread ps"]
}
foreach clock {clk cfg_clk} {
    set arrivals {registers {} memories {}}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set instance [$block findInst [get_full_name [get_property $pin instance]]]
        set kind [expr {[[$instance getMaster] isBlock] ? "memories" : "registers"}]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            puts "clock-latency $corner: FAIL: no clock arrival at [get_full_name $pin]"
            exit 1
        }
        dict lappend arrivals $kind [expr {($late + $early) / 2.0}]
    }
    if {[llength [dict get $arrivals registers]] == 0} {
        puts "clock-latency $corner: FAIL: $clock reaches no register"
        exit 1
    }

    # Report the spread of each kind
    dict for {kind values} $arrivals {
        if {[llength $values] == 0} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set line [format $columns $corner $clock $kind [llength $values] [format %.1f $low] [format %.1f $mean] \
            [format %.1f $high] [format %.1f [expr {$high - $low}]]]
        puts $stream $line
        puts "clock-latency $line"
    }
}
close $stream
