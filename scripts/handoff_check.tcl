# Hand-off view check

set platform_dir $::env(PLATFORM_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set netlist $::env(NETLIST)
set design $::env(VIEW_NAME)
set macros $::env(MACROS)
set failures 0

proc fail {message} {
    puts "handoff check: FAIL: $message"
    incr ::failures
}

# Whether a driver pin's net reaches a load
proc driver_loaded {name} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
        return 0
    }
    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
        return 1
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            return 1
        }
    }
    return 0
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
foreach view [list asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a {*}$macros] {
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

# Read the netlist with the slow corner's cells
set lib_dir $platform_dir/lib/NLDM
set liberty_files {}
foreach vt {LVT SLVT RVT} {
    lappend liberty_files {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]]
}
foreach macro $macros {
    lappend liberty_files $lib_dir/$macro.lib
}
foreach lib $liberty_files {
    read_liberty $lib
}
read_verilog $handoff_dir/$netlist
link_design $design
set block [ord::get_db_block]
puts "handoff check: $netlist, [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# Read each mode's constraints
read_constraints $handoff_dir/${design}_func.sdc
puts "handoff check: ${design}_func.sdc, [llength [all_clocks]] clocks"
set_mode shift
read_constraints $handoff_dir/${design}_shift.sdc
puts "handoff check: ${design}_shift.sdc, [llength [all_clocks]] clocks"

# Read each faster grade's functional constraints in a mode of its own
foreach file [lsort [glob -nocomplain $handoff_dir/${design}_func_*.sdc]] {
    set_mode [file rootname [file tail $file]]
    read_constraints $file
    puts "handoff check: [file tail $file], [llength [all_clocks]] clocks, clk at [get_property [get_clocks clk] period] ps"
}

# Read each corner's parasitics into a scene of its own
# Parasitics read into one scene would keep the nets that an earlier file
# gave. The scenes take the last mode read, which the count does not
# depend on. Some cell outputs drive no load and have no net in the file,
# but every driver of a loaded net must have its parasitics.
foreach corner {ss tt ff} {
    set file $handoff_dir/${design}_$corner.spef
    if {![file exists $file] || [file size $file] == 0} {
        fail "[file tail $file] is missing or empty"
        continue
    }
    if {[catch {read_spef -name $corner $file} message]} {
        fail "[file tail $file]: $message"
        continue
    }
    define_scene $corner -mode shift -liberty $liberty_files -spef $corner
    sta::set_cmd_scene $corner
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::teeStringEnd]
    set unloaded 0
    set loaded {}
    foreach line [split $annotation "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        if {[driver_loaded $name]} {
            lappend loaded $name
        } else {
            incr unloaded
        }
    }
    if {[llength $loaded] > 0} {
        fail "[file tail $file]: [llength $loaded] drivers of loaded nets without parasitics ([lrange $loaded 0 4])"
    }
    puts "handoff check: [file tail $file], [llength $loaded] drivers of loaded nets without parasitics,\
        $unloaded drivers without a load left out"
}

if {$failures > 0} {
    puts "handoff check: $netlist, $failures failures"
    exit 1
}
puts "handoff check: $netlist, every view read back"
