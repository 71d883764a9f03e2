r06: scan chains ordered by clock branch
========================================

The routed database of r04 holds 5,145 hold buffers among 44,696 standard
cells. ``make hold-buffers`` recognizes a hold buffer by the instance name
that hold repair gives it (``hold<N>``) and a buffer master. It classes each
buffer by the worst hold path through it. In r04, 2,820 buffers sit between a
scan flip-flop's QN and the next SI, and 2,056 sit at memory inputs. The rest
are at register inputs (125), input ports (117), ``scan_in`` (25) and
``scan_en`` (2).

The scan share comes from the stitch order. Each band was snaked by location
alone, and flip-flops behind different clock gates are placed side by side.
Of the 9,346 scan pairs, 4,023 launched and captured on different clock
gates, and another 1,125 on different leaf buffers of one gate. These pairs
are neighbours (5.0 um apart on average), and their nominal clock arrivals
differ by less than 5 ps. The hold check, however, applies the 5% derate to
each branch below the point where the two clocks part. After the common path
credit, the capture clock of a pair on two gates arrived 9.4 ps after the
launch clock on average, against 0.4 ps for a pair on one leaf. A hold buffer
was needed on 61% of the pairs on two gates and on 0.5% of the pairs on one
leaf. The clock tree stage put about 1,080 buffers on these paths at its
5 ps margin, and global routing added about 1,740 more at its 12 ps margin.

::

    u_vinterp.b_lo[15] -> u_frame.geom_vstep[14]/SI, fast corner
      launch   clkbuf_0_clk, clkbuf_1_1_0_clk, ..., u_vinterp.u_b_gate, clkbuf_leaf_0__10082_   110.2 ps
      capture  clkbuf_0_clk, clkbuf_1_0__f_clk, ..., u_frame.u_geom_gate, clkbuf_leaf_6__10064_  132.9 ps
      CRPR 3.3 ps, hold buffers hold3657 (20.2 ps) and hold7532 (12.2 ps), slack 29.5 ps

The fix orders each chain by clock branch in two steps.
``flow/6_scan_stitch.tcl`` groups each band by clock gate. It snakes through
the gates and takes each gate's flip-flops nearest first. Once the tree is
built, ``flow/8_cts.tcl`` reorders each chain by leaf buffer before any
repair. The next leaf is the nearest of those that part lowest in the tree
from the last one. Each chain keeps its flip-flops and its last flip-flop, so
the chain count, the domains, the balance, the ``scan_out`` buffers and the
stitch log stay as they were. Neighbours on two leaves fell from 5,148 to
647, and the summed distance between neighbours from 32 mm to 21 mm.

::

    cts: scan chain 6, 1062 flip-flops on 121 leaves, neighbours on two leaves 162 before and 120 after reordering, 0 buffers removed
    route_detail: slow       setup WNS     27.3 TNS        0.0   hold WNS     26.2 TNS        0.0 ps
    route_detail: fast       setup WNS    299.5 TNS        0.0   hold WNS     10.1 TNS        0.0 ps

The new layout was built from the r04 netlist and the same databases up to
global placement. Hold margins, uncertainty and derates were not changed.
Slack is the flow's own figure on extracted wires.

==========================  ============  ============
Figure                      r04           After
==========================  ============  ============
Scan QN to SI (shift)       2,820         147
scan_in to SI (shift)       25            26
scan_en (shift)             2             2
Register inputs (func)      125           88
Memory inputs (func)        2,056         1,931
Input ports (func)          117           113
Hold buffers, shift         2,847         175
Hold buffers, func          2,298         2,132
Hold buffers, total         5,145         2,307
Standard cells              44,696        41,808
Setup WNS, SS               +24.3 ps      +27.3 ps
Hold WNS, FF                +9.8 ps       +10.1 ps
SLVT share                  9.6%          8.7%
Design area                 13,348 um2    13,144 um2
Stage slack, s1 to s6       24.3 to 79.4  31.1 to 47.8
DRC violations              0             0
==========================  ============  ============

The chain checks of ``scripts/check_floorplan.py`` passed on both
``7_place.def`` and ``final.def``, with 95 passed and 0 failed. The scan shift
simulation passed on ``final.v`` (28 passed). The equivalence check proved
``7_place.v`` and ``final.v`` equal to the RTL, and ``make stage-slack``
passed 21 of 21. The ECO stage found nothing to repair. The sign-off was not
run on this layout, and neither was power.

Note that the reordering leaves a few long QN-to-SI wires where a chain moves
from one subtree to the next, up to 138 um. Before repair the tree stage
therefore saw -120.4 ps of setup slack at ``u_pixel.u_weights.w0[1]``
(27.3 fF on QN), against -20.5 ps in r04. Setup repair recovered it, and the
routed setup slack is 3 ps better than in r04. Memory inputs now hold 84% of
the hold buffers and are the next class to look at. The timer also checks
hold at SI in the functional mode, because the SI check of the scan
flip-flop has no condition on SE. Holding ``scan_en`` at 0 therefore does not
take the scan paths out of that mode's hold repair.
