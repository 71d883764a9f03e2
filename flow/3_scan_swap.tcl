# Scan flip-flop swap

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $results_dir/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net $scan_enable_port"
}

# Collect the plain flip-flops first, since the swap edits the list
set plain_flops {}
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp $scan_flop_pattern $master_name]} {
    lappend plain_flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]} {
    dict incr unscanned $master_name
  }
}
puts "scan swap: [llength $plain_flops] flip-flops to swap"

# Report the registers that stay out of the chains
dict for {master_name count} $unscanned {
  if {[regexp $unscanned_flop_pattern $master_name]} {
    puts "scan swap: $count $master_name kept, asynchronous reset"
  } elseif {[string match ICG* $master_name]} {
    puts "scan swap: $count $master_name clock gates"
  } else {
    error "scan swap: $count $master_name have no scan equivalent"
  }
}

# Replace each flip-flop by the scan flip-flop of the same drive and Vt
foreach inst $plain_flops {
  regexp $scan_flop_pattern [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster [format $scan_master_format $drive $vt]]
  if {$scan_master eq "NULL"} {
    error "scan swap: no [format $scan_master_format $drive $vt]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
}

report_design_area
write_db $results_dir/3_scan_swap.odb
