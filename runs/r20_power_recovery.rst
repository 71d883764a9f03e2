r20: power recovery through higher-Vt cells, floor at the eleventh endpoint
===========================================================================

What was run
------------

Commit ``c0bff26`` (the ECO stage steps logic cells to higher Vt under a
setup floor), from a clean clone beside the locked limits with ``build/``
pointing at an empty folder::

    make signoff FLOW_GRADE=1250 SIGNOFF_FLAGS=--record NUM_THREADS=4

The layout up to detailed routing is run r19's: the route stage's log is
line for line the same, with the same eight clock moves. The ECO stage then
found no violation and swapped cells.

Result
------

SIGNOFF PASS under both configurations, and every own check passed::

    SIGNOFF PASS ltm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: power_mw=23.062 period_ns=0.889 setup_slack_ns=0.13513 hold_slack_ns=0.002881
    SIGNOFF PASS ltm_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: power_mw=23.956 period_ns=0.8 setup_slack_ns=0.046134 hold_slack_ns=0.002881
    vt_share: 42374 cells in build/ltm/final.v: LVT 9188 (21.7%), SLVT 5040 (11.9%), RVT 28146 (66.4%)
    stages: 137 passed, 0 failed (31 arithmetic stages in the window check)   (889 ps and 800 ps)
    hold buffers: 8 passed, 0 failed   (1,364)

``grep '^power' build/ltm/logs/11_eco.log``::

    power: setup floor 61.2 ps, the slack of endpoint 11 of 29404
    power: 14316 SLVT and LVT logic cells may change, 6324 are kept
    power: cells 150 ps or more above the margin,   550 swapped,    0 undone, worst setup   38.7 ps, 13 s
    power: cells 100 ps or more above the margin,  1274 swapped,    0 undone, worst setup   38.7 ps, 46 s
    power: cells  70 ps or more above the margin,  2532 swapped,   64 undone, worst setup   38.7 ps, 115 s
    power: cells  50 ps or more above the margin,  2492 swapped,  174 undone, worst setup   38.7 ps, 193 s
    power: cells  35 ps or more above the margin,  1863 swapped,  145 undone, worst setup   38.7 ps, 243 s
    power: cells  25 ps or more above the margin,  1159 swapped,  271 undone, worst setup   38.7 ps, 271 s
    power: cells  15 ps or more above the margin,  1046 swapped,  285 undone, worst setup   39.0 ps, 296 s
    power: cells   8 ps or more above the margin,   919 swapped,  566 undone, worst setup   39.8 ps, 319 s
    power: 7830 cells swapped in 320 s, SLVT to LVT 1418, SLVT to RVT 2500, LVT to RVT 3912

Each filler of the final DEF has the Vt of the nearest cell to its left in
its row (286,672 of 286,672, counted from ``final.def``), and the design
rule check passed.

=============================================  ==============  ==============
Figure                                         r19             r20
=============================================  ==============  ==============
Setup slack at 889 ps, sign-off                not run         +135.1 ps
Setup slack at 800 ps, sign-off                not run         +46.1 ps
Worst setup at 800 ps, ECO stage               38.7 ps         39.8 ps
Stage window at 889 ps                         127.7 to 220.2  128.8 to 183.2
Stage window at 800 ps                         38.7 to 131.2   39.8 to 94.2
SLVT share of ``final.v``                      21.1%           11.9%
Power at 1.125 GHz (sign-off)                  23.206 mW       23.062 mW
Power at 1.25 GHz (sign-off)                   not run         23.956 mW
Hold buffers                                   1,364           1,364
=============================================  ==============  ==============

The swaps took 0.144 mW at 1.125 GHz, 0.6% of the total. ``make power``
splits it: the logic group went from 2.252 to 2.110 mW, its leakage from
0.094 to 0.053 mW, its internal power from 0.943 to 0.861 mW and its
switching power from 1.214 to 1.196 mW (r19 against r20). The solver's
operand stage, which had 220.2 ps at 889 ps, now has 151.2 ps.

What failed
-----------

The ten worst setup endpoints at 800 ps after the swaps, from the stage
table's list::

    slack ps   skew   start -> end
      39.8     -0.8   u_stats.u_multiplier.operand_b[2] -> partial_low[33]
      41.5     -4.9   u_pixel.s4_p2[1] -> s5_gain[15]
      48.4     -5.8   u_stats.total4[0] -> g_queue[0].entry[70]
      49.0     -5.0   u_pixel.s4_p2[1] -> s5_gain[14]
      52.5     -0.4   u_stats.u_multiplier.operand_b[2] -> partial_low[18]
      52.6     +1.1   u_stats.u_multiplier.operand_b[30] -> partial_high[31]
      55.4     -0.6   u_stats.u_multiplier.operand_b[2] -> partial_low[26]
      55.6     -0.2   u_stats.u_multiplier.operand_b[16] -> partial_mid[34]
      58.0     -0.7   u_stats.u_multiplier.operand_b[16] -> partial_mid[40]
      61.2    -43.1   u_pixel.s0_sof -> u_frame.u_count_gate.u_icg/ENA

The balanced endpoints gained up to 1.4 ps from the lighter loads of
swapped cells beside them, so the tenth, ``partial_low[32]`` at 61.1 ps,
rose above the floor, and a clock gate enable left at the floor took its
place with 43.1 ps of skew against it. Behind it, hundreds of endpoints lie
at 61.2 to 61.3 ps, some with adverse skew, such as
``u_stats.u_multiplier.partial_mid[26]`` to ``product[60]`` at -21.8 ps.
The next commit keeps the floor 5 ps above the eleventh endpoint
(``power_recovery_guard``) and logs whether the ten worst endpoints after
the swaps are those before; on this layout's routed database that swaps
7,543 cells and keeps the ten (run r21 records it).

A first version of the recovery undid a whole round whenever an endpoint
fell below its floor with no swapped cell on its worst path or among the
loads of that path's nets, and four of its eight rounds were undone whole.
The path report of one such endpoint showed why: a pin takes the worst slew
of all its arcs, so a swapped cell on a side input slowed the slew at a
path cell's output, and the delays after it, by 0.2 ps. The committed stage
then looks for the swapped cells in the endpoint's fan-in cone.
