# Stage slack of every unit

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set design $::env(DESIGN_FILE)

# Stage of each register, by instance name
# Each row gives a pattern, the stage it places registers in, and whether
# the stage is arithmetic: a register whose input cone holds an adder, a
# multiplier or a magnitude compare on data is arithmetic, and so is its
# stage. Counters, addresses, sequence state and settings are control, and a
# register that only selects, holds or shifts a value is storage. The first
# pattern that matches a register places it, every pattern must match, and
# every register of the design must have a stage.
set stage_table {
    {^u_pixel\.s0_}                                                     {pixel s0}         input
    {^u_pixel\.s1_}                                                     {pixel s1}         arithmetic
    {^u_pixel\.position\[}                                              {pixel s1}         arithmetic
    {^u_pixel\.(after_eol|line_odd)\$}                                  {pixel s1}         arithmetic
    {^u_pixel\.s2_}                                                     {pixel s2}         arithmetic
    {^u_pixel\.u_weights\.(t_q|u_q|t_square|u_square|w2_slope)\[}       {pixel s2}         arithmetic
    {^u_pixel\.s3_}                                                     {pixel s3}         arithmetic
    {^u_pixel\.u_weights\.w[023]\[}                                     {pixel s3}         arithmetic
    {^u_pixel\.(window|window_v0|next_entry)\[}                          {pixel s3}         arithmetic
    {^u_pixel\.(fetch_col\[|fetch_pending\$)}                            {pixel s3}         arithmetic
    {^u_pixel\.s4_}                                                     {pixel s4}         arithmetic
    {^u_pixel\.s5_}                                                     {pixel s5}         arithmetic
    {^u_pixel\.s6_}                                                     {pixel s6}         arithmetic
    {^u_pixel\.pix_out_}                                                {pixel out}        output

    {^u_stats\.luma\[}                                                  {stats s1}         arithmetic
    {^u_stats\.(luma2|square2|col2|row2)\[}                              {stats s2}         arithmetic
    {^u_stats\.(valid2|run_first2|run_last2|row_first2|row_last2|last_col2|last_row2)\$} {stats s2} arithmetic
    {^u_stats\.(run_sum|run_square|run_low|low_read|col3|row3)\[}        {stats s3}         arithmetic
    {^u_stats\.(valid3|run_first3|run_last3|row_first3|row_last3|last_col3|last_row3)\$} {stats s3} arithmetic
    {^u_stats\.(forward_new3|forward_old3)\$}                            {stats s3}         arithmetic
    {^u_stats\.(total4|base_held|col4|row4)\[}                           {stats s4}         arithmetic
    {^u_stats\.(write4|finish4|last_col4|last_row4)\$}                   {stats s4}         arithmetic
    {^u_stats\.total5\[}                                                {stats s5}         arithmetic
    {^u_stats\.g_low\[[0-9]+\]\.low_sum\[}                              {stats s5}         arithmetic
    {^u_stats\.g_queue\[[0-9]+\]\.entry\[}                              {stats s5}         arithmetic
    {^u_stats\.(queue_count\[|queue_write\$)}                            {stats s5}         arithmetic
    {^u_stats\.(issue_op\[|queue_read\$)}                                {stats issue}      control
    {^u_stats\.u_multiplier\.(operand_a|operand_b|operand_tag)\[}        {stats issue}      control
    {^u_stats\.u_multiplier\.operand_valid\$}                           {stats issue}      control
    {^u_stats\.u_multiplier\.(partial_low|partial_mid|partial_high|partial_tag)\[} {stats partial} arithmetic
    {^u_stats\.u_multiplier\.partial_valid\$}                           {stats partial}    arithmetic
    {^u_stats\.u_multiplier\.(product|out_tag)\[}                       {stats product}    arithmetic
    {^u_stats\.u_multiplier\.out_valid\$}                               {stats product}    arithmetic
    {^u_stats\.(m1_held|mean_held)\[}                                    {stats round}      arithmetic
    {^u_stats\.valid_a\$}                                                {stats round}      arithmetic
    {^u_stats\.(high_high|high_middle|middle_middle|high_low|middle_low|low_low)\[} {stats square} arithmetic
    {^u_stats\.(cell_b|mean_b|m2_b|square_upper_b|square_carry_b)\[}     {stats stage b}    arithmetic
    {^u_stats\.valid_b\$}                                                {stats stage b}    arithmetic
    {^u_stats\.(cell_c|mean_c|m2_c|m1_square_c)\[}                       {stats stage c}    arithmetic
    {^u_stats\.valid_c\$}                                                {stats stage c}    arithmetic
    {^u_stats\.(cell_d|mean_d|var_d)\[}                                  {stats stage d}    arithmetic
    {^u_stats\.valid_d\$}                                                {stats stage d}    arithmetic
    {^u_stats\.(staging_mean|staging_var|mv_addr)\[}                     {stats word}       storage
    {^u_stats\.mv_we\$}                                                  {stats word}       storage

    {^u_solver\.(rows|cols_m1|words_m1|passes_m1)\[}                     {solver run}       control
    {^u_solver\.blend\$}                                                 {solver run}       control
    {^u_solver\.(gap_count|sweep|pass|row|word|lane|sub|row_base|prev_base)\[} {solver sequencer} control
    {^u_solver\.(busy|in_gap)\$}                                         {solver sequencer} control
    {^u_solver\.(gain_older|gain_newer)\[}                               {solver sequencer} storage
    {^u_solver\.(request|mv_addr|front_addr|back_addr)\[}                {solver request}   control
    {^u_solver\.(mv_re|front_re|back_ce|back_we)\$}                      {solver request}   control
    {^u_solver\.fetch\[}                                                 {solver fetch}     control
    {^u_solver\.(step|mean|variance|previous|south_word)\[}              {solver read}      arithmetic
    {^u_solver\.smooth_partial\[}                                        {solver read}      arithmetic
    {^u_solver\.u_rows\.g_word\[[0-9]+\]\.(above|middle)\[}              {solver rows}      storage
    {^u_solver\.(tone_low|tone_high|strength_low|strength_high|fraction)\[} {solver operand} arithmetic
    {^u_solver\.(operand_tag|u_mac\.operand_a|u_mac\.operand_b|u_mac\.operand_base)\[} {solver operand} arithmetic
    {^u_solver\.u_mac\.operand_valid\$}                                 {solver operand}   arithmetic
    {^u_solver\.(partial_tag|u_mac\.partial)\[}                          {solver partial}   arithmetic
    {^u_solver\.u_mac\.partial_valid\$}                                 {solver partial}   arithmetic
    {^u_solver\.(write_tag|u_mac\.result)\[}                             {solver result}    arithmetic
    {^u_solver\.(target_hold|strength_hold|staging)\[}                   {solver store}     storage
    {^u_solver\.(finish_delay|sv_done)\$}                                {solver store}     control

    {^u_vinterp\.step\[}                                                 {vinterp pass}     control
    {^u_vinterp\.vi_busy\$}                                              {vinterp pass}     control
    {^u_vinterp\.line\[}                                                 {vinterp line}     storage
    {^u_vinterp\.line_offset\[}                                          {vinterp setup 1}  arithmetic
    {^u_vinterp\.(iy|ty)\[}                                              {vinterp setup 2}  arithmetic
    {^u_vinterp\.row\[}                                                  {vinterp setup 3}  arithmetic
    {^u_vinterp\.u_weights\.(t_q|u_q|t_square|u_square|w2_slope)\[}     {vinterp setup 3}  arithmetic
    {^u_vinterp\.row_base\[}                                             {vinterp setup 4}  arithmetic
    {^u_vinterp\.u_weights\.w[023]\[}                                   {vinterp setup 4}  arithmetic
    {^u_vinterp\.(grid_addr|read_row|data_row)\[}                        {vinterp read}     control
    {^u_vinterp\.(grid_re|data_valid)\$}                                 {vinterp read}     control
    {^u_vinterp\.g_row\[[0-9]+\]\.shift\[}                              {vinterp rows}     storage
    {^u_vinterp\.(a_d0|a_d2|a_d3|a_g1|a_min|a_max|a_col)\[}              {vinterp a}        arithmetic
    {^u_vinterp\.a_valid\$}                                              {vinterp a}        arithmetic
    {^u_vinterp\.(b_p0|b_p2|b_p3|b_g1|b_lo|b_hi|b_col)\[}                {vinterp b}        arithmetic
    {^u_vinterp\.b_valid\$}                                              {vinterp b}        arithmetic
    {^u_vinterp\.(lbuf_waddr|lbuf_wdata)\[}                              {vinterp write}    arithmetic
    {^u_vinterp\.lbuf_wen\$}                                             {vinterp write}    arithmetic
    {^u_vinterp\.g_head\[[0-9]+\]\.head\[}                              {vinterp head}     storage

    {^u_frame\.u_divider\.(quotient|remainder|divisor_held)\[}           {frame divider}    arithmetic
    {^u_frame\.u_divider\.(count\[|busy\$|done\$)}                       {frame sequencer}  control
    {^u_frame\.(geom_cols|geom_rows|geom_last_w|geom_last_h|cols_high|rows_high)\[} {frame geometry} arithmetic
    {^u_frame\.(geom_hstep|geom_hstart|geom_vstep|geom_vstart|geom_recip)\[} {frame geometry}   arithmetic
    {^u_frame\.(previous_width|previous_height|previous_block_w|previous_block_h)\[} {frame previous} storage
    {^u_frame\.previous_enable\$}                                        {frame previous}   storage
    {^u_frame\.(state|derive_step|seq_cycles|sequence_count|vi_line)\[}  {frame sequencer}  control
    {^u_frame\.(started|copy_seen|derive_launch|enabled|solve_ok|sequence_full|vi_start)\$} {frame sequencer} control
    {^u_frame\.(geometry_changed|grid_valid|front_sel|frame_apply|frame_stats|frame_stats_ok)\$} {frame sequencer} control
    {^u_frame\.ev_(frame_done|geometry|line_length|overrun|short_line)\$}  {frame sequencer}  control
    {^u_frame\.(next_x|next_y|next_block_x|next_block_y|next_block_col|next_block_row)\[} {frame counters} control
    {^u_frame\.(in_frame|s1_apply|s1_keep)\$}                            {frame counters}   control
    {^u_frame\.(st_bc|st_br)\[}                                          {frame counters}   control
    {^u_frame\.st_(valid|run_first|run_last|row_first|row_last|last_col|last_row)\$} {frame counters} control

    {^u_cdc\.(settings|snapshot_core|snapshot_cfg|settle_count|events_unsent)\[} {crossing}     storage
    {^u_cdc\.(cfg_rst_n_core_q2?|copy_taken|core_live(_q)?|events_fresh)\$} {crossing}       control
    {^u_cdc\.(status_req|status_ack|update_req|update_ack|update_armed|update_pending)\$} {crossing} control
    {^u_cdc\.u_[a-z_]+\.stage[12]\$}                                     {crossing}         control
    {^u_(core|cfg)_rst\.stage[12]\$}                                      {resets}           control

    {^u_regs\.(width|height|block_w|block_h|margin|passes_m1|smooth|temporal)\[} {registers}    storage
    {^u_regs\.g_(tone|strength)\[[0-9]+\]\.point\[}                      {registers}        storage
    {^u_regs\.(events|irq_enable|reg_rdata)\[}                            {registers}        control
    {^u_regs\.(enable|freeze|irq|reg_ack|settings_rst_n|settings_rst_pipe)\$} {registers}     control
}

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
puts "stage slack: reading the slow corner"
foreach vt {LVT SLVT RVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]] {
        read_liberty $lib
    }
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Read the design, with extracted wires once it is routed
puts "stage slack: reading $design"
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
        puts "stage slack: extracting the routed wires"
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

# Sort every register of both clocks into stages
puts "stage slack: sorting the registers into stages"
array set members {}
array set row_count {}
array set stage_kind {}
set stages {}
foreach {pattern named kind} $stage_table {
    if {$named ni $stages} {
        lappend stages $named
        set stage_kind($named) {}
    }
    if {$kind ni $stage_kind($named)} {
        lappend stage_kind($named) $kind
    }
}

# Mark a stage arithmetic if any of its rows is
foreach stage $stages {
    if {"arithmetic" in $stage_kind($stage)} {
        set stage_kind($stage) arithmetic
    } else {
        set stage_kind($stage) [join [lsort $stage_kind($stage)] +]
    }
}
foreach pin [all_registers -data_pins] {
    if {[get_name $pin] ne "D"} continue
    set name [get_full_name [$pin instance]]
    set stage unassigned
    set row 0
    foreach {pattern named kind} $stage_table {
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
# Only arithmetic stages are held to the window; the others are listed for
# information.
puts "stage slack: timing the stages"
set passed 0
set failed 0
set problems {}
puts $report "Stage slack at the slow corner, $source, clk [format %.0f $period] ps"
if {$window ne ""} {
    puts $report "Window for the worst slack of every arithmetic stage: [join $window { to }] ps"
}
puts $report ""
puts $report [format "%-18s %-15s %5s %9s %9s  %-6s  %s" stage kind regs "slack ps" "delay ps" check "worst path"]
if {[info exists members(unassigned)]} {
    lappend stages unassigned
    set stage_kind(unassigned) none
}
set arithmetic_count 0
foreach stage $stages {
    set verdict -
    set kind $stage_kind($stage)
    if {![info exists members($stage)]} {
        set slack ""
        set line [format "%-18s %-15s %5d %9s %9s" $stage $kind 0 - -]
        set figures {}
    } else {
        set path_end [worst_path $members($stage)]
        if {$path_end eq ""} {
            set slack ""
            set line [format "%-18s %-15s %5d %9s %9s" $stage $kind [llength $members($stage)] - -]
            set figures {"not timed"}
        } else {
            lassign [path_figures $path_end] slack delay path
            set line [format "%-18s %-15s %5d %9.1f %9.1f" $stage $kind [llength $members($stage)] $slack $delay]
            set figures [list $path]
        }
    }
    if {$window ne "" && $kind eq "arithmetic"} {
        incr arithmetic_count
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
puts $report [format "%-18s %5s  %s" stage regs pattern]
set row 0
foreach {pattern named kind} $stage_table {
    set count [expr {[info exists row_count($row)] ? $row_count($row) : 0}]
    puts $report [format "%-18s %5d  %s" $named $count $pattern]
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
    lappend problems "[llength $members(unassigned)] registers have no stage, such as [join $names {, }]"
} else {
    incr passed
}

# List the worst endpoints of the whole design, with their clocks
# Launch is the late clock arrival at the launching register and capture the
# early one at the capturing register. Skew is capture less launch plus the
# reconvergence credit, so a positive skew lends the path time.
puts $report ""
puts $report "Worst setup endpoints, one path each"
proc clock_figures {path_end} {
    set start [$path_end startpoint]
    if {[get_property $start is_port] || [$path_end target_clk] eq "NULL"} {
        return {}
    }
    set clock_pin [lindex [get_pins -of_objects [$start instance] -filter "is_register_clock == 1"] 0]
    set launch [get_property $clock_pin arrival_max_rise]
    set capture [expr {[$path_end target_clk_delay] * 1e12}]
    set credit [expr {[$path_end check_crpr] * 1e12}]
    list $launch $capture $credit [expr {$capture - $launch + $credit}]
}
proc clock_row {path_end} {
    set start [$path_end startpoint]
    set launch_text -
    set capture_text -
    set credit_text -
    set skew_text -
    set figures [clock_figures $path_end]
    if {[llength $figures]} {
        lassign $figures launch capture credit skew
        set launch_text [format %.1f $launch]
        set capture_text [format %.1f $capture]
        set credit_text [format %.1f $credit]
        set skew_text [format %+.1f $skew]
    }
    return [format "%9.1f %9s %9s %7s %7s  %s -> %s" [expr {[$path_end slack] * 1e12}] \
        $launch_text $capture_text $credit_text $skew_text [get_full_name $start] [get_full_name [[$path_end path] pin]]]
}
set clock_header [format "%9s %9s %9s %7s %7s  %s" "slack ps" "launch" "capture" "credit" "skew" "start -> end"]
puts $report $clock_header
set worst [find_timing_paths -path_delay max -group_path_count 40 -sort_by_slack]
set worst [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $worst] 0 39]
foreach path_end $worst {
    puts $report [clock_row $path_end]
}

# Hold the skew of the worst endpoints to its budget, if judged
# SKEW_PATHS worst endpoints may have at most SKEW_LIMIT ps of skew against
# them. A path from a port or without a capture clock has no skew and passes.
# Ideal clocks have no skew either, so the check needs the routed database.
if {[info exists ::env(SKEW_LIMIT)]} {
    set skew_limit $::env(SKEW_LIMIT)
    set skew_paths [expr {[info exists ::env(SKEW_PATHS)] ? $::env(SKEW_PATHS) : ""}]
    set skew_problems {}
    if {![string is double -strict $skew_limit] || ![string is integer -strict $skew_paths] || $skew_paths < 1} {
        lappend skew_problems "skew budget: limit '$skew_limit' ps over '$skew_paths' paths is not a budget"
    } elseif {![string match routed* $source]} {
        lappend skew_problems "skew budget: the design is not routed ($source), so its clocks have no skew"
    } elseif {[llength $worst] < $skew_paths} {
        lappend skew_problems "skew budget: [llength $worst] setup endpoints timed, fewer than $skew_paths"
    } else {
        puts "stage slack: judging the skew of the $skew_paths worst endpoints"
        set skews {}
        set rank 0
        foreach path_end [lrange $worst 0 [expr {$skew_paths - 1}]] {
            incr rank
            set figures [clock_figures $path_end]
            if {[llength $figures] == 0} {
                continue
            }
            set skew [lindex $figures 3]
            lappend skews $skew
            if {$skew < -$skew_limit} {
                lappend skew_problems [format "endpoint %d (%s -> %s): skew %+.1f ps, more than %s ps against the path" \
                    $rank [get_full_name [$path_end startpoint]] [get_full_name [[$path_end path] pin]] $skew $skew_limit]
            }
        }
        if {[llength $skews]} {
            set skew_range [format "%+.1f to %+.1f ps" [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
        } else {
            set skew_range "none, every path at a port"
        }
        set skew_line "Skew of the $skew_paths worst endpoints: $skew_range, at most $skew_limit ps against a path"
        puts $report ""
        puts $report $skew_line
        puts "stage slack: $skew_line"
    }
    if {[llength $skew_problems]} {
        incr failed
        lappend problems {*}$skew_problems
    } else {
        incr passed
    }
}

# List named paths, with their clocks
# STAGE_PATHS names a file of register pairs, launching and capturing, one
# pair a line with brackets escaped as in the route stage's log; each gets
# its worst setup path. A pair that names no register, or no timed path
# between two, fails.
if {[info exists ::env(STAGE_PATHS)]} {
    puts $report ""
    puts $report "Named paths from $::env(STAGE_PATHS), worst setup path of each pair"
    puts $report $clock_header
    set pairs [open $::env(STAGE_PATHS)]
    foreach line [split [read $pairs] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] != 2} {
            incr failed
            lappend problems "named path line '$line' is not two registers"
            continue
        }
        lassign $words from to
        set from_cell [get_cells -quiet $from]
        set to_cell [get_cells -quiet $to]
        if {[llength $from_cell] != 1 || [llength $to_cell] != 1} {
            incr failed
            lappend problems "named path $from -> $to: not one register at each end"
            continue
        }
        set path_end [lindex [find_timing_paths -path_delay max -from $from_cell -to $to_cell] 0]
        if {$path_end eq ""} {
            incr failed
            lappend problems "named path $from -> $to: no timed path"
            continue
        }
        puts $report [clock_row $path_end]
    }
    close $pairs
}

# List the paths at the cells that an ECO added, with their clocks
# NEW_CELLS names the ECO's cell report, whose first column is the cell. A
# register gets its worst setup path in and out, and a logic cell the worst
# path through it. A listed cell that is not in the design fails; a path
# between asynchronous clocks is not timed, and the row says so.
if {[info exists ::env(NEW_CELLS)] && $::env(NEW_CELLS) ne ""} {
    puts $report ""
    puts $report "Paths at the cells of $::env(NEW_CELLS), worst setup path of each"
    puts $report [format "%-6s %s" side $clock_header]
    set cells [open $::env(NEW_CELLS)]
    set listed 0
    foreach line [lrange [split [read $cells] "\n"] 1 end] {
        set name [lindex [regexp -inline {^\S+} $line] 0]
        if {$name eq ""} {
            continue
        }
        incr listed
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1} {
            incr failed
            lappend problems "new cell $name is not in the design"
            continue
        }
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
            set sides [list in [list -to [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]] \
                out [list -from $cell]]
        } else {
            set sides [list through [list -through [get_pins -of_objects $cell -filter "direction == output"]]]
        }
        foreach {side option} $sides {
            set path_end [lindex [find_timing_paths -path_delay max {*}$option] 0]
            if {$path_end eq "" || [$path_end slack] > 1e-6} {
                puts $report [format "%-6s %9s %9s %9s %7s %7s  no timed path at %s" $side - - - - - [get_full_name $cell]]
            } else {
                puts $report [format "%-6s %s  (at %s)" $side [clock_row $path_end] [get_full_name $cell]]
            }
        }
    }
    close $cells
    if {$listed == 0} {
        incr failed
        lappend problems "$::env(NEW_CELLS) lists no cell"
    }
}

# Print the verdict
set verdict [lmap problem $problems {string cat "FAIL: " $problem}]
lappend verdict "stages: $passed passed, $failed failed ($arithmetic_count arithmetic stages in the window check)"
puts $report ""
puts $report [join $verdict "\n"]
if {$report ne "stdout"} {
    close $report
    puts [join $verdict "\n"]
}
if {$failed > 0} {
    exit 1
}
