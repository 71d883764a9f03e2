Integration notes
=================

``ltm`` is delivered as a hard macro: a GDS, a LEF abstract, Liberty views
for the slow, typical and fast corners, the routed netlist, its parasitics
and one SDC for each mode. ``make handoff`` builds them into
``build/ltm/handoff/``. The application processor places two instances, one
for each ISP pipe, and each instance needs its own clocks, resets and
register window.

Placement and pins
------------------

Both pixel buses leave the north edge in the order of the neighbouring ISP
stages, so the upstream stage should sit north-west of the macro and the
downstream stage north-east of it. The register port, ``irq``, the clocks,
the resets and the scan ports are on the west edge. Pin layers and pitches
are in *Concarneau-LTM floorplan* (``doc/floorplan.rst``).

The macro routes signals on M1 to M7 and uses M8 and M9 for its power mesh.
The M9 straps are the supply pins (VDD and VSS). Connect them from the chip
grid above M9 with vias at every crossing, so that the macro's own static
drop stays within its share of the IR budget.

Clocks and resets
-----------------

=========  ===========  ===================================================
Port       Period       Requirement at the macro pin
=========  ===========  ===================================================
clk        0.889 ns     from the ISP pipe's clock; the pixel buses are
                        timed against it with 360 ps outside the macro
cfg_clk    5.0 ns       asynchronous to clk; the register port is timed
                        with 2.5 ns outside the macro
=========  ===========  ===================================================

Both clocks run at 10 ns in scan shift. ``rst_n`` and ``cfg_rst_n`` are
asynchronous and active low; each is synchronized inside the macro, so they
can be driven from any reset controller. Either may be pulsed alone: the
effects are given in *Concarneau-LTM specification*, section Resets.

The neighbouring stages must sample and drive the pixel buses against the
mean clock arrival at the macro's registers. The Liberty views carry the
macro's clock insertion delay, so a chip-level clock tree balanced to the
macro's clock pin meets the pixel budgets.

Programming
-----------

A typical start-up is:

1. Release both resets.
2. Write IMAGE, BLOCK, SMOOTH, TEMPORAL, MARGIN and the TONE and STRENGTH
   tables.
3. Write CTRL with ENABLE = 1 and UPDATE = 1.
4. Wait until CTRL.UPDATE reads 0 (or for the UPDATE_DONE event).
5. Start the pixel stream. The first frame is passed at unity gain while it
   collects statistics, and the grid applies from the second frame on.

For each later change, write the settings, then CTRL.UPDATE, and wait for it
to read 0 before writing settings again. Writes in between are discarded
and set DISCARDED. A change of WIDTH, HEIGHT, BLOCK_W or BLOCK_H makes one
frame pass at unity gain.

The vertical blanking must be longer than the end-of-frame sequence, at most
22,462 ``clk`` cycles (20.0 us) at 56 columns, 32 rows and 8 passes; a frame
that starts earlier is passed at unity gain and sets OVERRUN. Each line that
applies the grid must start at least 128 cycles after the one before.

Test
----

Scan uses nine chains: chains 0 to 7 are clocked by ``clk`` and chain 8 by
``cfg_clk``. ``scan_en`` must be 0 in functional mode. The chain lengths and
order are printed by the scan stitching stage into its log, and checked by
``make scan-shift``.
