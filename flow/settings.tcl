# Layout settings

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Paths and threads
set design_top ltm
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set netlist_file [env_or NETLIST $repo_dir/build/ltm/1_synth.v]
set sdc_file [env_or SDC_FILE $repo_dir/constraints/func.sdc]
set shift_sdc_file [env_or SHIFT_SDC $repo_dir/constraints/shift.sdc]
set results_dir [env_or RESULTS_DIR $repo_dir/build/ltm]
set reports_dir [env_or REPORTS_DIR $results_dir/reports]
set thread_count [env_or NUM_THREADS 4]

# Physical libraries
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeregfile_64x64.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]

# Slow corner timing libraries, standard cells first for the ps time unit
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz \
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz \
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  lappend liberty_files $platform_dir/lib/NLDM/$macro.lib
}
# The fast corner times hold. The memories have a typical view only, which
# serves both corners.
set fast_liberty_files [string map {_SS_nldm_ _FF_nldm_} $liberty_files]
set rc_file $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# Floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set target_utilization 0.53
set aspect_ratio 1.5
set core_margin 2.16
# Frozen outline of the RTL freeze, sized by the floorplan stage for 53%.
# Empty values make the stage size the core from the netlist again.
set core_width 182.844
set core_height 122.040

# Macro placement
# stacked: both SRAM pairs from the west edge, each register file standing on
# an SRAM. split: the pairs against the west and east edges, each register
# file beside the inner SRAM of its pair. wide: the wide statistics SRAM on
# the west edge with u_sums standing on it, and the grid pair as in stacked
# (flow/2_floorplan.tcl).
set macro_arrangement stacked
set sram_master fakeram_256x128
# Statistics memories: pair (u_mean and u_var) or wide (u_mv)
set stats_memory pair
set wide_sram_master fakeram7_256x256
# West edge of the grid pair in wide, or empty to centre it as in stacked
set grid_pair_x {}
set sums_master fakeregfile_64x64
set lbuf_master fakeregfile_128x64
set macro_halo 1.08
# M5 keep-out on each side of a register file's pin edge, none if 0
set regfile_pin_m5_keepout 0
set channel_width 18.36
set min_row_width 14.0

# Pins
set pin_track_pitch 0.048
set pin_track_offset 0.012
set north_pin_layer M5
set west_pin_layer M4
set north_span_share 0.40
set west_register_pitch 0.48
set west_other_pitch 0.96
set west_group_gap 2.88
set west_top_margin 2.88

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing layers
set min_signal_layer M2
set max_signal_layer M7

# Scan
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(SL|L|R)$}
set scan_master_format SDFHx%s_ASAP7_75t_%s
set unscanned_flop_pattern {^DFFASRHQN}
set scan_enable_port scan_en
set scan_out_master BUFx4_ASAP7_75t_L
set clk_chain_count 8
set cfg_chain_index 8
set sync_first_stage_pattern {(^|\.)stage1(\\?\[[0-9]+\\?\])?(\$|$)}

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 1.35
set m6_width 0.288
set m6_pitch 10.8
set m6_offset 2.7
set m7_width 0.288
set m7_pitch 10.8
set m7_offset 5.4
set m8_width 1.6
set m8_pitch 10.8
set m8_offset 8.1
set m9_width 1.6
set m9_pitch 21.6
set m9_offset 5.4
# Added M6 straps, each a net and the offset of its centre from the core's
# south edge, laid after detailed placement (flow/7_place_detail.tcl)
set added_m6_straps {}
set macro_grid_halo 0.27
set macro_m5_pitch 2.16
set macro_m5_offset 1.08
set regfile_m6_pitch 4.32
set regfile_m6_offset 1.08
set regfile_m7_pitch 2.16
set regfile_m7_offset 1.08
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Global placement
set placement_density 0.60

# IR drop estimate
set ir_activity 0.2
set ir_supply 0.63
set sram_power 3e-3
set wide_sram_power 6e-3
set regfile_power 1e-3

# Clock tree
set clock_ports {clk cfg_clk}
set clock_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
# Slew that the leaves aim at on the registers' clock pins, in ps. Empty
# takes the libraries' aim, 37.5 ps, which the tree builder eases where the
# rows beside a cluster lack room.
set clock_leaf_slew {}
set small_clock_buffer BUFx4_ASAP7_75t_L
set memory_gate_cell ICGx4_ASAP7_75t_L
# The memories are clocked this far ahead of the registers' mean at the slow
# corner, or as near as a tap of the tree allows. Their inputs need 50 ps of
# hold and have over 100 ps of setup to spare.
set memory_clock_advance 50
# Two gated groups launch critical stages and arrived 35 to 45 ps after the
# registers that capture them at 800 ps, while the stages ending at them had
# 100 ps or more to spare. Each gate taps the tree one buffer higher: the
# frame geometry into the pixel position, and the multiplier operands into
# the partial products.
set early_gates {u_frame.u_geom_gate.u_icg 1 u_stats.u_multiplier.u_operand_gate.u_icg 1}
# Clock balance on the global routes
# The tolerance allows for the 5% derate on the branches that a launch and a
# capture do not share, about 10 ps on a 100 ps branch. A delayed capture is
# planned with the slow-corner delay of one leaf buffer of the tree (25 to 35
# ps in run r17).
set balance_rounds 6
set balance_paths 10
set balance_window 20
set balance_tolerance 10
set balance_buffer BUFx6f_ASAP7_75t_L
set balance_buffer_delay 30
# A move keeps the registers that it moves within this spread of both the
# earliest and the latest register of the core clock at the slow corner,
# and the clock buffers within their count, both release 1.2.1's figures.
# It shortens no hold path below zero, since each such path takes hold
# buffers.
set balance_spread_max 60
set clock_buffer_budget 466
# Register moves after the gate moves. The tolerance leaves room for the
# few ps that detailed routing moves a skew, under the 6 ps that a worst
# path may have against it. A delayed capture is planned with the
# slow-corner delay of a small buffer driving one clock pin.
set register_balance_tolerance 3
set register_balance_window 5
set register_balance_buffer BUFx4_ASAP7_75t_L
set register_balance_buffer_delay 16
set setup_margin 10
set hold_margin 5
# The route stage keeps more hold in hand than the tree stage for what
# detailed routing moves. Port paths also take the difference of their
# input delay's reference (repair_port_hold), which release 1.2.1's margin
# of 12 ps had to cover.
set route_hold_margin 8
set port_hold_margin $route_hold_margin
set port_hold_buffer BUFx2_ASAP7_75t_R
set port_hold_buffers_max 4

# Clock tuning by threshold voltage in the ECO stage, on extracted wires.
# The spread budget is release 1.2.1's 60.9 ps, less a guard for the
# sign-off's own extraction.
set tuned_spread_max 59.5
set clock_vt_rounds 12
# The paths that pay for a step may end up to this much below the worst
# setup slack, since a stage that leans against its data would otherwise
# keep its skew for a fraction of a picosecond.
set clock_vt_setup_give 2
# A worst path whose capture clock comes this much before its launch
# clock has its logic cells stepped faster, 2 ps inside the budget of 6 ps
# that a worst path may have against it, for what the refill and the
# stage table's own timing move.
set skew_vt_limit 4
set skew_vt_rounds 60
# The paths to such an endpoint within this much of its worst are stepped
# together, so that a wide adder's endpoint leaves the worst in one round.
set skew_vt_window 10

# Power recovery
# Logic cells take a higher threshold voltage in the ECO stage while every
# setup endpoint at the slow corner keeps this much, or the slack of the
# worst endpoints that the clock balance met where that is more, or its own
# slack before the swaps where that is less. Hold keeps the route stage's
# margin.
set power_recovery_margin 30
# The ten balanced endpoints gained up to 1.4 ps from the lighter loads of
# swapped cells beside them in run r20, and a path left at the floor took
# the tenth place, so the floor keeps this much above the first endpoint
# after them.
set power_recovery_guard 5

# Routing
# Each Vt needs fillers of its own implant.
set filler_cells {}
foreach vt {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Layout stream
set klayout_technology $platform_dir/KLayout/asap7.lyt
set cell_gds_files {}
foreach vt {L R SL} {
  lappend cell_gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set layoutless_cells {fake(ram7?|regfile)_.*}

# Settings of a derivative block
# The file that BLOCK_SETTINGS names, from the repository root, overrides
# the settings above.
set block_settings [env_or BLOCK_SETTINGS ""]
if {$block_settings ne ""} {
  source [file join $repo_dir $block_settings]
}
