# Hand-off view check

set platform_dir $::env(PLATFORM_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set netlist $::env(NETLIST)
set design ltm
set failures 0

proc fail {message} {
    puts "handoff check: FAIL: $message"
    incr ::failures
}

# Names of one list that the other lacks
proc absent {names from} {
    set result {}
    foreach name $names {
        if {$name ni $from} {
            lappend result $name
        }
    }
    return $result
}

# Read constraints, counting the names that match nothing
# The timer only warns when a name finds no object, so its messages are
# caught and counted.
proc read_constraints {file} {
    utl::teeStringBegin
    set status [catch {read_sdc $file} message]
    set output [utl::teeStringEnd]
    if {$status} {
        fail "$file: $message"
    }
    set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found.*$} $output]
    if {$unmatched > 0} {
        fail "$file: names that match nothing: $unmatched"
    }
}

# Read the abstract with the kit's views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach view {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$view.lef
}
read_lef $handoff_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "$design.lef holds no macro $design"
    exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Sort the abstract's pins by use and layer
set signal_pins {}
array set pin_layers {}
foreach term [$master getMTerms] {
    set use [$term getSigType]
    set layers {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} {
                lappend layers $layer
            }
        }
    }
    if {$use in {POWER GROUND}} {
        lappend pin_layers([$term getName]) {*}$layers
    } else {
        lappend signal_pins [$term getName]
        foreach layer $layers {
            lappend pin_layers(signal) $layer
        }
    }
}
set obstructions {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[string match M* $layer] && $layer ni $obstructions} {
        lappend obstructions $layer
    }
}
set signal_layers [lsort -unique $pin_layers(signal)]
puts [format "handoff check: %s.lef, %.3f x %.3f um, %d signal pins on %s, obstructions on %s" $design \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [llength $signal_pins] [join $signal_layers { }] [join $obstructions { }]]
foreach supply {VDD VSS} {
    if {![info exists pin_layers($supply)]} {
        fail "$design.lef has no supply pin $supply"
        continue
    }
    puts "handoff check: $design.lef, $supply on [join [lsort -unique $pin_layers($supply)] { }]"
}
foreach layer $signal_layers {
    if {$layer in {M8 M9}} {
        fail "$design.lef has signal pins on $layer, which carries power only"
    }
}

# Read each corner's timing view and compare its pins with the abstract
foreach corner {ss tt ff} {
    set file $handoff_dir/${design}_$corner.lib
    read_liberty $file
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} {
        fail "[file tail $file] holds no cell $design"
        continue
    }
    set lib_pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        if {![$pin is_bus]} {
            lappend lib_pins [get_name $pin]
        }
    }
    set missing [absent $signal_pins $lib_pins]
    set extra [absent $lib_pins $signal_pins]
    if {[llength $missing] || [llength $extra]} {
        fail "[file tail $file]: pins missing [llength $missing] ([lrange $missing 0 4]), extra [llength $extra] ([lrange $extra 0 4])"
    }
    puts "handoff check: [file tail $file], cell $design with [llength $lib_pins] pins"
}

# Read the netlist with the slow corner's cells
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]] {
        read_liberty $lib
    }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_verilog $handoff_dir/$netlist
link_design $design
set block [ord::get_db_block]
set ports [lmap term [$block getBTerms] {$term getName}]
set missing [absent $signal_pins $ports]
set extra [absent $ports [concat $signal_pins VDD VSS]]
if {[llength $missing] || [llength $extra]} {
    fail "$netlist: ports missing [llength $missing] ([lrange $missing 0 4]), extra [llength $extra] ([lrange $extra 0 4])"
}
puts "handoff check: $netlist, [llength [$block getInsts]] instances, [llength $ports] ports"

# Read the slow corner's parasitics
# Outputs that drive no load have no net in the file, so some drivers
# stay without parasitics.
if {[catch {read_spef $handoff_dir/${design}_ss.spef} message]} {
    fail "${design}_ss.spef: $message"
}
utl::teeStringBegin
report_parasitic_annotation
set annotation [utl::teeStringEnd]
regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated
puts "handoff check: ${design}_ss.spef, $unannotated drivers without parasitics"

# Read each mode's constraints
read_constraints $handoff_dir/${design}_func.sdc
puts "handoff check: ${design}_func.sdc, [llength [all_clocks]] clocks"
set_mode shift
read_constraints $handoff_dir/${design}_shift.sdc
puts "handoff check: ${design}_shift.sdc, [llength [all_clocks]] clocks"

if {$failures > 0} {
    puts "handoff check: $netlist, $failures failures"
    exit 1
}
puts "handoff check: $netlist, every view read back"
