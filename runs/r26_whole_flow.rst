Run r26: the whole flow of release 1.3's function
=================================================

Run r26 is ``make signoff SIGNOFF_FLAGS=--record`` on commit ``40d1256``:
synthesis of ``rtl/``, which now holds release 1.3's function, and the
whole flow to a routed layout in ``build/ltm``, judged under
``signoff/ltm.toml`` and ``signoff/ltm_1250.toml``, then the project's own
checks and ``make handoff``, at four threads for the flow and eight for
detailed routing. It renewed ``runs/signoff.csv``. Three versions of the
route stage were run first on the same synthesis (v1 to v3 below); the
recorded layout is v3's, which made the same moves as v2.

Sign-off (figures from each configuration's ``report.json``: setup +115.7
ps at 889 ps and +26.7 ps at 800 ps, hold +7.6 ps, power 22.926 and 23.807
mW, static drop VDD 0.86% and 0.93%, coverage 99.8% of lines and 98.7% of
branches, mutants 27 of 30 and 18 of 20)::

    SIGNOFF PASS ltm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ltm_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Synthesis
---------

The whole flow of release 1.3 (run r25) synthesized 39,742 cells, 1,158
more than release 1.2.1's 38,584 (counted by ``scripts/synth_units.py``,
which shares each cell out to the units whose registers, memories or
outputs it feeds). The growth lay in one unit:

===========  ===========  ===========  ========
Unit         1.2.1 (r21)  1.3 (r25)    r26
===========  ===========  ===========  ========
u_stats      10,184       10,078       10,015
u_pixel      7,651        7,530        7,469
u_solver     7,340        8,824        7,307
u_vinterp    7,288        7,220        7,123
u_frame      2,523        2,522        2,495
u_cdc        1,756        1,757        1,759
u_regs       1,649        1,620        1,621
all cells    38,584       39,742       37,983
===========  ===========  ===========  ========

Inside ``u_solver``, the cells behind ``tone_low`` and ``tone_high`` grew
from 304 to 1,485 and those behind the strength points from 102 to 428;
every other register group of the solver stayed within a few cells. The
lookups read ``settings.tone[mean[11:7] + lookup_high]``, and synthesis
built the summed index as two whole 33-entry tables and a choice between
them (OAI22, AO21 and OA21 cells, 128 reads of the mean bits) where
release 1.2.1 had a decode and OA332 cells. The operator choices of
release 1.2.1's synthesis, replayed, kept the same form (39,900 cells), so
the form came from the mapping, not from an operator. The lookups now
select each point by a decode of the bin and the lookup step, with no sum
left to build (``af4566e``): 301 and 106 cells, 37,983 in all, and the
clock estimate met as before.

Route stage
-----------

======================================  ============  ============  ============  ========
Figure                                  v1            v2            v3 (r26)      Budget
======================================  ============  ============  ============  ========
Balance                                 release       guarded,      as v2,        --
                                        1.2.1's       register      spread read
                                                      moves         at SS
Gate moves, register moves              10, 0         0, 2          0, 2          --
Setup slack at 800 ps (stage table)     +18.2 ps      +21.6 ps      +21.6 ps      met
Hold buffers                            1,607         1,150         1,150         1,364
Clock buffers                           472           466           466           466
``clk`` register spread, SS             88.4 ps       67.4 ps       67.4 ps       60.9 ps
Worst skew of the ten worst at 800 ps   -27.0 ps      -37.1 ps      -37.1 ps      -6 ps
Placed cells                            42,147        41,684        41,684        43,000
======================================  ============  ============  ============  ========

v1 ran release 1.2.1's route stage. Its gate moves advanced four groups by
34 to 44 ps with hold estimates of -8 to -13 ps and delayed six, which took
356 hold buffers in the repair after the balance (131 in release 1.2.1),
six clock buffers past 466 and the spread to 88.4 ps, and the ten worst
paths still had -27.0 ps.

v2 and v3 allow a move only if no hold path that it shortens goes below
zero, the moved registers stay within 60 ps of both ends of ``clk``'s
latency range at SS, and a delay keeps the clock buffers within 466. A
second pass weighs single registers of the ten worst paths. No gate move
met all three, and two registers moved (``u_stats.m1_held[10]`` and
``[11]``, 36 ps earlier). What limits the rest, from ``grep '^register
balance' build/ltm/logs/9_route_global.log``:

* A later capture needs a clock buffer, and the tree has 466, the budget.
* An earlier launch takes its time from the stage before it, which is as
  tight: ``u_pixel.u_weights.w2[1]`` to ``s4_p2[22]`` has -19.0 ps and
  16.9 ps of slack, and the paths into ``w2[1]`` have 24.6 ps, less than
  the 33 ps that the move costs above the tenth worst slack.
* Gate moves shift groups of 20 to 400 registers by 30 to 44 ps, which
  their other paths or hold cannot pay for.

The spread is set by the tree, not by the balance. The geometry group's
gate (``u_frame.u_geom_gate``) taps the tree one buffer higher
(``early_gates``), which lands it 46 ps before the mean (32 ps in release
1.2.1), and the paths that it launches into ``u_pixel.position`` have 34.6
ps at 800 ps, so the tap cannot go. The latest registers (frame and solver
control, 225 to 233 ps) sit five tree buffers deep.

Port hold
---------

In run r25's whole flow, ``scan_in[0]`` met shift hold at FF by 15.5 ps in
the ECO stage and missed it at sign-off by 0.5 ps. The input delay counts
from the register nearest the mean clock arrival. Sign-off, one corner at a
time, takes that register's early arrival at FF (119.4 ps); the layout
tool, with four scenes loaded, took 135.1 ps for its reference, whose own
early and late arrivals were 119.4 and 140.0 ps. The route stage now
reads the difference for each clock and scene from one port path and
holds every port path to the margin plus it. In r26 it found the flow
pessimistic at the route stage (-4.0 ps for ``clk`` at FF), so no buffer
was added, and sign-off's hold passes in both modes at every corner
(+7.6 ps at FF in both modes, against +4.2 ps in release 1.3).

Checks on the same database
---------------------------

::

    check_floorplan: 95 passed, 0 failed
    scan_shift: 28 passed, 0 failed (nine chains, 1,066 and 861 flip-flops at most)
    reset_x: 42 passed, 0 failed
    netlist_latency: 5 passed, 0 failed (8 cycles on RTL and netlist)
    vt_share: 41684 cells in build/ltm/final.v: LVT 10930 (26.2%), SLVT 4504 (10.8%), RVT 26250 (63.0%)
    stages: 137 passed, 0 failed (31 arithmetic stages in the window check), both grades
    hold buffers: 8 passed, 0 failed (1,150)
    handoff ss: worst setup slack 110.6 ps, worst hold slack 22.9 ps
    handoff tt: worst setup slack 287.0 ps, worst hold slack 12.8 ps
    handoff ff: worst setup slack 358.0 ps, worst hold slack 7.8 ps
    handoff: 15 files in build/ltm/handoff, every check passed

The LEF that ``make handoff`` wrote has the sha256 of run r25's
(``1770a221e67db268ac5dc6efcec10219a75a1ea37a2821c986495a4ed6306c57``),
byte for byte release 1.3's, and ``[frozen]`` passed 4 of 4 against
``signoff/ltm_release_1_3.def`` (written by ``scripts/abstract_def.py``
from run r25's ``final.def``, sha256 ``01fc894d…``).

Not done
--------

No release run was made: the layout misses two budgets, so release 1.3
stays the release. The second build from committed files and its hashes,
and a clean clone's ``--release`` run, were not run.
