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
# Routed at 0.65, 0.70 and 0.75, the layouts met setup with 39.2, 45.0 and
# 50.9 ps and spread clk's registers over 50.9, 43.2 and 56.6 ps at SS
# (run r31). 0.70 keeps the least spread and the most hold.
set placement_density 0.70

# Routing
# Detailed routing took 12 ps of hold from scan_in[0]'s path (18.1 ps on the
# global routes, 6.1 ps on the extracted wires), which left 1.1 ps at
# sign-off, so port paths keep twice the route stage's margin.
set port_hold_margin 16

# Power grid
# ltm's M6 offset leaves the outline's last VSS strap 10.26 um under the
# north core edge, where the grid's VSS drop peaked (1.40% against VDD's
# 0.99%, runs r30 and r31). One VSS strap 0.54 um under that edge, as in
# ltm, laid after detailed placement so that the placement and the tree
# stay, brought VSS to 0.86% (run r34).
set added_m6_straps {VSS 109.62}

# Clock balance
# The strap takes tracks from the routes, and the vinterp weights into the
# b stage, release 1.5's eleventh endpoint at -19.0 ps of skew, came sixth
# at -16.6 ps (run r34). As in ltm_wide, the route stage balances and the
# ECO stage watches the twelve worst.
set balance_paths 12
