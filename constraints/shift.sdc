# Concarneau-LTM scan shift mode

# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.
# The tester drives both clocks and every port in this mode.

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Configuration clock
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file models have a typical view only, so they take
# twice the derate of the cells, which have slow and fast views. The patterns
# take the memories of whichever block is loaded.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Drive and load of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load -pin_load 10 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set config_edge [at_mean_arrival cfg_clk]

# Scan chains
# Chains 0 to 7 shift in the core domain and chain 8 in the configuration
# domain.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 4000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 4000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$config_edge -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$config_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$config_edge -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$config_edge -min 0 [get_ports {scan_out[8]}]

# Scan enable, read in both domains
set_input_delay {*}$core_edge -max 4000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$config_edge -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$config_edge -min 0 -add_delay [get_ports scan_en]

# Pixel ports
set pixel_in [get_ports {pix_in_valid pix_in_sof pix_in_eol pix_in_r* pix_in_g* pix_in_b*}]
set_input_delay {*}$core_edge -max 4000 $pixel_in
set_input_delay {*}$core_edge -min 0 $pixel_in
set pixel_out [get_ports {pix_out_valid pix_out_sof pix_out_eol pix_out_r* pix_out_g* pix_out_b*}]
set_output_delay {*}$core_edge -max 4000 $pixel_out
set_output_delay {*}$core_edge -min 0 $pixel_out

# Register port and interrupt
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$config_edge -max 4000 $register_in
set_input_delay {*}$config_edge -min 0 $register_in
set register_out [get_ports {reg_ack reg_rdata* irq}]
set_output_delay {*}$config_edge -max 4000 $register_out
set_output_delay {*}$config_edge -min 0 $register_out

# Resets
# The tester holds both resets off while it shifts. Each reset is released
# through a two-flop synchronizer in every domain that it reaches.

# Bound each reset pin by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] -to [get_clocks {clk cfg_clk}]
# Cut reset hold, since the synchronizer absorbs any arrival time
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Clock domain crossings
# No chain crosses between the domains, so the only paths between them are
# the functional crossings, which end on synchronizers or on held data.

# Bound configuration-to-core paths by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Cut their hold check, since the core samples them only once settled
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Bound core-to-configuration paths by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Cut their hold check for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
