# Logic of the FREEZE change

# The caller has read the start design into $block, sourced
# freeze_lookup.tcl, and set flop_master, register_masters (the masters of
# the start's registers) and scan_chains. A caller with scan chains also
# gives insert_in_chain. The new cells are left unplaced in the list added.

# ------------------------------------------------------------------
# New registers

# List the registers of release 1.3's netlist that the start lacks
# Register names carry over from synthesis, so the new ones must be exactly
# the four of the change, and no register of the start may have gone.
set stream [open $new_netlist]
set netlist_text [read $stream]
close $stream
set netlist_registers {}
foreach {line name} [regexp -all -inline -line {^\s*DFF\w+\s+\\?(\S+)\s*\(} $netlist_text] {
  dict set netlist_registers [db_name $name] 1
}
set new_registers {}
dict for {name value} $netlist_registers {
  if {[$block findInst $name] eq "NULL"} {
    lappend new_registers $name
  }
}
foreach inst [$block getInsts] {
  if {[string match $register_masters [master_of $inst]] && ![dict exists $netlist_registers [$inst getName]]} {
    fail "register [$inst getName] of the start is not in $new_netlist"
  }
}
puts "eco: [dict size $netlist_registers] registers in $new_netlist, new: [join $new_registers {, }]"

proc new_register {base} {
  set prefix "[db_name $base]\$_"
  set found {}
  foreach name $::new_registers {
    if {[string first $prefix $name] == 0} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    fail "expected one new register $base, found [llength $found]"
  }
  return [lindex $found 0]
}
set freeze_name [new_register u_regs.freeze]
set applied_name [new_register {u_cdc.settings[761]}]
set status_core_name [new_register {u_cdc.snapshot_core[37]}]
set status_cfg_name [new_register {u_cdc.snapshot_cfg[37]}]
if {[llength $new_registers] != 4} {
  fail "[llength $new_registers] new registers, the change adds four"
}

# ------------------------------------------------------------------
# Objects of the start

# Find the CTRL write terms at ENABLE's next-state cell
# ENABLE loads (settings reset & held value & no CTRL write) | (wdata[0] & CTRL write).
set enable [register u_regs.enable]
set enable_next [driver [pin_net $enable D]]
expect_cell $enable_next AO32*
set settings_live [pin_net $enable_next A2]
set ctrl_write_n [pin_net $enable_next A3]
set ctrl_write [pin_net $enable_next B2]
if {[pin_net $enable_next B1] ne [port_net reg_wdata[0]]} {
  fail "[$enable_next getName]/B1 is not reg_wdata\[0\]"
}
if {[pin_net [driver [pin_net $enable_next A1]] A] ne [pin_net $enable QN]} {
  fail "[$enable_next getName]/A1 is not the held ENABLE"
}

# Find the core reset at the copy of ENABLE
set applied_enable [register {u_cdc.settings[760]}]
set applied_enable_next [driver [pin_net $applied_enable D]]
expect_cell $applied_enable_next NOR2*
if {[pin_net $applied_enable_next A] ne [pin_net $enable QN]} {
  fail "[$applied_enable getName] does not copy u_regs.enable"
}
set core_reset [pin_net $applied_enable_next B]

# Find the solve condition's register and its loads
set solve_ok [register u_frame.solve_ok]
set inverters {}
foreach iterm [[pin_net $solve_ok QN] getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [string match INV* [master_of [$iterm getInst]]]} {
    lappend inverters [$iterm getInst]
  }
}
if {[llength $inverters] != 1} {
  fail "u_frame.solve_ok drives [llength $inverters] inverters, expected one"
}
set solve_ok_value [pin_net [lindex $inverters 0] Y]
set solve_ok_next [driver [pin_net $solve_ok D]]

# Find the status snapshot's last bits and the configuration reset
set status_core_last [register {u_cdc.snapshot_core[36]}]
set status_cfg_last [register {u_cdc.snapshot_cfg[36]}]
set status_cfg_next [driver [pin_net $status_cfg_last D]]
expect_cell $status_cfg_next NOR2*
if {[pin_net $status_cfg_next A] ne [pin_net $status_core_last QN]} {
  fail "[$status_cfg_last getName] does not copy [$status_core_last getName]"
}
set cfg_reset [pin_net $status_cfg_next B]

# Find the accepted transfer and the read data bits
# The acknowledge register loads exactly the accepted transfer.
set take [pin_net [register u_regs.reg_ack] D]
set write_value [port_net reg_write]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set address($bit) [port_net reg_addr\[$bit\]]
}
foreach bit {0 1 2 3} {
  set rdata($bit) [register "u_regs.reg_rdata\[$bit\]"]
  set rdata_old($bit) [pin_net $rdata($bit) D]
}

# ------------------------------------------------------------------
# Edits


# Add CTRL.FREEZE beside ENABLE, with the same write terms
set freeze_value [new_net eco_freeze]
set freeze_n [new_net eco_freeze_n]
set freeze_next [new_net eco_freeze_next]
set freeze [add_cell $flop_master $freeze_name [list CLK [pin_net $enable CLK] D $freeze_next QN $freeze_n]]
add_cell INVx1_ASAP7_75t_R u_eco_freeze_hold [list A $freeze_n Y $freeze_value]
add_cell AO32x1_ASAP7_75t_R u_eco_freeze_load [list A1 $freeze_value A2 $settings_live A3 $ctrl_write_n \
  B1 [port_net reg_wdata[2]] B2 $ctrl_write Y $freeze_next]
if {$scan_chains} {
  insert_in_chain $freeze $enable
}

# Copy FREEZE into the core with the other settings
set applied_n [new_net eco_applied_freeze_n]
set applied_next [new_net eco_applied_freeze_next]
set applied [add_cell $flop_master $applied_name [list CLK [pin_net $applied_enable CLK] D $applied_next QN $applied_n]]
add_cell NOR2x1_ASAP7_75t_R u_eco_applied_freeze_load [list A $freeze_n B $core_reset Y $applied_next]
if {$scan_chains} {
  insert_in_chain $applied $applied_enable
}

# Start the solve only while the applied FREEZE is 0
# The solve condition's register keeps its own feedback, and every other
# load takes the gated value.
set solve_go [new_net eco_solve_go]
set moved_loads {}
foreach iterm [$solve_ok_value getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $solve_ok_next} {
    lappend moved_loads $iterm
  }
}
if {[llength $moved_loads] == 0} {
  fail "the solve condition drives no state logic"
}
foreach iterm $moved_loads {
  puts "eco: solve condition load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes the frozen gate"
  reconnect $iterm $solve_go
}
add_cell AND2x2_ASAP7_75t_R u_eco_solve_go [list A $solve_ok_value B $applied_n Y $solve_go]

# Send the applied FREEZE in the status snapshot
set frozen [new_net eco_frozen]
set status_core_n [new_net eco_status_frozen_core_n]
set status_cfg_n [new_net eco_status_frozen_n]
set status_cfg_next_net [new_net eco_status_frozen_next]
add_cell INVx1_ASAP7_75t_R u_eco_frozen [list A $applied_n Y $frozen]
set status_core [add_cell $flop_master $status_core_name [list CLK [pin_net $status_core_last CLK] D $frozen \
  QN $status_core_n]]
if {$scan_chains} {
  insert_in_chain $status_core $status_core_last
}
set status_cfg [add_cell $flop_master $status_cfg_name [list CLK [pin_net $status_cfg_last CLK] \
  D $status_cfg_next_net QN $status_cfg_n]]
add_cell NOR2x1_ASAP7_75t_R u_eco_status_frozen_load [list A $status_core_n B $cfg_reset Y $status_cfg_next_net]
if {$scan_chains} {
  insert_in_chain $status_cfg $status_cfg_last
}

# Decode reads of words 0x000 to 0x00C
set upper_any [new_net eco_addr_upper_any]
set middle_any [new_net eco_addr_middle_any]
set upper_zero [new_net eco_addr_upper_zero]
set write_n [new_net eco_write_n]
set read_low [new_net eco_read_low]
set word_id [new_net eco_word_id]
set not_id [new_net eco_not_id]
add_cell OR4x1_ASAP7_75t_R u_eco_addr_upper [list A $address(11) B $address(10) C $address(9) D $address(8) Y $upper_any]
add_cell OR4x1_ASAP7_75t_R u_eco_addr_middle [list A $address(7) B $address(6) C $address(5) D $address(4) Y $middle_any]
add_cell NOR2x1_ASAP7_75t_R u_eco_addr_zero [list A $upper_any B $middle_any Y $upper_zero]
add_cell INVx1_ASAP7_75t_R u_eco_write_n [list A $write_value Y $write_n]
add_cell AND3x1_ASAP7_75t_R u_eco_read_low [list A $take B $write_n C $upper_zero Y $read_low]
add_cell NOR2x1_ASAP7_75t_R u_eco_word_id [list A $address(3) B $address(2) Y $word_id]
add_cell NAND2x1_ASAP7_75t_R u_eco_not_id [list A $upper_zero B $word_id Y $not_id]

# Read ID revision 2, CTRL.FREEZE and STATUS.FROZEN
# ID bit 0 drops and bit 1 rises. CTRL is word 1 and STATUS word 2.
set ctrl_freeze [new_net eco_ctrl_freeze]
set status_frozen [new_net eco_status_frozen]
foreach bit {0 1 2 3} {
  set rdata_new($bit) [new_net eco_rdata_next_$bit]
}
add_cell AND2x2_ASAP7_75t_R u_eco_rdata_0 [list A $rdata_old(0) B $not_id Y $rdata_new(0)]
add_cell AO21x1_ASAP7_75t_R u_eco_rdata_1 [list A1 $read_low A2 $word_id B $rdata_old(1) Y $rdata_new(1)]
add_cell NOR2x1_ASAP7_75t_R u_eco_ctrl_freeze [list A $address(3) B $freeze_n Y $ctrl_freeze]
add_cell AO31x2_ASAP7_75t_R u_eco_rdata_2 [list A1 $read_low A2 $address(2) A3 $ctrl_freeze B $rdata_old(2) \
  Y $rdata_new(2)]
add_cell NOR2x1_ASAP7_75t_R u_eco_status_frozen [list A $address(2) B $status_cfg_n Y $status_frozen]
add_cell AO31x2_ASAP7_75t_R u_eco_rdata_3 [list A1 $read_low A2 $address(3) A3 $status_frozen B $rdata_old(3) \
  Y $rdata_new(3)]
foreach bit {0 1 2 3} {
  reconnect [pin $rdata($bit) D] $rdata_new($bit)
}
puts "eco: [llength $added] cells added"
