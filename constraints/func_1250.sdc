# Concarneau-LTM functional mode, 1.25 GHz grade

# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# Core clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Configuration clock
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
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

# Scan held off
# Shift paths are timed in their own mode, so the scan enable is held at 0
# here and the scan muxes pass functional data only.
set_case_analysis 0 [get_ports scan_en]
# Tie the scan inputs low, as the chip does outside test
set_case_analysis 0 [get_ports scan_in*]

# Drive and load of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load -pin_load 5 [get_ports {pix_out_valid pix_out_sof pix_out_eol pix_out_r* pix_out_g* pix_out_b*}]
set_load -pin_load 10 [get_ports {reg_ack reg_rdata* irq scan_out*}]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set config_edge [at_mean_arrival cfg_clk]

# Pixel input bus
set pixel_in [get_ports {pix_in_valid pix_in_sof pix_in_eol pix_in_r* pix_in_g* pix_in_b*}]
set_input_delay {*}$core_edge -max 360 $pixel_in
set_input_delay {*}$core_edge -min 0 $pixel_in

# Pixel output bus
set pixel_out [get_ports {pix_out_valid pix_out_sof pix_out_eol pix_out_r* pix_out_g* pix_out_b*}]
set_output_delay {*}$core_edge -max 360 $pixel_out
set_output_delay {*}$core_edge -min 0 $pixel_out

# Register port
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$config_edge -max 2500 $register_in
set_input_delay {*}$config_edge -min 0 $register_in
set register_out [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$config_edge -max 2500 $register_out
set_output_delay {*}$config_edge -min 0 $register_out

# Interrupt
set_output_delay {*}$config_edge -max 2500 [get_ports irq]
set_output_delay {*}$config_edge -min 0 [get_ports irq]

# Scan outputs, idle in this mode
# Chains 0 to 7 shift in the core domain and chain 8 in the configuration
# domain. Their budgets are those of the shift mode.
set_output_delay {*}$core_edge 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$config_edge 0 [get_ports {scan_out[8]}]
# Cut the scan outputs, since no functional data leaves by them
set_false_path -to [get_ports scan_out*]

# Resets
# Each reset is asserted asynchronously and released through a two-flop
# synchronizer in every domain that it reaches.

# Bound each reset pin by one period of the clock of the synchronizer it feeds
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] -to [get_clocks clk]
# The same for the configuration-domain synchronizers
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] -to [get_clocks cfg_clk]
# Cut reset hold, since the synchronizer absorbs any arrival time
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Clock domain crossings
# clk and cfg_clk are asynchronous. Every path between them ends on a
# synchronizer or on data that a synchronized handshake holds stable.

# Bound configuration-to-core paths by one core period
set_max_delay 800 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Cut their hold check, since the core samples them only once settled
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Bound core-to-configuration paths by one configuration period
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Cut their hold check for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
