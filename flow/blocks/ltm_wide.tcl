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
