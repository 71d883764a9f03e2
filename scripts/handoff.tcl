# Hand-off abstract, netlists and constraints

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]
set_thread_count $thread_count
set design_db $::env(DESIGN_DB)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# A speed grade's run writes its functional constraints alone
set grade [env_or GRADE ""]

read_corners
read_db $design_db
set block [ord::get_db_block]
puts "handoff: read $design_db"

# Write the abstract and netlists, once for every grade
if {$grade eq ""} {
    # Write the abstract
    # Every layer that the block uses is obstructed over the whole outline, so
    # the top sees only the signal pins at the edges and the M9 supply straps.
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef
    puts "handoff: wrote $handoff_dir/$design_top.lef"

    # Find the cells without signal pins
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals == 0} {
                lappend physical_only [$master getName]
            }
        }
    }
    set used {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {$name in $physical_only && $name ni $used} {
            lappend used $name
        }
    }
    puts "handoff: cells left out of the logical netlist: [join [lsort $used] {, }]"

    # Write the netlists
    write_verilog -remove_cells $physical_only $handoff_dir/$design_top.v
    write_verilog -include_pwr_gnd $handoff_dir/${design_top}_physical.v
    puts "handoff: wrote $handoff_dir/$design_top.v and $handoff_dir/${design_top}_physical.v"
}

# Write each mode's constraints as read on the routed layout
# The port delays count from the mean clock arrival, so the wires are
# extracted first and the reference register is picked as at sign-off.
extract_parasitics -for_timing -ext_model_file $rcx_rules
set ::clock_tree_built 1
read_modes
set modes {func shift}
if {$grade ne ""} {
    set modes func
}
foreach mode $modes {
    set file $handoff_dir/${design_top}_$mode[expr {$grade eq "" ? "" : "_$grade"}].sdc
    write_sdc -mode $mode $file

    # Drop the library from the driving cells
    # The written lines name the slow library, which a session of another
    # corner does not hold.
    set stream [open $file]
    set text [read $stream]
    close $stream
    set count [regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1} text]
    set stream [open $file w]
    puts -nonewline $stream $text
    close $stream
    puts "handoff: wrote $file, $count driving cells without their library"
}
