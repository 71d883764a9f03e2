# Lookups and edits for the FREEZE change

proc fail {message} {
  puts "eco: FAIL: $message"
  exit 1
}

# Index the registers by their RTL names
# Synthesis appends the kind of flip-flop to the name ($_SDFF_PP0_ and so on).
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$_" $name]
  if {$cut > 0} {
    dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

# The database escapes the brackets of a bus bit in a cell name
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc register {base} {
  set base [db_name $base]
  set found {}
  if {[dict exists $::registers $base]} {
    set found [dict get $::registers $base]
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers named $base"
  }
  return [lindex $found 0]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$name is unconnected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  fail "net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Check a cell's master and the nets on its pins
proc expect_cell {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    fail "[$inst getName] is a [master_of $inst], expected $pattern"
  }
}

# Take the net of an input port, behind its input buffer if it has one
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [master_of [[lindex $loads 0] getInst]]]} {
    return [pin_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    fail "cannot create net $name"
  }
  return $net
}

# Add a cell with its pins connected
# connections alternates pin names and nets. The cell is placed later.
set added {}
proc add_cell {master name connections} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    fail "no master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  if {$inst eq "NULL"} {
    fail "cannot create cell $name"
  }
  foreach {pin_name net} $connections {
    [pin $inst $pin_name] connect $net
  }
  lappend ::added $inst
  return $inst
}

# Move one pin to another net
proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

