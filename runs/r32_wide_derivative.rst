Run r32: the wide-memory derivative, recorded
=============================================

Run r32 is ``signoff run signoff/ltm_wide.toml --record`` on the layout of
commit ``554ef34`` (``make gds BLOCK=ltm_wide``), then the project's own
checks, ``make power`` and ``make handoff BLOCK=ltm_wide`` on the same
database. It wrote the derivative's rows of ``runs/signoff.csv``, which
release 1.6's run is held to. Three routed layouts led up to it, after six
placements that chose the grid pair's place. ``ltm`` and ``ltm_compact``
were rebuilt beside them after every change to a shared script, and their
synthesis, routed database, DEF, netlist and GDS kept the sha256 of runs r28
and r29 each time.

Sign-off (``report.json``: setup +36.1 ps and hold +7.7 ps at 889 ps, power
22.660 mW, static drop VDD 0.99% and VSS 0.61%, 40,426 placed cells, die
23,650 um2, coverage 99.8% of lines and 98.7% of branches, mutants 27 of 30
and 18 of 20, ``rtl`` 8,855 of 9,411 register next states proved and the
rest unchanged in 64 random runs of 20,000 cycles)::

    SIGNOFF PASS ltm_wide: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Outline and macros
------------------

With ``LTM_WIDE_STATS`` set by ``design_wide.json``, synthesis at 889 ps
gives 37,099 cells with 5,697.3 um2 of standard cells. The five macros take
6,116.9 um2 (one 256x256 SRAM of 2,793.0 um2 in place of two 256x128 SRAMs
of 1,404.5 um2 each), so ``ltm``'s frozen core holds them at 52.9%, inside
the 53% +- 2 points that the floorplan check allows.

``u_mv`` stands in the south-west corner, mirrored so that its 523 pins
face east, towards the statistics unit and the solver. ``u_sums`` stands on
it against the north edge, also mirrored, with its pins in line with the
SRAM's at x 35.41 um. An M5 track falls on that edge, which in run r29 let
the router land on a register file's pins from M5 and short them to its
rails, so M5 is kept 0.1 um off it. The grid pair and ``u_lbuf`` keep
``ltm``'s form. The place of the grid pair was chosen at placement, with
everything else fixed:

==============  ==========  ==========  ==========  =========================
``u_grid0`` x   WNS         TNS         HPWL        Overflow at placement's
                                                    global route
==============  ==========  ==========  ==========  =========================
52.38 um        -22.5 ps    -36.5 ps    191,867 um  31 tracks
68.04 (centre)  -1.7 ps     -1.7 ps     180,642 um  31 tracks
78.30 um        -3.8 ps     -3.8 ps     178,958 um  1 track
86.40 um        +10.8 ps    0           181,146 um  1 track
92.34 um        -66.9 ps    -171.0 ps   176,814 um  1 track
100.44 um       -52.1 ps    -327.6 ps   173,127 um  none
==============  ==========  ==========  ==========  =========================

West of the centre the pixel pipeline's input stage (``u_pixel.s0_r``)
fails, and at the centre (placed before the M5 keep-out was set, which
placement does not see) the pixel weights fail by 1.7 ps with the worst
overflow beside ``u_grid1``'s pins. At 92.34 um the solver's
multiply-accumulate is split by ``u_grid0`` (its registers at x 83 to 113
um), and at 100.44 um it leaves the channel and the pixel weights are
pushed into it. At 86.40 um the multiply-accumulate sits whole in the
channel between the grid SRAMs (x 104 to 116 um), the pixel pipeline keeps
64 um of rows east of them, and nothing fails. ``grid_pair_x`` holds that
place in ``flow/blocks/ltm_wide.tcl``.

Pin access at the wide SRAM
---------------------------

The 256x256 SRAM has its pins at 0.144 um, every third M4 track, twice as
dense as the 256x128 SRAMs. Global routing of the final layout ended
without overflow (1,149 tracks over at the first routes), with its tightest
gcell at (123.1, 92.3) um beside ``u_lbuf``, not at the SRAM. The route
guides in a band 4.6 um wide along each pin edge, counted per 0.57 um gcell
by ``scripts/guide_usage.py`` on each block's ``9_route_global.odb``, show
the wide SRAM's edge as busy as ``ltm``'s SRAM edges. A guide marks a gcell
that a net may use, not a track, so only the comparison counts:

===========================================  ============  ============
Band, y 2.16 to 86.16 um                     M4 mean, max  M5 mean, max
===========================================  ============  ============
``ltm_wide``, east of ``u_mv``               10.5, 37      3.9, 25
``ltm``, east of ``u_mean``                  9.8, 39       6.0, 31
``ltm``, west of ``u_var``                   9.0, 39       4.7, 23
===========================================  ============  ============

Detailed routing then ended with no violation, and sign-off's routing
check, DRC and LVS passed.

Layouts
-------

The first layout used ``ltm``'s route settings. Sign-off passed every
check but ``record`` (no rows yet), with hold at 2.8 ps::

    0.0028 scan_in[0] -> u_solver.u_rows.g_word[6].middle[34]$_DFF_P_/SI   (shift, FF)

The port paths had been planned with 8 ps at global route. As in
``ltm_compact`` (run r29), detailed routing took most of it, so the second
layout keeps 16 ps on port paths (``port_hold_margin``), and its route
stage put one buffer ahead of eight scan inputs.

The second layout then failed the stage table's skew check. A path that had
stood 0.3 ps behind the tenth came tenth at sign-off's extraction::

    31.9  219.8  187.4  16.1  -16.3  u_pixel.s4_p2[0]$_DFF_P_/QN -> u_pixel.s5_gain[14]$_SDFF_PP0_/D
    FAIL: endpoint 10 (...): skew -16.3 ps, more than 6 ps against the path

The flow balances the clocks of ``balance_paths`` worst endpoints at global
route and in the ECO stage, and the sign-off's own extraction reorders
paths that lie within a picosecond of one another. The third layout
balances twelve. Its global route stage delayed the capture
``u_pixel.s5_gain[14]`` by 16 ps, and the ten worst endpoints have +8.2 to
+10.7 ps of skew in their favour.

===============================  ============  ============  ============
Figure                           First         Second        Third (r32)
===============================  ============  ============  ============
Port hold margin, balance        8 ps, 10      16 ps, 10     16 ps, 12
Setup slack at SS                +35.9 ps      not signed    +36.1 ps
                                               off
Hold slack, worst corner         +2.8 ps       not signed    +7.7 ps (FF,
                                               off           both modes)
Skew of the ten worst            +8.1 to       -16.3 to      +8.2 to
                                 +10.8 ps      +10.8 ps      +10.7 ps
Hold buffers                     998           1,044         1,044
Clock buffers                    465           465           466
``clk`` register spread, SS      52.5 ps       52.0 ps       52.2 ps
Power on the workload            22.647 mW     not signed    22.660 mW
                                               off
===============================  ============  ============  ============

The second layout's sign-off was stopped once the skew check had failed,
so its setup, hold and power were not taken.

The derivative against ``ltm``
------------------------------

======================================  ======================  ======================
Figure                                  ``ltm_wide`` (r32)      ``ltm`` at 1.125 GHz
                                                                (release 1.4)
======================================  ======================  ======================
Utilization at the floorplan            52.9%                   53.3%
Cells and macros over core, routed      57.7%                   58.3%
Cells over the rows beside the macros   41.8%                   42.5%
Setup slack at 889 ps, SS               +36.1 ps                +119.0 ps
Hold slack                              +7.7 ps                 +5.3 ps
Arithmetic stages at 889 ps             28.7 to 175.5 ps        110.5 to 152.5 ps
Hold and clock buffers                  1,044 and 466           1,150 and 466
``clk`` registers at SS                 mean 185.7, spread      mean 187.6, spread
                                        52.2 ps                 53.8 ps
Placed cells (synthesized)              40,426 (37,099)         41,684 (37,977)
SLVT share                              6.4%                    10.8%
Power on the workload                   22.660 mW               22.933 mW
SRAMs in the power table                0.641 mW, 3 SRAMs       0.811 mW, 4 SRAMs
Clock buffers in the power table        1.948 mW                1.807 mW
Static drop, VDD and VSS                0.99% and 0.61%         0.86% and 0.75%
Wire length                             216,853 um              233,391 um
======================================  ======================  ======================

``ltm`` is closed at 800 ps for its 1.25 GHz grade, so it has more slack at
889 ps and more SLVT. The power table gives the 256x256 SRAM the same
internal and leakage power as one 256x128 SRAM (0.171 mW), since its view
has the same tables, so the SRAM group is 0.170 mW lower. The specification
assumes 6.0 mW for it in the static drop, the two 256x128 SRAMs' 3.0 mW
each. The clock buffers take 0.141 mW more than ``ltm``'s with the same
466: ``scripts/clock_buffer_power.tcl`` on the record run's power check
counts 173 of them above every clock gate, against 118 in ``ltm`` and 149
in ``ltm_compact`` (run r31), and those run in every cycle.

Where the units' registers settle, as the mean place of each unit's
flip-flops in ``final.def``:

==========  ==========  ==================  ==================
Unit        Registers   ``ltm_wide``        ``ltm``
==========  ==========  ==================  ==================
u_solver    2,566       (83.7, 25.9)        (137.2, 26.5)
u_stats     2,329       (61.6, 100.8)       (57.6, 96.5)
u_vinterp   1,309       (143.6, 50.5)       (130.8, 50.1)
u_pixel     967         (142.0, 103.9)      (140.1, 100.5)
u_cdc       868         (72.7, 60.3)        (69.1, 51.5)
u_regs      814         (67.2, 59.5)        (61.2, 52.4)
u_frame     538         (93.6, 90.9)        (91.5, 88.2)
==========  ==========  ==================  ==================

The solver now lies west of the grid pair, between the statistics SRAM
that it reads and the grid SRAMs that it reads and writes, where in
``ltm`` it lay east of them.

Own checks and hand-off
-----------------------

``make own-checks BLOCK=ltm_wide`` passed: floorplan 90 of 90, SLVT 6.4%,
scan shift 28, reset 42, netlist latency 5 (8 cycles on RTL and routed
netlist), stages 138 with every arithmetic stage in its window, hold
buffers 14 (1,044, clock buffers 466), ``clk`` spread 52.2 ps. ``make power
BLOCK=ltm_wide`` passed 28 checks. ``make handoff BLOCK=ltm_wide`` wrote 13
files, renamed to ``ltm_wide``, and every check passed. ``make
handoff-merge`` merged the three blocks' GDS into 325 cells, 222 of them
defined in more than one block and none with two contents.

The five files of the layout:

====================  ==================
File                  sha256 (first 16)
====================  ==================
1_synth.v             536f19b2be3514a4
10_route_detail.odb   0390de0f6dbf8a69
final.def             98662a9654b2c3b8
final.v               60d701eca9621702
final.gds             70c03149af73b28b
====================  ==================

Not checked
-----------

* The eleventh and later endpoints keep the tree's skew: the eighteenth,
  ``u_pixel.s0_g[0]`` to ``u_stats.luma[8]``, has -36.8 ps against it.
* The clock buffer count equals its budget of 466, so the derivative has no
  room there.
* Why the tree builder puts more buffers above the clock gates than in
  ``ltm`` was not traced, as for ``ltm_compact``.
* The guide counts compare bands of gcells, not tracks, and no congestion
  picture was drawn.
* The memories' power and timing rest on typical-only views and on the
  power assumed for the drop, so those figures are estimates.
