# Power groups of the routed database

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]
set_thread_count $thread_count

# Check the inputs
set design_db [env_or DESIGN_DB ""]
set class_file [env_or CLASS_FILE ""]
if {$design_db eq "" || ![file isfile $design_db]} {
  puts "power groups: FAIL: no database at '$design_db'"
  exit 1
}
if {$class_file eq ""} {
  puts "power groups: FAIL: CLASS_FILE is not set"
  exit 1
}

# Read the libraries and the database
puts "power groups: reading $design_db"
foreach lib $liberty_files {
  read_liberty $lib
}
if {[catch {read_db $design_db} message]} {
  puts "power groups: FAIL: $design_db does not read as a database: $message"
  exit 1
}
set block [ord::get_db_block]
set physical_types {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}

# Kind of each master from its Liberty cell
array set master_kind {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} {
    set master_kind($master) none
  } elseif {[get_property $cell is_buffer]} {
    set master_kind($master) buffer
  } elseif {[get_property $cell is_inverter]} {
    set master_kind($master) inverter
  } elseif {[string match ICG* $master]} {
    set master_kind($master) gate
  } elseif {[get_property $cell is_sequential]} {
    set master_kind($master) sequential
  } else {
    set master_kind($master) logic
  }
}

# Stop on a standard cell without a Liberty view, since it could not be classed
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master_kind([$master getName]) eq "none" && [$master getType] ni [concat BLOCK $physical_types]} {
    lappend unknown [$master getName]
  }
}
if {[llength $unknown]} {
  puts "power groups: FAIL: no Liberty cell for [join [lsort -unique $unknown] {, }]"
  exit 1
}

# Net of a cell's signal output
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Trace the clock nets from the clock ports
# A net joins the tree through a buffer, an inverter or a clock gate. Any
# other load is a clock pin of a register or a memory, or is listed.
array set clock_root {}
array set other_loads {}
foreach port {clk cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "power groups: FAIL: no clock port $port"
    exit 1
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set clock_root([$net getName]) $port
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set kind $master_kind([[$inst getMaster] getName])
      set passes [expr {$kind in {buffer inverter} || $kind eq "gate" && [$iterm getSigType] eq "CLOCK"}]
      if {$passes} {
        set next [output_net $inst]
        if {$next ne "NULL" && ![info exists clock_root([$next getName])]} {
          lappend queue $next
        }
      } elseif {[$iterm getSigType] ne "CLOCK" || $kind eq "gate"} {
        incr other_loads([[$inst getMaster] getName]/[[$iterm getMTerm] getName])
      }
    }
  }
}
puts "power groups: [array size clock_root] clock nets from clk and cfg_clk"
foreach load [lsort [array names other_loads]] {
  puts "power groups: clock net load that is not a clock pin: $load ($other_loads($load))"
}

# Clock gate or port in front of a clock pin
# The trace goes back through buffers and inverters only.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port:[[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set kind $::master_kind([[$driver getMaster] getName])
    if {$kind eq "gate"} {
      return gate:[$driver getName]
    }
    if {$kind ni {buffer inverter}} {
      return other:[[$driver getMaster] getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return unconnected
}

# Class every instance
# Hold repair names every buffer it inserts hold<N>, and port hold repair
# port_hold<N>, as the hold buffer count takes them. A buffer of that name
# on a clock net is a clock buffer.
puts "power groups: classing [llength [$block getInsts]] instances"
set out [open $class_file w]
puts $out [join {instance master group unit clock} "\t"]
array set group_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [regsub -all {\\(.)} [$inst getName] {\1}]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  set clock {}
  set kind $master_kind($master_name)
  if {[$master getType] eq "BLOCK"} {
    set group macro
    if {[string match fakeram* $master_name]} {
      set group sram
    } elseif {[string match fakeregfile* $master_name]} {
      set group register_file
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "CLOCK"} {
        lappend pins [[$iterm getMTerm] getName]:[clock_source $iterm]
      }
    }
    set clock [join $pins ,]
  } elseif {[$master getType] in $physical_types} {
    set group physical
  } elseif {$kind eq "gate"} {
    set group clock_gate
    set clock [clock_source [$inst findITerm CLK]]
  } elseif {$kind in {buffer inverter} && [set net [output_net $inst]] ne "NULL" \
            && [info exists clock_root([$net getName])]} {
    set group clock_buffer
    set clock $clock_root([$net getName])
  } elseif {$kind eq "buffer" && [regexp {^(port_)?hold[0-9]+$} $name]} {
    set group hold_buffer
  } elseif {$kind eq "sequential"} {
    set group flip_flop
    set clock unclocked
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "CLOCK"} {
        set clock [clock_source $iterm]
      }
    }
  } else {
    set group logic
  }
  incr group_count($group)
  puts $out [join [list $name $master_name $group $unit $clock] "\t"]
}
close $out

foreach group [lsort [array names group_count]] {
  puts [format "power groups: %-14s %7d" $group $group_count($group)]
}
puts "power groups: classes in $class_file"
