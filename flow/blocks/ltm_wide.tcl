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

# Tree leaves at a slew near the one that ltm's tree reaches
# With room in every row, the tree builder holds the leaves to the
# libraries' 37.5 ps and took 622 clock buffers for this placement (540
# leaves, most with 9 to 16 registers), over the budget of 466. ltm's and
# ltm_compact's leaves ease to 44.7 and 44.9 ps where rows lack room, with
# 427 and 409. The count does not fall evenly with the aim: 42, 44, 45, 47
# and 50 ps gave 478, 537, 483, 463 and 597 at the tree stage (run r37),
# and 47 ps ends at 462.
set clock_leaf_slew 47
