# Layout settings of ltm_compact

# Floorplan
# Outline sized by the floorplan stage for 65% of the synthesized cells and
# the macros, and frozen at the figures it printed
set target_utilization 0.65
set core_width 165.240
set core_height 110.160

# Macro placement
set macro_arrangement split
set regfile_pin_m5_keepout 0.1

# Global placement
# At the flow's 0.60 the placer spread the logic over almost every free row
# (57% of them are filled), so the pipelines stretched across the channels.
# Packed to 0.70, the placement had 6% less wire and met the clock, and the
# router still found no overflow.
set placement_density 0.70

# Routing
# Detailed routing took 12 ps of hold from scan_in[0]'s path (18.1 ps on the
# global routes, 6.1 ps on the extracted wires), which left 1.1 ps at
# sign-off, so port paths keep twice the route stage's margin.
set port_hold_margin 16
