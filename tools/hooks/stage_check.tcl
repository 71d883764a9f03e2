# Stage check

set stage_db $::env(STAGE_DB)
set checks $::env(STAGE_CHECKS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set failures 0

proc fail {message} {
    puts "stage check: FAIL: $message"
    incr ::failures
}

# Read the slow corner and the stage
foreach vt {LVT SLVT RVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]] {
        read_liberty $lib
    }
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $stage_db
set block [ord::get_db_block]
puts "stage check: $stage_db, checks: $checks"

# Check for constraints that match nothing
# The timer only warns when a name finds no object, so its messages are
# caught while the constraints are read, and counted.
if {"sdc" in $checks || "endpoints" in $checks} {
    utl::teeStringBegin
    read_sdc $::env(SDC_FILE)
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*not found.*$} $messages]
    foreach line $unmatched {
        fail "constraint matches nothing: $line"
    }
    puts "stage check: sdc, [llength $unmatched] names that match nothing"
}

# Check for unconstrained endpoints and unclocked registers
# Scan inputs stay open from the flip-flop swap until the chains are
# stitched, so an open SI pin is counted apart and passes.
if {"endpoints" in $checks} {
    set listing $::env(REPORTS_DIR)/[file rootname [file tail $stage_db]].endpoints.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock > $listing
    set stream [open $listing]
    set lines [split [read $stream] "\n"]
    close $stream
    set open_scan 0
    set bad 0
    foreach line $lines {
        if {[regexp {^Warning: .*unclocked} $line]} {
            fail $line
        }
        if {![regexp {^  (\S+)$} $line -> name]} continue
        set term [$block findITerm $name]
        if {[string match */SI $name] && $term ne "NULL" && [$term getNet] eq "NULL"} {
            incr open_scan
            continue
        }
        incr bad
        if {$bad <= 20} {
            fail "unconstrained endpoint $name"
        }
    }
    if {$bad > 20} {
        fail "[expr {$bad - 20}] more unconstrained endpoints, listed in $listing"
    }
    puts "stage check: endpoints, $bad unconstrained, $open_scan open scan inputs"
}

# Check that macros are placed, held, inside the core, legally turned and apart
if {"macros" in $checks} {
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {![llength $macros]} {
        fail "no macros in the design"
    }
    foreach inst $macros {
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED FIXED}} {
            fail "macro $name is $status, not placed and held"
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        set master [$inst getMaster]
        set flips [expr {[$master getSymmetryX] && [$master getSymmetryY]}]
        set allowed R0
        if {[$master getSymmetryX]} {
            lappend allowed MX
        }
        if {[$master getSymmetryY]} {
            lappend allowed MY
        }
        if {$flips} {
            lappend allowed R180
        }
        if {[$master getSymmetryR90]} {
            lappend allowed R90
            if {$flips} {
                lappend allowed R270 MXR90 MYR90
            }
        }
        if {[$inst getOrient] ni $allowed} {
            fail "macro $name is turned to [$inst getOrient], which its view does not allow"
        }
        foreach other $macros {
            if {[string compare [$other getName] $name] <= 0} continue
            set second [$other getBBox]
            if {[$box xMax] > [$second xMin] && [$second xMax] > [$box xMin]
                && [$box yMax] > [$second yMin] && [$second yMax] > [$box yMin]} {
                fail "macros $name and [$other getName] overlap"
            }
        }
    }
    puts "stage check: macros, [llength $macros] checked"
}

# Check that every supply pin is on a supply net with a grid
if {"supply" in $checks} {
    set open 0
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            if {[$term getSigType] ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$term getSigType]} {
                incr open
                if {$open <= 20} {
                    fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a supply net"
                }
            }
        }
    }
    if {$open > 20} {
        fail "[expr {$open - 20}] more supply pins are not on a supply net"
    }
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || ![llength [$net getSWires]]} {
            fail "supply net $net_name has no grid"
        }
    }
    puts "stage check: supply, $open supply pins open"
}

# Check that the grid reaches every macro and placed cell
# Only cells in legal rows touch the rails, so this runs before placement
# and after legalization, not on a global placement.
if {"grid" in $checks} {
    foreach net_name {VDD VSS} {
        if {[catch {check_power_grid -net $net_name} message]} {
            fail "supply net $net_name: $message"
        }
    }
    puts "stage check: grid, VDD and VSS checked"
}

# Report
if {$failures} {
    puts "stage check: $failures failures in $stage_db"
    exit 1
}
puts "stage check: passed"
