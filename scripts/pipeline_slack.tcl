# Pixel pipeline slack by stage

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set design $::env(DESIGN_FILE)

# Stage of the registers that the RTL does not name by stage
set extra_stages {
    {^u_pixel\.position\[} s1
    {^u_pixel\.u_weights\.(t_q|u_q|t_square|u_square|w2_slope)\[} s2
    {^u_pixel\.u_weights\.w[023]\[} s3
    {^u_pixel\.(window|next_entry|fetch_)} s3
    {^u_pixel\.pix_out_} out
}

# Read the slow corner and the design
foreach vt {LVT SLVT RVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]] {
        read_liberty $lib
    }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
if {[file extension $design] eq ".odb"} {
    read_db $design
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set source "placed, estimated wires"
} else {
    read_verilog $design
    link_design ltm
    read_sdc $::env(SDC_FILE)
    set source "netlist, no wires"
}
set period [expr {[get_property [get_clocks clk] period]}]

# Sort the flip-flops' D pins into stages
array set members {}
foreach pin [all_registers -data_pins -clock clk] {
    set name [get_full_name [$pin instance]]
    if {![string match u_pixel.* $name] || [get_name $pin] ne "D"} continue
    if {[regexp {^u_pixel\.s([0-9]+)_} $name -> number]} {
        lappend members(s$number) $pin
        continue
    }
    set stage other
    foreach {pattern named} $extra_stages {
        if {[regexp $pattern $name]} {
            set stage $named
            break
        }
    }
    lappend members($stage) $pin
}
set order [lsort -dictionary [array names members s*]]
foreach stage {out other} {
    if {[info exists members($stage)]} {
        lappend order $stage
    }
}

# Report the worst path into each stage
puts "Pixel pipeline at the slow corner, $source, clk [format %.0f $period] ps"
puts [format "%-5s %6s %9s %9s  %s" stage bits "slack ps" "delay ps" "worst path"]
foreach stage $order {
    set path_end [lindex [find_timing_paths -to $members($stage) -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
        puts [format "%-5s %6d %9s %9s  %s" $stage [llength $members($stage)] - - "not timed"]
        continue
    }
    set slack [expr {[$path_end slack] * 1e12}]
    set delay [expr {([$path_end data_arrival_time] - [$path_end source_clk_latency]) * 1e12}]
    set from [get_full_name [$path_end startpoint]]
    set to [get_full_name [[$path_end path] pin]]
    puts [format "%-5s %6d %9.1f %9.1f  %s -> %s" $stage [llength $members($stage)] $slack $delay $from $to]
}

# List the worst endpoints of the whole design
puts ""
puts "Worst setup endpoints, one path each"
puts [format "%9s  %s" "slack ps" "start -> end"]
set worst [find_timing_paths -path_delay max -group_path_count 40 -sort_by_slack]
foreach path_end [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $worst] 0 39] {
    puts [format "%9.1f  %s -> %s" [expr {[$path_end slack] * 1e12}] \
        [get_full_name [$path_end startpoint]] [get_full_name [[$path_end path] pin]]]
}
