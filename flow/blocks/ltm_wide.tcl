# Layout settings of ltm_wide

# Libraries
# The wide statistics SRAM's views join the other macros'.
lappend lef_files $platform_dir/lef/$wide_sram_master.lef
lappend liberty_files $platform_dir/lib/NLDM/$wide_sram_master.lib
lappend fast_liberty_files $platform_dir/lib/NLDM/$wide_sram_master.lib

# Floorplan
# ltm's outline, frozen in the flow settings, with five macros in place of six
set stats_memory wide
set macro_arrangement wide

# Macro placement
# The grid pair stands 18.4 um east of its centred place, so that the solver's
# multiply-accumulate sits whole in the channel between the grid SRAMs and
# the pixel pipeline keeps 64 um of rows east of them (run r32).
set grid_pair_x 86.4
# u_sums faces east at x 35.41, where an M5 track falls on its pins.
set regfile_pin_m5_keepout 0.1

# Routing
# The first layout left 2.8 ps of shift hold at scan_in[0] at sign-off, from
# at least 8 ps planned on the global routes, as in ltm_compact, so port
# paths keep the same doubled margin.
set port_hold_margin 16

# Clock balance
# Sign-off's extraction reorders endpoints that lie within a picosecond of
# the tenth: with the flow's ten, a path 0.3 ps behind it came tenth at
# sign-off with -16.3 ps of skew against it (run r32). The flow balances two
# more, which delayed that capture by 16 ps at global route.
set balance_paths 12
