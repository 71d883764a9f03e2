Integration notes
=================

``ltm`` is delivered as a hard macro of 187.164 x 126.360 um. The
application processor places two instances, one for each ISP pipe, and each
instance needs its own clocks, resets and register window. ``make handoff``
writes every view of the macro from the signed-off routed database
(``build/ltm/final.odb``) into ``build/ltm/handoff/``, reads each view back
and compares it with the others. The figures in this guide come from the
routed database of run r08 (commit ``bde6086``).

Hand-off files
--------------

=========================  ==========================================  ==============================================
File                       Contents                                    Check
=========================  ==========================================  ==============================================
``ltm.gds``                layout; the memories are empty cells        outline and every pin shape and label equal
                           named after their masters, because the      to the LEF's
                           kit has no layout for them
``ltm.lef``                abstract: 181 signal pins on M4 and M5,     read by the timer; ports equal to those of
                           VDD and VSS on M9, M1 to M9 obstructed      both netlists and the three Liberty views
                           over the whole outline
``ltm.v``                  routed netlist without fillers and taps,    ports, directions and widths equal to the
                           for timing and simulation                   LEF's; read and linked with the kit's cells
``ltm_physical.v``         routed netlist with every cell and the      the same, supplies included
                           supply ports
``ltm_ss.lib``,            timing views at SS (0.63 V, 100 C), TT      pins equal to the LEF's; timing at every data
``ltm_tt.lib``,            and FF, each written in a session of its    port equal to the routed database's within
``ltm_ff.lib``             own                                         2 ps (see Timing views)
``ltm_ss.spef``,           parasitics of the routed wires              read back at each corner; every net that has
``ltm_tt.spef``,                                                       a load is annotated
``ltm_ff.spef``
``ltm_func.sdc``,          constraints of each mode, as read on the    read on ``ltm.v`` with no name that matches
``ltm_shift.sdc``          routed layout                               nothing
``ltm_stage_slack.rpt``    setup slack of every pipeline stage at      each arithmetic stage within the
                           the slow corner (``make stage-slack``)      specification's window of 0 to 222 ps
=========================  ==========================================  ==============================================

The register map is in *Concarneau-LTM interface*, section Register map
(``doc/interface.rst``), and the reference model is in ``model/``
(``model/README.rst``). Both are checked by the testbench, which compares
every register read and output pixel with the model.

The kit has one set of extraction rules, so the three SPEF files are equal.
The GDS, SPEF, netlists and views are built, never committed. Run
``make handoff`` on a routed build, and it ends with ``every check passed``
or names each view that failed.

Placement and pins
------------------

Both pixel buses leave the north edge on M5 at a pitch of 0.912 um. The
input bus spans x 58.476 to 93.132 um, from ``pix_in_valid`` in the west to
``pix_in_b[0]``, and the output bus spans x 94.044 to 128.700 um, from
``pix_out_b[0]`` to ``pix_out_valid`` in the east. Place the upstream stage
of each pipe north of the input bus and its downstream stage north of the
output bus, so that both buses run straight between the stages in the order
given in *Concarneau-LTM interface*, section Pin placement.

Place each instance unrotated (R0), or mirrored about the x axis (MX) with
the buses on the south edge. Both keep the west-to-east order of the bus
pins. A mirror about the y axis or a rotation by 180
degrees reverses that order, and the neighbouring stages do not follow it.
The two instances can stand side by side in the same orientation.

Every other port is on the west edge on M4: the register port and ``irq``
from y 85.548 to 123.468 um, the clocks and resets from 79.308 to 82.188 um
and the scan ports from 58.188 to 75.468 um. Leave a routing channel west of
each instance for these nets. The abstract obstructs M1 to M9 over the whole
outline, so no chip route can cross the macro.

Power
-----

The supply pins are the M9 straps of the macro's own mesh, 1.6 um wide and
running north to south. VDD has 8 straps whose west edges lie at
x = 17.56 + 21.6k um, and VSS has 9 at x = 6.76 + 21.6k um, from y 2.151 um
to 124.46 um (124.209 um for VSS). Connect them from horizontal straps of
the chip grid on the Pad layer, with V9 vias at every crossing.

Sign-off of run r08 found
a static drop of 1.31% on VDD (9.14 mV at ``u_mean``) and 1.22% on VSS
(8.57 mV at ``u_sums``) at 0.7 V, with the workload's 45.9 mW and every M9
strap held at the supply along its whole length. The drops of the chip
grid and of the macro add up within the specification's limit of 3% per
rail. The chip's grid may therefore drop at most 1.69% on VDD and 1.78% on
VSS from the bumps to the worst point on the M9 straps of each instance.

Clocks and resets
-----------------

=========  ===========  ==========================================================
Port       Period       Requirement at the macro pin
=========  ===========  ==========================================================
clk        0.889 ns     from the ISP pipe's clock; the pixel buses are timed with
                        360 ps outside the macro
cfg_clk    5.0 ns       asynchronous to clk; the register port and ``irq`` are
                        timed with 2.5 ns outside the macro
=========  ===========  ==========================================================

Both clocks run at 10 ns in scan shift. ``rst_n`` and ``cfg_rst_n`` are
asynchronous and active low. Each is synchronized inside the macro, so you
can drive them from any reset controller. Either may be pulsed alone, with
the effects given in *Concarneau-LTM specification*, section Resets.

The port budgets count from the mean clock arrival at the macro's
registers. Balance the chip's clock tree so that the neighbouring stages'
registers are clocked at that mean arrival. The timing views carry the
insertion delay, so a tree built against them does so. ``make
clock-latency`` measures the arrival at every register and memory clock
pin from an ideal edge at the macro pin. Each arrival is the midpoint of
its early and late value, which takes out the on-chip derate. On the routed
database of run r08 it gives:

======  =========  ==========  =====  ========  =========  ========  ===========
Corner  Clock      Sinks       Count  Min (ps)  Mean (ps)  Max (ps)  Spread (ps)
======  =========  ==========  =====  ========  =========  ========  ===========
SS      clk        registers   8,528     185.6      195.2     215.8         30.1
SS      clk        memories        6     183.6      192.8     201.5         17.8
SS      cfg_clk    registers     863     118.1      121.8     127.7          9.7
TT      clk        registers   8,528     138.8      146.6     160.7         21.9
TT      clk        memories        6     138.3      145.2     151.2         13.0
TT      cfg_clk    registers     863      88.8       91.9      96.4          7.6
FF      clk        registers   8,528     112.0      119.3     129.1         17.1
FF      clk        memories        6     112.6      118.4     123.5         10.9
FF      cfg_clk    registers     863      71.1       75.2      78.8          7.6
======  =========  ==========  =====  ========  =========  ========  ===========

The memories receive the edge at about the mean register arrival. A driver
in front of the pin adds its own delay. Sign-off of run r08, which drives
each input through a BUFx4 as the constraints do, found a mean register
arrival of 216.1 ps for ``clk`` and 142.0 ps for ``cfg_clk`` at the slow
corner.

Timing views
------------

Each view holds nominal delays, counted from the macro's pins with no
driver in front of them, and no clock uncertainty. Apply your on-chip
derate and uncertainty to the ``ltm`` instance as to any cell. With the
block's own 5% derate the views give the block's own port timing.

``make handoff`` times every data port of each view in a top of its own
and compares it with the routed database, extracted at the same corner and
timed with the same clocks, loads and derates. An input gives the latest
and the earliest arrival that its registers accept, and an output the
latest and earliest arrival of its data, all counted from the clock edge at
the macro's clock pin. These figures do not depend on the port budgets. The
view must match within 2 ps at each of the 306 figures. It is written from
the same timing graph, so it differs only by table interpolation and
rounding, 0.7 ps at most on run r08. The faults that matter are larger.
Timed without the derate on run r04, the view was 17 ps off at
``reg_rdata[9]``, and a view that held the clock uncertainty would be off by
8 ps at every hold figure.

The views hold the functional mode only. Time scan shift at the chip with
``ltm.v``, the SPEF and ``ltm_shift.sdc``.

The views also leave out the block's maximum-delay exceptions on ``rst_n``
and ``cfg_rst_n``, which bound each reset by one period of the clock that
it reaches and ignore clock latency. Their arcs on those pins are far
tighter than the block itself. On run r04, at the slow corner, the view
wanted ``rst_n`` 17.6 ps before the clock edge, where the routed database
accepted it up to 861.6 ps after. Time the reset nets into the macro as ``ltm_func.sdc``
does, with a maximum delay of one clock period that ignores clock latency,
and not against the view's reset arcs. The check compares neither the reset
pins nor the scan ports, which the functional mode holds or cuts.

Frame timing
------------

The end-of-frame sequence starts when the last pixel of a statistics frame
has been sampled, and no frame can start while it runs. The next
``pix_in_sof`` must therefore be sampled at least N + 1 cycles after the
last pixel of the frame, where N is the length of the sequence, or the next
frame is passed at unity gain and sets OVERRUN. *Concarneau-LTM
specification*, section Sequence timing, gives N step by step, and
SEQ_CYCLES reads the N of the last sequence.

At the largest grid (56 columns, 32 rows, 8 passes) N is:

=====================================================  ======  ============
Sequence                                               Cycles  At 1.125 GHz
=====================================================  ======  ============
without a settings copy                                22,110  19.65 us
with a settings copy                                   22,462  19.97 us
with a copy, and a last block column one pixel wide    22,464  19.97 us
=====================================================  ======  ============

Keep at least 22,464 cycles of vertical blanking, and any grid and setting
is safe. At 4K (3,840 x 2,160) and 120 frames per second a frame lasts
9,375,000 cycles, of which 1,080,600 are blanking, so the vertical part
easily holds it.

Set CTRL.UPDATE while a frame is running, so that the copy joins the
end-of-frame sequence. An update that the core takes while it is idle
between frames starts a short sequence of 3 + 352 cycles plus the line-0
pass, under 430 cycles at 56 columns, and a frame that starts during it is
an overrun frame as well.

Each line that applies the grid must start at least 128 cycles after the
one before it, counted from first pixel to first pixel (114 ns at
1.125 GHz). Lines narrower than 128 pixels therefore need horizontal
blanking. A line that starts earlier sets SHORT_LINE, and the rest of its
frame is passed at unity gain.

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

Test
----

Scan uses nine chains: chains 0 to 7 are clocked by ``clk`` and chain 8 by
``cfg_clk``. ``scan_en`` must be 0 in functional mode. The chain lengths and
order are printed by the scan stitching stage into its log, and checked by
``make scan-shift``.

Estimates
---------

The kit gives the SRAMs and register files a typical view only, which also
serves the slow and fast corners. These figures rest on it and are
estimates:

* the slack of the paths into and out of the memories inside the macro, at
  SS and FF,
* the power of 45.9 mW, of which the memories take 39.0 mW (their typical
  Liberty power plus the specification's assumed 3 mW for each SRAM and
  1 mW for each register file),
* the static drop, which follows that power.

The port arcs of the views and the clock arrivals above run through
standard cells only, and take their real corners.

Checking the views
------------------

To see a check fail, apply one of the sed scripts kept in ``tests/cases``
to a copy of a view and run that check on the copy. A pin moved in the LEF
(``handoff_lef_pin_moved.sed``) fails the GDS check, a pin removed
(``handoff_lef_pin_removed.sed``) fails the port check, a slower arc in the
slow view (``handoff_liberty_arc_slower.sed``) fails the timing check, and
an unmatched name in an SDC (``handoff_sdc_unmatched.sed``) or a net taken
out of a SPEF (``handoff_spef_net_removed.sed``) fails the read-back check.
