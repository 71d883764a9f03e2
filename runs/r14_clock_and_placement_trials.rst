Run r14: clock tree and placement trials at 800 ps
==================================================

These trials started from the synthesis and placement of run r13 and were
judged at the clock tree stage and at global route, at 800 ps. None was
routed to the end except trial C. Each trial changed one thing.

=====  ==============================================  ==========  ==========  =========================
Trial  Change from r13                                 Tree (ps)   Route (ps)  Worst ten paths' skew
=====  ==============================================  ==========  ==========  =========================
r13    none (round stage's gate three buffers up)      +7.0        +26.9       -23.9 to -35.1 ps
--     synthesis at high effort                        +6.4        +20.2       not read
A      no early gate                                   +19.4       +23.2       -9.0 to -45.3 ps
B      tree builder allowed 40 ps of useful skew       +7.0        +26.9       as r13
C      A, with two launching gates one buffer up       +17.9       +36.3       -0.5 to -18.4 ps
D      C, with a third gate one buffer up              +17.9       +19.6       +1.1 to -21.4 ps
E      C, with power recovery after the route repairs  +17.9       +39.4       not read
F      C, with the tree evened out for useful skew     +20.9       +19.3       -12.9 to -20.7 ps
G      C, with the pixel weights clocked one buffer    +16.3       +19.0       +0.0 to -35.8 ps
       later
H      C, with the tree's skew bound at 10 ps          +32.7       +20.2       +12.8 to -23.4 ps
I      C, with 17 late register gates one buffer up    +20.5       +20.6       +0.4 to -35.0 ps
=====  ==============================================  ==========  ==========  =========================

Setup slack is at the slow corner, after the stage's repairs. The skew is
the capture clock less the launch clock plus the reconvergence credit, from
the stage table's list of worst endpoints on the global routes.

Round stage tap
---------------

Without any early gate (trial A) the statistics' round stage had 106.3 ps
at 800 ps on the global routes, and the square stage after it 33.4 ps. Both
lie inside the combined window of 0 to 133 ps, so the round stage no longer
needs the three-buffer tap of release 1.1, and it was dropped.

Launching gates
---------------

In trial A the worst paths came from two gated groups whose clock arrived
well after that of the registers they feed::

    23.9   256.9   203.0   8.6  -45.3  u_frame.geom_hstep[0] -> u_pixel.position[22]
    25.7   253.0   209.6   8.6  -34.8  u_stats.u_multiplier.operand_b[1] -> ...partial_low[18]

The frame geometry registers and the multiplier operands end stages with
100 ps or more to spare (frame geometry and stats issue). Trial C taps
their gates, ``u_frame.u_geom_gate`` and
``u_stats.u_multiplier.u_operand_gate``, one buffer higher. The multiplier's
worst paths then had -1.7 to -0.5 ps of skew, the worst ten paths -0.5 to
-18.4 ps, and setup rose to +36.3 ps on the global routes and +37.7 ps after
detailed routing. Trial D also tapped ``u_pixel.u_weights.u_square_gate``
higher, for the weight paths at -17.7 ps. Setup fell to +19.6 ps, with the
vertical interpolator's weights now the worst, so it was not taken.
The tree builder's own useful skew (trial B) built the same tree as r13.
Trial F ran the tool's repair of a standing tree, allowed 40 ps of useful
skew, on trial C's tree before the repairs. It changed 256 clock cells, but
setup before the repairs fell from -130.8 to -147.6 ps, and after them the
multiplier's paths were back at -18 to -21 ps of skew, so it was not taken.
Trial G attacked the pixel weight paths from the capture side, with a buffer
after ``u_pixel.u_weights.u_weight_gate``: the weights' own paths into the
fourth pixel stage then had 35.8 ps against them, and setup fell to +19.0
ps. Trial H bounded the tree's skew at 10 ps in place of 30: the builder
made 760 buffers for ``clk`` in place of 334, with about 27 ps more
insertion delay, and the worst paths still ran from -23.4 to +12.8 ps. Trial
I tapped one buffer higher every register gate whose registers arrived over
20 ps after the mean at the slow corner on the placement estimate (17 gates,
mostly the statistics' low sums); the worst paths then ran from -35.0 to
+0.4 ps. The pixel weights' launching group was not among the 17: on the
placement estimate it lay within 20 ps of the mean, and in run r17, routed
and extracted, it lies 37.6 ps after it. A balance struck on the tree
stage's estimate therefore does not hold once the wires are routed. Each of
trials D, F, G, H and I moved the adverse skew to other paths rather than
removing it, because the repairs leave the paths that have skew against them
as the worst ones. Trials D to I started from trial C's placement, which run
r17 reproduces.

Power from spare slack
----------------------

Trial E gave the spare slack of the global routes to power, through the
repair's power recovery (smaller and higher-Vt cells wherever a path kept
10 ps). It changed the threshold voltage of 3,564 cells, and the logic's
leakage at the slow corner fell by 2%, from 0.447 to 0.438 mW, with the
rest of the power unchanged at the tool's default activity. That is under
0.1% of the block's power on the workload, so the trial was stopped before
detailed routing and not taken. In the same report the logic's leakage is
under 0.5% of its power, the rest being internal and switching power that
the clock and the activity set, so a change of threshold voltage can save
little here.

Clock tree clustering
---------------------

Release 1.1 had 751 clock buffers: 624 on ``clk`` and 127 on
``cfg_clk``. ``clk`` has 8,528 registers, 8,216 of them behind 126 clock
gates (median 16 registers a gate), and a cluster cannot cross a gate. At
the sign-off limit of 60 ps at the typical corner a BUFx8 or BUFx12f leaf
drives 64 registers with their wire, so the limit does not bind. The tree
builder's own aim of 37.5 ps at the slow corner does, at about 40 registers
for a BUFx12f. From that sizing, four bounds were tried on r13's placement
and compared right after the tree was built (power at the tool's default
activity, for comparison only):

=========================  ============  ==================  ===========  ============
Clustering                 clk buffers   Latency SS/FF (ps)  Spread (ps)  Buffers (mW)
=========================  ============  ==================  ===========  ============
builder's default          334           225.6 / 137.4       55.2         3.305
30 sinks, 50 um            469           245.6 / 147.6       60.9         3.522
40 sinks, 40 um            410           248.0 / 149.2       59.5         3.372
56 sinks, 50 um            384           227.3 / 138.5       57.8         3.329
56 sinks, 60 um, 48 ps     436           234.7 / 142.7       51.1         3.503
=========================  ============  ==================  ===========  ============

Every bound added 50 to 135 buffers and 2 to 22 ps of insertion delay,
because the builder does not fill clusters up to a bound. The default is
kept. Two thirds of the buffers' power is the switching of the 8,528 clock
pins and the leaf wire, which no clustering changes. On release 1.1's
placement the same default made 624 buffers, so the count follows the
placement: check it on each new layout.

Placement density
-----------------

The east eighth of the core (22.86 um) held 519 um2 of cells, 19% of its
rows, in r13. At the density of 0.60 about 4,150 um2 of the 15,150 um2 of
free rows must stay empty, and no pin lies east of x 128.7 um, so the
placer leaves the spare rows there. The 20 worst paths run 10 to 35 um from
start to end, none crosses a channel, and their wires' own delay is 4 to
8 ps. The channels use 11 to 30% of their vertical tracks, and no channel
gcell reaches 80%. A global placement at a density of 0.50 filled the east
eighth to 39%, but added 11.8% of wire and took the estimated worst slack
from +12.7 to -6.0 ps. The density stays at 0.60.

Result
------

Trial C's settings went into the flow: no early tap for the round stage,
and the geometry and operand gates one buffer higher. Run r17 builds them
from a clean clone.
