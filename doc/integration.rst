Integration notes
=================

``ltm`` is delivered as a hard macro of 187.164 x 126.360 um. The
application processor places two instances, one for each ISP pipe, and each
instance needs its own clocks, resets and register window. ``make handoff``
writes every view of the macro from the signed-off routed database
(``build/ltm/final.odb``) into ``build/ltm/handoff/``, reads each view back
and compares it with the others. The figures in this guide come from the
routed databases of run r37, which the release run r38 rebuilt byte for
byte from the commit of release 1.8, where the guide names no other run
(*Concarneau-LTM*, section Releases).

The compact derivative
----------------------

Release 1.5 adds ``ltm_compact``, the same macro in an outline of 169.560
x 114.480 um, for a processor with less room for the ISP. ``make handoff
BLOCK=ltm_compact`` writes its views from ``build/ltm_compact/final.odb``
into ``build/ltm_compact/handoff/`` and checks them as for ``ltm``. The
views carry the block's own name, ``ltm_compact`` (section Cell names), so
that a chip can hold both blocks. It has one grade, 1.125 GHz, so it has no
``ltm_compact_func_1250.sdc`` and no 800 ps stage table, and 13 files in
all.

Software sees no difference: the register map, ID (0x4C544D02), the
sequences and their cycle counts, the latency of 8 cycles and the
throughput are ``ltm``'s. The ports, their directions and widths, the pin
layers, the order of the pins along each edge and the edges themselves are
also ``ltm``'s, and sign-off holds the ports and pin order to release 1.3's.
What differs is the size, the pins' positions, the supply straps and the
figures that follow from the layout:

==========================  =========================  =========================
Item                        ``ltm_compact``            ``ltm``
==========================  =========================  =========================
Outline                     169.560 x 114.480 um       187.164 x 126.360 um
Pixel buses, north, M5      0.864 um pitch, x 51.516   0.912 um pitch, x 58.476
                            to 118.044                 to 128.700
Register port and ``irq``,  y 73.692 to 111.612        y 85.548 to 123.468
west, M4
Clocks and resets, west     y 67.452 to 70.332         y 79.308 to 82.188
Scan ports, west            y 46.332 to 63.612         y 58.188 to 75.468
VDD straps on M9            7, west edges at x 17.56   8, west edges at x 17.56
                            + 21.6k, y 2.151 to        + 21.6k, y 2.151 to
                            112.329                    124.46
VSS straps on M9            8, west edges at x 6.76    9, west edges at x 6.76
                            + 21.6k, y 2.151 to        + 21.6k, y 2.151 to
                            112.329                    124.209
Setup slack at 889 ps, SS   +52.8 ps                   +132.1 ps
Hold slack                  +5.3 ps                    +5.0 ps
Power on the workload       22.699 mW                  22.969 mW
Static drop, VDD and VSS    0.92% and 0.85%            0.68% and 0.67%
``clk`` registers at SS     mean 184.1 ps, spread      mean 196.0 ps, spread
                            58.4 ps                    53.9 ps
==========================  =========================  =========================

The input bus of the derivative spans x 51.516 to 84.348 um and the output
bus x 85.212 to 118.044 um, in the order of *Concarneau-LTM interface*,
section Pin placement. The straps are 1.6 um wide, as in ``ltm``. The
chip's grid may drop at most 2.08% on VDD and 2.15% on VSS from the bumps
to the worst point on the derivative's M9 straps. Its memories are clocked
32 to 73 ps ahead of the registers' mean at SS, and sign-off gives a clock
latency of 206.8 ps from a BUFx4 in front of ``clk``. The figures of the
derivative are from run r37. Its ``ltm_compact.lef`` keeps the sha256 of
release 1.6's (``9f9c190d…``), because the outline, the pins and the
straps are unchanged. Everything else in this guide holds for both blocks,
with the derivative's figures where the table gives them.

The wide-memory derivative
--------------------------

Release 1.6 adds ``ltm_wide``, the same macro with the block means and
variances in one 256x256 SRAM, for a chip whose memory library offers it.
It keeps ``ltm``'s abstract, so you place it where ``ltm`` was: sign-off
holds its ports, pins, pin order and outline to release 1.3's, as for
``ltm``. ``make handoff BLOCK=ltm_wide`` writes its views from
``build/ltm_wide/final.odb`` into ``build/ltm_wide/handoff/`` under the name
``ltm_wide`` (section Cell names). It has one grade, 1.125 GHz, so it has
13 files, like ``ltm_compact``.

Software sees no difference, and neither does the chip's floorplan. Its LEF
(run r37) differs from ``ltm``'s (release 1.3's, sha256 ``1770a221…``) in
three lines only, the names of ``MACRO``, ``FOREIGN`` and ``END``. The
obstructions are the same, because the abstract obstructs M1 to M9 and the
implant layers over the whole outline in both blocks, and so are the 181
signal pins and the 8 VDD and 9 VSS straps on M9. What differs lies inside
the outline and in the views that follow from it:

==========================  =========================  =========================
Item                        ``ltm_wide``               ``ltm``
==========================  =========================  =========================
Statistics memory           ``u_mv``, 256x256          ``u_mean`` and ``u_var``,
                                                       256x128 each
Netlist module              ``ltm_wide``               ``ltm``
Grades                      1.125 GHz                  1.125 and 1.25 GHz
Setup slack at 889 ps, SS   +68.0 ps                   +132.1 ps
Hold slack                  +6.7 ps                    +5.0 ps
Power on the workload       22.898 mW                  22.969 mW
Static drop, VDD and VSS    0.75% and 0.66%            0.68% and 0.67%
Clock latency from a BUFx4  217.0 ps                   219.3 ps
in front of ``clk``
``clk`` registers at SS     mean 198.6 ps, spread      mean 196.0 ps, spread
                            35.5 ps                    53.9 ps
==========================  =========================  =========================

The chip's grid may drop at most 2.25% on VDD and 2.34% on VSS from the
bumps to the worst point on the derivative's M9 straps. Its memories are
clocked 34 to 44 ps ahead of the registers' mean at SS. The sessions that
write its timing views find a worst setup slack of 59.8 ps at SS and a
worst hold slack of 6.2 ps at FF. The figures of the derivative are from
run r37.

Changes in release 1.8
----------------------

Release 1.8 mends the reset crossing between the two clock domains. Each
copy of the other domain's reset, which its pin clears asynchronously, is
now sampled by exactly one flip-flop, and every other register takes that
sampled copy. A reset that falls just before a clock edge is therefore
seen by all of them or by none. A core reset that falls while the
configuration domain is out of reset always sets CORE_RESET, a settings copy
never completes with CTRL.UPDATE still pending, and a configuration reset
always drops the events that the core raised before it, including those
that had not yet reached EVENTS.

Apart from these fixes, software sees one change. CORE_RESET is set at the
second rising ``cfg_clk`` edge after ``rst_n`` falls, one edge later than in
release 1.7, because the crossing registers the reset copy once more before
its edge detector (*Concarneau-LTM interface*, sections Resets and EVENTS).
The register map, ID (0x4C544D02), the sequences and their cycle counts,
the latency and the throughput are unchanged.

All three blocks were laid out again by the whole flow, with a new
synthesis, placement and clock tree (run r37). The abstracts are unchanged.
``ltm.lef`` has the sha256 of release 1.3's, ``ltm_compact.lef`` that of
release 1.6's, and ``ltm_wide.lef`` still differs from ``ltm.lef`` in its
name lines only, so the chip's top level needs no change. The GDS, both
netlists, the Liberty views, the SPEF files and the SDC of every block are
written anew and must replace release 1.7's, because the insertion delays,
the port timing and the scan chains' order inside the macro changed
(sections Clocks and resets, Timing views and Test).

Changes in release 1.4
----------------------

Release 1.4 is a base-layer re-spin: release 1.3's function, built again
by the whole flow, with every cell placed anew. Nothing changes for
software, and ID still reads 0x4C544D02. The abstract is release 1.3's: the
pins, the outline and the LEF, whose sha256 equals release 1.3's, so the
chip's top level needs no change. The GDS, both netlists, the Liberty
views, the SPEF files and the SDC are written anew and must replace release
1.3's, because the insertion delays, the port timing and the scan chains'
order inside the macro changed (sections Clocks and resets, Timing views
and Test).

Changes in release 1.3
----------------------

Release 1.3 adds a tone-mapping freeze for camera software, so that the
applied grid can be held while frames keep flowing (exposure lock, capture,
mode switches). Software sees three changes, all in *Concarneau-LTM
interface*:

=============  ===================================================================
Register       Change
=============  ===================================================================
ID             reads 0x4C544D02. REVISION (bits 7:0) is 2, where releases 1.0 to
               1.2.1 read 1, so software can tell whether FREEZE exists.
CTRL           bit 2 is FREEZE (RW, reset 0), a setting that the core applies with
               the next copy, like ENABLE. A CTRL write of 0xFFFFFFFC now reads
               back 0x00000004.
STATUS         bit 3 is FROZEN, the core's applied FREEZE.
=============  ===================================================================

With FREEZE at 0 the block behaves as release 1.2.1 did, cycle for cycle,
apart from the ID read. The pins, the LEF (size, pin shapes and obstructions), the port
budgets, the clocks, the latency and the scan chains' ports are unchanged.
Release 1.3 is a functional ECO on release 1.2.1's routed layout, so every
cell of release 1.2.1 keeps its place; 23 cells are added. The GDS, the
netlists, the Liberty views, the SPEF files and the SDC are written anew
from the changed layout, and chains 4, 6 and 8 are longer by one, one and
two flip-flops.

Speed grades
------------

One GDS serves two speed grades. They differ only in the period of ``clk``,
so choose the grade by the constraints that you time the macro with:

=========  ==========  =====================  ===========================  ================
Grade      ``clk``     Constraints            Power on the workload        Setup slack, SS
=========  ==========  =====================  ===========================  ================
1.125 GHz  0.889 ns    ``ltm_func.sdc``       23.0 mW                      +132.1 ps
1.25 GHz   0.800 ns    ``ltm_func_1250.sdc``  23.9 mW                      +43.1 ps
=========  ==========  =====================  ===========================  ================

The layout was closed at 800 ps and signed off under the limits of each
grade, from the same database (run r37). Everything else in this guide
holds for both grades: pins, port budgets, resets, register map, latency,
timing views and scan. The Liberty views hold arcs, not periods, so the
same three views serve both. Hold slack does not depend on the period and
is +5.0 ps in both. Cycle counts are the same at both clocks, and times in
this guide are given at 1.125 GHz unless the 1.25 GHz figure is named.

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
``ltm_shift.sdc``,         routed layout; ``ltm_func_1250.sdc`` is     nothing
``ltm_func_1250.sdc``      the functional mode at 800 ps
``ltm_stage_slack.rpt``,   setup slack of every pipeline stage at      each arithmetic stage within 0 to 222 ps at
``ltm_stage_slack_1250``   the slow corner at 889 ps and at 800 ps     889 ps and within 0 to 200 ps at 800 ps
``.rpt``                   (``make stage-slack``)
=========================  ==========================================  ==============================================

The register map is in *Concarneau-LTM interface*, section Register map
(``doc/interface.rst``), and the reference model is in ``model/``
(``model/README.rst``). Both are checked by the testbench, which compares
every register read and output pixel with the model.

A derivative's files carry its own name in place of ``ltm``, as in
``ltm_compact.lef`` or ``ltm_compact_ss.lib``.

The kit has one set of extraction rules, so the three SPEF files are equal.
The GDS, SPEF, netlists and views are built, never committed. Run
``make handoff`` on a routed build, and it ends with ``every check passed``
or names each view that failed.

Cell names
----------

Each block's views carry the block's own name, so that ``ltm``,
``ltm_compact`` and ``ltm_wide`` can stand side by side in one chip's
libraries and GDS. A library or GDS merge that meets one name twice keeps
the first cell that it reads, so two blocks under one name would leave the
chip with two copies of one of them.

===========================  ===================  ==============================
Item                         ``ltm``              ``ltm_compact`` (``ltm_wide``
                                                  likewise)
===========================  ===================  ==============================
File names                   ``ltm.lef``,         ``ltm_compact.lef``,
                             ``ltm_ss.lib``       ``ltm_compact_ss.lib``
LEF ``MACRO`` and            ``ltm``              ``ltm_compact``
``FOREIGN``
GDS top cell                 ``ltm``              ``ltm_compact``
Other GDS cells              the kit's names and  the kit's cells and memories
                             the router's via     as in ``ltm``, every other
                             names                cell prefixed ``ltm_compact_``
Liberty library and cell     ``ltm_ss``, ``ltm``  ``ltm_compact_ss``,
                                                  ``ltm_compact``
Module of both netlists      ``ltm``              ``ltm_compact``
SPEF ``*DESIGN``, SDC        ``ltm``              ``ltm_compact``
``current_design``
===========================  ===================  ==============================

Every block is laid out and signed off from the same RTL, whose top module
is ``ltm``, so the signed-off database of a derivative keeps that name. The
names therefore change after sign-off. ``make handoff BLOCK=ltm_compact``
writes the views from the database exactly as for ``ltm``, under the name
``ltm``, into ``build/ltm_compact/handoff_work/signed/``, and renames each
of them into ``build/ltm_compact/handoff/``. In the text views only the
lines that carry the name change. In the GDS the top cell takes the block's
name and the vias that the router made take it as a prefix
(``ltm_compact_VIA_VIA12``). The standard cells keep their names because
their layouts are the kit's own. The memories stay empty cells named after
the kit's masters, so that the memories' layouts fill them in the chip's
GDS. ``ltm``'s views are not renamed.

``make handoff`` then shows that the renamed views hold the signed-off
layout:

==========================================  ======================================================
Check                                       What it shows
==========================================  ======================================================
names (``scripts/handoff_renamed.py``)      Each renamed text view equals its signed-off view
                                            line for line, apart from the lines that carry the
                                            name, which name the block. Every layer of the
                                            renamed GDS's flattened top has as many shapes as
                                            in ``final.gds``, an empty XOR with it and the same
                                            labels. Every cell but the top is prefixed, equal to
                                            the kit's cell of its name, or an empty memory cell.
GDS, ports, timing and read-back            The checks of section Hand-off files, on the
                                            renamed views under the block's name.
==========================================  ======================================================

Run ``make handoff-merge`` once every block is handed off. It reads
``build/BLOCK/handoff/BLOCK.gds`` of each block, compares the cells that
more than one block defines under one name, and merges all the blocks into
one layout as a chip's GDS merge would. It fails on a name that two
blocks define with different content, on a cell that lost its shapes in the
merge and on a missing GDS, so it fails until ``ltm_wide`` has its views.
Set ``HANDOFF_MERGE_GDS`` to merge other files. Release 1.5's signed-off
layouts, which both carry ``ltm``, showed the fault:

.. code-block:: text

    $ make handoff-merge HANDOFF_MERGE_GDS="build/ltm/final.gds build/ltm_compact/final.gds"
    handoff merge: 280 cell names, 216 defined in more than one block, 1 of them with different content
    handoff merge: merged layout: 261 cells, tops ltm
    handoff merge: FAIL: cell ltm is defined in build/ltm/final.gds and in build/ltm_compact/final.gds with different content
    handoff merge: FAIL: 20 of the 235 cells under top ltm of build/ltm_compact/final.gds are missing or hold other shapes in the merged layout

On run r37 the hand-off views of the three blocks merge into 340 cells
under the tops ``ltm``, ``ltm_compact`` and ``ltm_wide``. The 250 names
that more than one block defines, the kit's standard cells and the
memories, have the same content in every block.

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

Sign-off of run r37 found a static drop of 0.69% on VDD (4.85 mV) and
0.73% on VSS (5.08 mV) at 0.7 V, with the workload's 23.9 mW at 1.25 GHz
and every M9 strap held at the supply along its whole length. At 1.125 GHz
the drop is 0.68% on VDD and 0.67% on VSS. The drops of the chip grid and
of the macro add up within the specification's limit of 3% per rail. The
chip's grid may therefore drop at most 2.31% on VDD and 2.27% on VSS from
the bumps to the worst point on the M9 straps of each instance at
1.25 GHz, and 2.32% on VDD and 2.33% on VSS at 1.125 GHz.

Power consumption
-----------------

Each memory is clocked only in the cycles that access it, through a clock
gate in its wrapper, so its power follows its duty cycle, the share of
cycles in which its clock pin rises. A clock edge costs an SRAM port about
1.35 pJ in the kit's typical view, whatever ``ce_in`` does, and a stopped
port costs only its leakage. ``make power`` sums the sign-off command's
power table of the routed database by group and gives each memory's duty
cycle on the workload.

At 1.125 GHz on run r37 the groups take:

======================  ======  ==========  ===============  ============
Group                    Cells  ``ltm``     ``ltm_compact``  ``ltm_wide``
======================  ======  ==========  ===============  ============
SRAMs                        4    0.811 mW         0.811 mW      0.641 mW
Register files               2    1.270 mW         1.269 mW      1.269 mW
Flip-flops               9,397    2.612 mW         2.596 mW      2.749 mW
Clock buffers              427    1.861 mW         1.831 mW      1.944 mW
Clock gates                192    0.289 mW         0.300 mW      0.297 mW
Hold buffers               662    0.064 mW         0.077 mW      0.068 mW
Logic                   30,455    2.063 mW         1.815 mW      1.929 mW
Assumed memory power         6   14.000 mW        14.000 mW     14.000 mW
Total                            22.969 mW        22.699 mW     22.898 mW
======================  ======  ==========  ===============  ============

The cell counts are ``ltm``'s. ``ltm_compact`` has 409 clock buffers, 672
hold buffers and 29,069 logic cells. ``ltm_wide`` has three SRAMs, one of
them the 256x256 memory whose assumed 6 mW replaces that of two 256x128
SRAMs, and 462 clock buffers, 191 clock gates, 794 hold buffers and 29,676
logic cells. ``ltm`` takes 22.969 mW against the goal of 23.30 mW, and
``ltm_wide`` comes within 0.032 mW of the derivatives' goal of 22.93 mW.
At 1.25 GHz sign-off gives ``ltm`` 23.855 mW in all. No table by group was
made at that grade for run r37.

The memories' power is mostly the specification's assumed memory power,
which sign-off adds whatever the memories do, and their leakage of
0.129 mW each. Of the 9,397 flip-flops, 96.4% stand behind a clock gate. The
341 others are pipeline tags and valid bits, sequencer state, the handshake
and reset flip-flops of the crossing, the output registers, which must drop
to zero when no pixel is valid, and the reset synchronizers. The layout is
closed at 800 ps, and after routing the slack that its stages have to spare
is given back through higher-Vt cells. On run r37 this stepped 5,649 logic
cells of ``ltm`` to a higher threshold voltage.

The workload's 8 x 8 blocks make the memories far busier than a large
frame does, because most accesses come once per block column of a line or
once per block. For a frame of 4,096 x 2,160 pixels with a grid of 56 x 32
blocks of 74 x 68 pixels, at 120 frames per second (9,375,000 cycles a
frame), the accesses per frame scale from the workload's as follows:

=====================  ===============  ==================  =============
Memory and port        Workload duty    4K accesses/frame   4K duty
=====================  ===============  ==================  =============
``u_sums`` read        8.5%             119,168             1.27%
``u_sums`` write       8.5%             119,168             1.27%
``u_mean``, ``u_var``  1.4% each        2,017 each          0.02% each
``u_grid0`` and        3.0% and 3.9%    65,959 together     0.70%
``u_grid1``                                                 together
``u_lbuf`` read        9.7%             120,960             1.29%
``u_lbuf`` write       6.5%             120,960             1.29%
=====================  ===============  ==================  =============

The counts take one ``u_sums`` read and write per block column in every
line but the first of a block row, one line buffer read and write per
block column in every line, four rows of seven grid words per line, and
the sequence's statistics and grid accesses once per frame (2,017 for each
statistics SRAM, about 5,500 for the grids). The workload's duty cycles on
run r37 agree with the same counts at its 448-pixel lines.

The memories' internal power then falls to about 0.2 mW, and with their
leakage of 0.77 mW they take about 1.0 mW. The cells' power follows the
pixel rate, which rises from 77% of cycles in the workload to 94% at
1.125 GHz, so scaling the 6.9 mW that they take in ``ltm`` on run r37
gives about 8.4 mW. With the specification's assumed 14 mW for the six
memories, a 4K stream at 120 frames per second takes about 23.4 mW at
1.125 GHz. These are estimates from the counts above, not a run.

Clocks and resets
-----------------

=========  ===========  ==========================================================
Port       Period       Requirement at the macro pin
=========  ===========  ==========================================================
clk        0.889 ns,    from the ISP pipe's clock; the pixel buses are timed with
           or 0.800 ns  360 ps outside the macro in both grades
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
its early and late value, which takes out the on-chip derate. On run
r37's routed database of ``ltm`` it gives:

======  =========  ==========  =====  ========  =========  ========  ===========
Corner  Clock      Sinks       Count  Min (ps)  Mean (ps)  Max (ps)  Spread (ps)
======  =========  ==========  =====  ========  =========  ========  ===========
SS      clk        registers   8,531     175.7      196.0     229.6         53.9
SS      clk        memories        6     141.9      159.3     169.8         27.8
SS      cfg_clk    registers     866     103.6      108.8     112.2          8.6
TT      clk        registers   8,531     129.8      146.1     165.2         35.3
TT      clk        memories        6     104.1      115.7     124.5         20.3
TT      cfg_clk    registers     866      79.2       82.8      85.4          6.2
FF      clk        registers   8,531     104.5      118.1     130.8         26.3
FF      clk        memories        6      82.7       91.1      98.9         16.3
FF      cfg_clk    registers     866      65.4       68.1      70.8          5.4
======  =========  ==========  =====  ========  =========  ========  ===========

Some register groups are clocked early or late on purpose, to lend time to
the worst stages (*Concarneau-LTM specification*, Clock tree taps): the
frame geometry and the statistics multiplier's operands one tree buffer
earlier, and clock gates and tree buffers stepped to a faster or slower
threshold voltage after routing (37 in ``ltm`` on run r37, 17 faster and 20
slower). Where one of the worst paths still has more than 4 ps of skew
against it, the last ECO step speeds the logic of its paths instead, by
one threshold voltage step, and leaves the clock arrivals as they were. On
run r37 it stepped 288 logic cells in ``ltm``, 2,751 in ``ltm_compact`` and
none in ``ltm_wide``.

Each memory's clock gate taps the tree where the memory receives the edge
nearest 50 ps ahead of the registers' mean at the slow corner, because the
memories' inputs need 50 ps of hold and have setup to spare. The table
above puts their clock pins 26 to 54 ps ahead at SS. A driver in front of
the pin adds its own delay. Sign-off of run r37, which drives each input
through a BUFx4 as the constraints do, gave a clock latency of 219.3 ps
(its ``clock_latency_ns`` figure).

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
rounding, at most 0.7 ps in ``ltm`` on run r37 (0.5 ps in ``ltm_compact``
and 0.8 ps in ``ltm_wide``). The faults that matter are larger.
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

=====================================================  ======  ============  ===========
Sequence                                               Cycles  At 1.125 GHz  At 1.25 GHz
=====================================================  ======  ============  ===========
without a settings copy                                22,110  19.65 us      17.69 us
with a settings copy                                   22,462  19.97 us      17.97 us
with a copy, and a last block column one pixel wide    22,464  19.97 us      17.97 us
=====================================================  ======  ============  ===========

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
1.125 GHz, 102 ns at 1.25 GHz). This period serves every grid, so lines
narrower than 128 pixels need horizontal blanking. The limit of a given grid
is ``cols + 15`` cycles. A line that starts ``cols + 14`` cycles or less
after the one before it sets SHORT_LINE, because its vertical pass is still
running, and the rest of its frame is passed at unity gain. At 32 columns,
for example, a line 47 cycles after the one before applies the grid, and one
at 46 sets SHORT_LINE.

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

To hold the tone mapping, write CTRL with ENABLE = 1, FREEZE = 1 and
UPDATE = 1, and wait for UPDATE to read 0. From the sequence that takes the
copy on, the grid is not solved again and no FRAME_DONE is set, and
STATUS.FROZEN reads 1. Write CTRL with FREEZE = 0 and UPDATE = 1 to release
it; the next solve blends against the held grid. Keep the geometry while
frozen, because a geometry change passes every frame at unity gain until
FREEZE is cleared and a solve has run. A core reset clears the applied
FREEZE, and a configuration reset clears CTRL.FREEZE but leaves the core
frozen until the next copy.

Test
----

Scan uses nine chains: chains 0 to 7 are clocked by ``clk`` and chain 8 by
``cfg_clk``. ``scan_en`` must be 0 in functional mode. The chain lengths and
order are printed by the scan stitching stage into its log
(``build/ltm/logs/6_scan_stitch.log``) and checked by ``make scan-shift``.

Estimates
---------

The kit gives the SRAMs and register files a typical view only, which also
serves the slow and fast corners. These figures rest on it and are
estimates:

* the slack of the paths into and out of the memories inside the macro, at
  SS and FF,
* the power of 23.0 mW at 1.125 GHz and 23.9 mW at 1.25 GHz (run r37), of
  which the memories take 16.1 and 16.2 mW (their typical Liberty power
  plus the specification's assumed 3 mW for each SRAM and 1 mW for each
  register file), and the power at 4K above,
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
An inverter input moved to another net in a derivative's netlist
(``handoff_netlist_input_moved.sed``) fails the names check.
