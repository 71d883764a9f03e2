# Synthesis of ltm

set top $::env(TOP)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(NUM_THREADS)

# Read the slow corner, LVT first for the units
foreach vt {LVT SLVT RVT} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]]
}

# Read the macro views last, since their units differ
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# Bar cells that the layout does not take
# The fractional drives are barred in the layout too. Scan flops come only
# from the scan swap, and DFFHQx4 has no scan twin. Flops stay LVT so that
# every one has an LVT SDFH to swap to.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQ* DHL* DLL*
    DFF*_ASAP7_75t_SL DFF*_ASAP7_75t_R
}

# Keep the registers of the RTL
# Sign-off pairs the netlist's flops with the RTL's by name, so none may be
# merged, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL with the defines of the design description
set defines {}
foreach name $::env(RTL_DEFINES) {
    lappend defines -define $name=1
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)

# Constrain for the functional mode
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep every clock gate, also those that are always open
set gates [get_cells -hierarchical -quiet *.u_icg]
puts "synth: [llength $gates] clock gates held"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
file mkdir $results/1_stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/1_stages

# Report
report_results > $reports/1_synth.results.rpt
report_cell_usage -flat > $reports/1_synth.cells.rpt
report_estimate -path_count 4 > $reports/1_synth.estimate.rpt
report_checks -path_count 50 -format end > $reports/1_synth.ends.rpt
report_checks -path_count 10 > $reports/1_synth.paths.rpt

# Write
write_netlist $results/1_synth.v
