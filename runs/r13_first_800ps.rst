Run r13: first layout at 800 ps
===============================

The 1.25 GHz grade keeps the function, ports, pins, outline, port budgets,
uncertainty and derates of release 1.1 and changes only the period of
``clk``, from 889 to 800 ps. Timed at 800 ps, release 1.1's routed layout
(run r11, commit ``410e132``) misses by 62.7 ps, and 23 of its 31 arithmetic
stages have negative slack::

    pixel s3     arithmetic   399   -62.7   793.4  FAIL  u_pixel.u_weights.w2_slope[1] -> u_pixel.u_weights.w2[9]
    stats partial arithmetic  129   -60.6   778.6  FAIL  u_stats.u_multiplier.operand_b[30] -> ...partial_high[28]
    vinterp setup 4 arithmetic 59   -59.2   799.9  FAIL  u_vinterp.u_weights.w2_slope[2] -> u_vinterp.u_weights.w2[6]

That layout was synthesized and repaired for 889 ps, so this run changed
only the constraints that the flow closes to. Synthesis, placement, the tree
and every repair read ``constraints/func_1250.sdc`` (``FLOW_GRADE=1250``),
with no other setting changed, on commit ``3a6a8b6`` plus the grade's files.

Synthesis at 800 ps gave 38,584 cells (release 1.1: 37,127), 16.9% of them
SLVT, and estimated the clock met with 4 ps to spare. The flow then met
timing at every stage:

==============================  ===========  =========
Stage                           Setup (ps)   Hold (ps)
==============================  ===========  =========
Detailed placement, ideal       +6.6         --
Clock tree, placement estimate  +7.0         +5.4
Global route                    +26.9        +12.0
Detailed route, extracted       +31.2        +4.7
==============================  ===========  =========

Global routing ended without overflow and detailed routing without a
violation, so the ECO stage changed nothing. Sign-off under the 1.25 GHz
limits (``signoff/ltm_1250.toml``) passed 27 checks with 41.7 ps of setup
slack and 2.3 ps of hold slack, 24.09 mW on the workload at 1.25 GHz and
42,211 placed cells. Two items failed: the goal of at most 41,376 placed
cells, which release 1.1 had set and release 1.2 raises to 43,000, and the
record, which had no row for the new configuration yet.

The stage tables of the routed layout put every arithmetic stage at 31.2 to
120.8 ps at 800 ps and at 120.2 to 209.8 ps at 889 ps, inside both windows.

Skew on the worst paths
-----------------------

The ten worst paths at 800 ps all had the capturing registers clocked
earlier than the launching ones. After the reconvergence credit, the skew
against them was 23.9 to 35.1 ps (from the stage table's list of worst
endpoints)::

    slack   launch  capture  credit   skew   start -> end
     31.2    250.7    207.5     8.7  -34.5   u_stats.u_multiplier.operand_b[16] -> ...partial_mid[34]
     37.5    251.4    209.4     8.7  -33.3   u_stats.u_multiplier.operand_b[8] -> ...partial_low[32]
     41.7    246.4    207.6     8.7  -30.0   u_stats.total4[0] -> u_stats.g_queue[1].entry[70]
     42.0    235.7    191.6    20.2  -23.9   u_pixel.u_weights.t_q[4] -> u_pixel.u_weights.w0[6]

The square stage (``m1_held`` to the six partial squares) had 89 ps in its
favour, from the three-buffer tap of ``u_stats.u_m1_gate`` that release 1.1
had added for the round stage. Run r14 judges both taps again.

Result
------

One period change closed the grade on the first attempt. The layout of this
run served as the trial database for the clock tree and placement studies of
run r14 and was not released.
