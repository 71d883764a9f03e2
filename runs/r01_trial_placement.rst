r01: trial netlist through placement
====================================

The first synthesis of the whole RTL (GRID_COLS 48) gave 35,732 cells and
8,880 registers, with 5,471 um2 of standard cells and 6,133 um2 of
macros. The plan had assumed 50,000 cells and 7,500 um2. Synthesis put 42%
of the cells in LVT, 11.6% in SLVT and 46.4% in RVT, so the SLVT share needed
no restriction.

Placed with scan flip-flops, clock gates, 5% derates and 27 ps of
uncertainty, with ideal clocks and estimated wires, the worst setup slack at
the slow corner was +13.9 ps and the total negative slack 0. The worst paths
lie in the Catmull-Rom weight logic of the pixel pipeline and the vertical
interpolator, in the statistics multiplier and in the luma square, all
between +14 and +19 ps. The six arithmetic stages of the pixel pipeline
ended with 17 to 66 ps of slack::

    stage  logic ps (synthesis)  slack ps (placed)  worst path
    s1     743                   65.8               position -> position
    s2     714                   41.6               position -> u_weights.u_square
    s3     770                   17.4               w2_slope -> w2
    s4     747                   21.8               s3_d2 -> s4_p2
    s5     752                   25.0               s4_p2 -> s5_gain
    s6     734                   31.3               s5_gain -> s6_pixel

What failed: the floorplan check. The core sized for 53% was 181.2 x 121.0
um, lower than the memory stack of an SRAM (84 um) and the taller register
file standing on it (33.6 um) with its gap, halo and the pixel pipeline's
rows (128.4 um in all). The stage raised the core to 192.8 x 128.5 um, and
utilization fell to 46.8%.

What followed: the register files are turned on their side so that the stack
fits the 53% outline, and GRID_COLS moves to 56, the end of its accepted
range, to bring the netlist nearer the planned size without padding. The
corrected planned size is stated in the specification.
