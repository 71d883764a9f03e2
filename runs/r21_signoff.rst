r21: both grades with the clock balance and the power recovery, --record
========================================================================

What was run
------------

Commit ``15f4161`` (the clock balance of r19 and the power recovery of r20
with its floor 5 ps above the eleventh endpoint), from a clean clone beside
the locked limits with ``build/`` pointing at an empty folder::

    make signoff FLOW_GRADE=1250 SIGNOFF_FLAGS=--record NUM_THREADS=4

It ran in 58 minutes and ended with exit code 0. The layout up to detailed
routing is r19's and r20's: synthesis and every stage database through
``10_route_detail.odb`` are byte for byte r20's (sha256).

While the first configuration's sign-off ran, a ``make clock-latency
NUM_THREADS=2`` in the same build changed the layout stages' command line,
so make redid synthesis and stages 2 to 8 on two threads and started stage
9 before it was stopped. Every database and netlist that it wrote is byte
for byte the one it replaced (sha256 against r20's), the stamps were put
back to the four-thread command, and the routed and final files
(``10_route_detail.odb``, ``11_eco.odb``, ``final.def``, ``final.v``,
``final_physical.v``, ``final.gds``) were never touched: their sha256 is
the same before and after the sign-off and the own checks. The logs of
stages 1 to 9 in this build are those of the two-thread rerun, and the
sign-off items that read files during those ten minutes read equal
content. The release run r22 rebuilds the layout from a clean clone.

Result
------

::

    SIGNOFF PASS ltm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=38578 cell_area_um2=6975.8 wire_length_um=2.374e+05 power_mw=23.072
    period_ns=0.889 setup_slack_ns=0.13406 hold_slack_ns=0.002881
    SIGNOFF PASS ltm_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=38578 cell_area_um2=6975.8 wire_length_um=2.374e+05 power_mw=23.966
    period_ns=0.8 setup_slack_ns=0.045056 hold_slack_ns=0.002881

    check_floorplan   95 passed, 0 failed
    vt_share          final.v: LVT 9238 (21.8%), SLVT 5296 (12.5%), RVT 27840 (65.7%)
    scan_shift        28 passed, 0 failed
    reset_x           42 passed, 0 failed
    netlist_latency   5 passed, 0 failed   (8 cycles on RTL and netlist)
    stage-slack       889 ps and 800 ps: 137 passed, 0 failed each
    hold buffers      8 passed, 0 failed   (1,364, budget 1,885)

Static IR drop: VDD 1.02%, VSS 1.01% at 1.125 GHz; VDD 1.13% (7.91 mV at
``clkbuf_leaf_20_clk``), VSS 1.11% at 1.25 GHz. Hold: +2.9 ps in the shift
mode at FF (``scan_in[8]``), +10.3 ps in the functional mode.

Power recovery
--------------

``grep '^power' build/ltm/logs/11_eco.log``::

    power: setup floor 66.2 ps, the slack of endpoint 11 of 29404 and 5.0 ps
    power: 14316 SLVT and LVT logic cells may change, 6324 are kept
    power: cells 150 ps or more above the margin,   508 swapped,    0 undone, worst setup   38.7 ps, 15 s
    power: cells 100 ps or more above the margin,  1069 swapped,    0 undone, worst setup   38.7 ps, 53 s
    power: cells  70 ps or more above the margin,  2246 swapped,   40 undone, worst setup   38.7 ps, 119 s
    power: cells  50 ps or more above the margin,  2440 swapped,   32 undone, worst setup   38.8 ps, 201 s
    power: cells  35 ps or more above the margin,  1858 swapped,  219 undone, worst setup   38.8 ps, 265 s
    power: cells  25 ps or more above the margin,  1284 swapped,  416 undone, worst setup   38.8 ps, 306 s
    power: cells  15 ps or more above the margin,  1126 swapped,  413 undone, worst setup   38.8 ps, 334 s
    power: cells   8 ps or more above the margin,   999 swapped,  642 undone, worst setup   38.8 ps, 358 s
    power: the 10 worst setup endpoints are the ones before the swaps
    power: 7543 cells swapped in 359 s, SLVT to LVT 1437, SLVT to RVT 2225, LVT to RVT 3881

``make power`` on this database, logic group only:

=================  ===========  ===========  ===========  ===========
Logic, 30,758      internal     switching    leakage      total
=================  ===========  ===========  ===========  ===========
r19, 1.125 GHz     0.943 mW     1.214 mW     0.094 mW     2.252 mW
r21, 1.125 GHz     0.867 mW     1.198 mW     0.056 mW     2.120 mW
r21, 1.25 GHz      0.962 mW     1.330 mW     0.056 mW     2.347 mW
=================  ===========  ===========  ===========  ===========

Ten worst paths at 800 ps
-------------------------

From the stage table at 800 ps (``reports/stage_slack_1250.rpt``); skew is
the capture clock less the launch clock plus the reconvergence credit::

    slack   launch  capture  credit   skew   start -> end
     38.8    206.6    197.7     8.0   -0.8   u_stats.u_multiplier.operand_b[2] -> partial_low[33]
     41.5    228.2    203.7    19.6   -4.9   u_pixel.s4_p2[1] -> s5_gain[15]
     48.2    232.1    218.3     8.0   -5.8   u_stats.total4[0] -> g_queue[0].entry[70]
     49.0    228.2    203.7    19.6   -5.0   u_pixel.s4_p2[1] -> s5_gain[14]
     51.6    206.6    198.2     8.0   -0.4   u_stats.u_multiplier.operand_b[2] -> partial_low[18]
     52.6    204.6    197.7     8.0   +1.1   u_stats.u_multiplier.operand_b[30] -> partial_high[31]
     54.4    206.6    198.0     8.0   -0.6   u_stats.u_multiplier.operand_b[2] -> partial_low[26]
     55.6    205.2    197.1     8.0   -0.2   u_stats.u_multiplier.operand_b[16] -> partial_mid[34]
     58.3    205.2    196.5     8.0   -0.7   u_stats.u_multiplier.operand_b[16] -> partial_mid[40]
     61.2    206.6    197.7     8.0   -0.9   u_stats.u_multiplier.operand_b[2] -> partial_low[32]

All ten are balanced within the 10 ps tolerance that the 5% derate on
their unshared branches takes. The next endpoints lie from 61.3 ps, and
from 66.2 ps on the recovery's floor holds hundreds, among them
``u_pixel.position[7]`` to ``u_weights.t_square[18]`` at 66.6 ps with
-42.6 ps of skew and the enable of ``u_vinterp.g_head[1].u_head_gate`` at
66.5 ps with -68.3 ps.

The pairs of the route stage's moves, from the same table::

    slack   launch  capture  credit   skew   start -> end
     74.0    194.1    189.7    19.6  +15.3   u_pixel.u_weights.t_q[6] -> w0[6]
     71.7    217.8    201.3    25.5   +9.1   u_vinterp.u_weights.t_q[3] -> w0[6]
     69.8    242.4    205.1    19.6  -17.7   u_pixel.s5_rgb[7] -> s6_pixel[2]
     49.4    232.9    218.3     8.0   -6.6   u_stats.total4[3] -> g_queue[0].entry[70]
     76.8    232.9    216.1     8.0   -8.9   u_stats.total4[3] -> g_queue[1].entry[70]
     41.5    228.2    203.7    19.6   -4.9   u_pixel.s4_p2[1] -> s5_gain[15]
     70.4    223.8    182.5    17.5  -23.8   u_vinterp.ty[1] -> u_weights.u_square[20]
     66.8    198.9    187.5    25.9  +14.5   u_vinterp.line[1] -> line_offset[25]

Release 1.2 against release 1.2.1
---------------------------------

=================================  =======================  =======================
Figure                             1.2 (r17)                1.2.1 (r21)
=================================  =======================  =======================
Setup slack at 889 ps              +133.3 ps                +134.1 ps
Setup slack at 800 ps              +44.3 ps                 +45.1 ps
Hold slack, both clocks            +2.9 ps                  +2.9 ps
Stage window range at 889 ps       126.7 to 213.8 ps        127.8 to 183.2 ps
Stage window range at 800 ps       37.7 to 124.8 ps         38.8 to 94.2 ps
Skew of the ten worst at 800 ps    -20.0 to +0.4 ps         -5.8 to +1.1 ps
Power at 1.125 GHz                 23.184 mW                23.072 mW
Power at 1.25 GHz                  24.087 mW                23.966 mW
Clock buffers, both clocks         462                      466
``clk`` insertion delay, SS mean   186.5 ps                 186.8 ps
``clk`` register spread, SS        44.0 ps                  60.9 ps
Clock buffer power, 1.125 GHz      1.765 mW                 1.784 mW
SLVT share                         21.2%                    12.5%
Cells, synthesized and placed      38,578 and 42,239        38,578 and 42,374
Hold buffers                       1,233                    1,364
IR drop at 1.125 GHz               VDD 1.01%, VSS 1.01%     VDD 1.02%, VSS 1.01%
IR drop at 1.25 GHz                VDD 1.12%, VSS 1.11%     VDD 1.13%, VSS 1.11%
=================================  =======================  =======================

The clock figures come from ``make clock-latency`` and ``make power`` on
this database. The four added clock buffers are the balance's delays; the
wider register spread is the balance's early and late taps.
