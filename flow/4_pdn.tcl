# Power grid

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $results_dir/3_scan_swap.odb

# Connect supply pins, including the new scan flip-flops
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with M9 straps as the block pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset

# Join the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V8 cuts wider than the generated arrays, which break the
# spacing rules of the sign-off deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Reach the M4 supply pins of the SRAMs
set sram_masters [list $sram_master]
if {$stats_memory eq "wide"} {
  lappend sram_masters $wide_sram_master
}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters -halo $macro_grid_halo
add_pdn_stripe -grid srams -layer M5 -width $m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Give the register files straps up to M8
# At the sign-off's activity each register file draws about 6 mW, twice an
# SRAM, through a macro only 8.36 um wide, so M6 and M7 straps of their own
# carry it up to the M8 mesh.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells [list $sums_master $lbuf_master] \
  -halo $macro_grid_halo
add_pdn_stripe -grid regfiles -layer M5 -width $m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_stripe -grid regfiles -layer M6 -width $m6_width -pitch $regfile_m6_pitch -offset $regfile_m6_offset
add_pdn_stripe -grid regfiles -layer M7 -width $m7_width -pitch $regfile_m7_pitch -offset $regfile_m7_offset
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid regfiles -layers {M7 M8}

pdngen

# Check both supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results_dir/4_pdn.odb
