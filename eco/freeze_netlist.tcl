# Functional ECO of the synthesized netlist: CTRL.FREEZE

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count
file mkdir $results_dir
set new_netlist $::env(NEW_NETLIST)

# Read release 1.2.1's synthesized netlist
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $::env(START_NETLIST)
link_design $design_top
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco: start $::env(START_NETLIST), [llength [$block getInsts]] cells"

# Make the change that the layout takes, with plain flip-flops
# Scan comes with the layout, as in release 1.2.1's synthesis.
set flop_master DFFHQNx1_ASAP7_75t_L
set register_masters DFF*
set scan_chains 0
source [file join [file dirname [info script]] freeze_lookup.tcl]
source [file join [file dirname [info script]] freeze_edits.tcl]

write_verilog $results_dir/1_synth.v
puts "eco: wrote $results_dir/1_synth.v"
