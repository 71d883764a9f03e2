Run r17: both grades signed off on one layout
=============================================

A clean clone of commit ``bec171c`` was made beside the locked limits, with
``build/`` pointing at an empty folder, and built and signed off with
``make signoff FLOW_GRADE=1250 SIGNOFF_FLAGS=--record`` (4 threads, 8 for
routing, 10 sign-off jobs) in 53 minutes. The flow closed the layout at
800 ps with the settings of run r14's trial C and reproduced that trial
stage by stage. The sign-off command then judged the one layout under both
configurations and recorded their figures in ``runs/signoff.csv``::

    SIGNOFF PASS ltm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=38578 cell_area_um2=6964.5 power_mw=23.184 period_ns=0.889
    setup_slack_ns=0.13328 hold_slack_ns=0.002877
    SIGNOFF PASS ltm_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=38578 cell_area_um2=6964.5 power_mw=24.087 period_ns=0.8
    setup_slack_ns=0.044279 hold_slack_ns=0.002877

The record item reads not applicable in a recording run. The project's own
checks ran in the same ``make signoff`` and passed::

    check_floorplan   95 passed, 0 failed
    vt_share          final.v: LVT 27.6%, SLVT 21.2%, RVT 51.1%
    scan_shift        28 passed, 0 failed
    reset_x           42 passed, 0 failed
    netlist_latency   5 passed, 0 failed   (8 cycles on RTL and netlist)
    stage-slack       889 ps: 137 passed, 0 failed (31 arithmetic stages)
                      800 ps: 137 passed, 0 failed (31 arithmetic stages)
    hold buffers      8 passed, 0 failed (1,233, budget 1,885)

Flow
----

==============================  ===========  =========
Stage                           Setup (ps)   Hold (ps)
==============================  ===========  =========
Synthesis estimate              +4           --
Detailed placement, ideal       +6.6         --
Clock tree, placement estimate  +17.9        +5.4
Global route                    +36.3        +12.0
Detailed route, extracted       +37.7        +3.2
Sign-off at 800 ps              +44.3        +2.9
Sign-off at 889 ps              +133.3       +2.9
==============================  ===========  =========

Global routing had no overflow, detailed routing left no violation and the
ECO stage changed nothing. The worst hold is the shift mode's at FF, and
does not depend on the period.

Stages and skew
---------------

Every arithmetic stage lies at 37.7 to 124.8 ps at 800 ps (stats partial to
solver operand), inside 0 to 200 ps and inside the 133 ps that both grades
allow together, and at 126.7 to 213.8 ps at 889 ps, inside 0 to 222 ps. The
round stage, without its old early tap, has 110.5 ps at 800 ps.

The ten worst paths at 800 ps, from the stage table's list, with the
capture clock less the launch clock plus the reconvergence credit::

    slack   launch  capture  credit   skew   start -> end
     37.7    208.2    198.6     8.0   -1.6   u_stats.u_multiplier.operand_b[2] -> ...partial_low[33]
     41.1    224.1    185.9    18.7  -19.5   u_pixel.u_weights.t_q[6] -> u_pixel.u_weights.w0[6]
     44.1    224.1    186.0    18.7  -19.4   u_pixel.u_weights.t_q[6] -> u_pixel.u_weights.w0[3]
     44.8    224.1    186.0    18.7  -19.5   u_pixel.u_weights.t_q[6] -> u_pixel.u_weights.w0[2]
     45.5    224.1    185.9    18.7  -19.5   u_pixel.u_weights.t_q[6] -> u_pixel.u_weights.w0[4]
     50.2    208.2    199.0     8.0   -1.2   u_stats.u_multiplier.operand_b[2] -> ...partial_low[18]
     51.1    206.1    198.5     8.0   +0.4   u_stats.u_multiplier.operand_b[30] -> ...partial_high[31]
     53.2    208.2    198.8     8.0   -1.3   u_stats.u_multiplier.operand_b[2] -> ...partial_low[26]
     53.6    224.1    185.5    18.7  -20.0   u_pixel.u_weights.t_q[6] -> u_pixel.u_weights.w0[7]
     54.5    206.8    197.8     8.0   -1.0   u_stats.u_multiplier.operand_b[16] -> ...partial_mid[34]

The multiplier's paths are balanced by the earlier operand gate. The pixel
weight paths keep 19.4 to 20.0 ps against them, inside the tree's bound of
30 ps but not in their favour. Run r14's trials D and F to I, which
clocked their launch earlier, evened out the tree, clocked their capture
later, bounded the tree's skew at 10 ps or balanced late gated groups, each
moved the adverse skew to other paths and lost 16 to 17 ps of setup.

Clock tree
----------

==========================================  ==============  ==============
Figure                                      r10 (1.1)       r17 (1.2)
==========================================  ==============  ==============
``clk`` tree buffers                        624             334
``cfg_clk`` tree buffers                    127             128
``clk`` register insertion, SS mean         210.7 ps        186.5 ps
``clk`` register spread, SS                 100.0 ps        44.0 ps
Memories ahead of the register mean, SS     19 to 75 ps     21 to 80 ps
Sign-off ``clock_latency_ns``               232.1 ps        212.7 ps
Clock buffer power at 1.125 GHz             2.142 mW        1.765 mW
Clock buffer power at 1.25 GHz              --              1.952 mW
==========================================  ==============  ==============

Power and cells
---------------

``make power`` summed sign-off's power tables by group, for each
configuration's table, and matched ``power_mw`` to 0.001 mW in both.

======================  ==========  ==========  ==========
Group                   r10, 1.125  r17, 1.125  r17, 1.25
======================  ==========  ==========  ==========
SRAMs and register      2.081 mW    2.081 mW    2.225 mW
files
Flip-flops              2.590 mW    2.714 mW    3.009 mW
Clock buffers           2.142 mW    1.765 mW    1.952 mW
Clock gates             0.301 mW    0.303 mW    0.334 mW
Hold buffers            0.089 mW    0.072 mW    0.080 mW
Logic                   1.872 mW    2.251 mW    2.488 mW
Assumed memory power    14.000 mW   14.000 mW   14.000 mW
Total                   23.074 mW   23.184 mW   24.087 mW
======================  ==========  ==========  ==========

Release 1.2's goals hold: 23.184 mW against 24.5 mW at 1.125 GHz, 42,239
placed cells against 43,000, 1,233 hold buffers against 1,885 (520 of them
at memory inputs, where r10 had 625). Static drop is 1.01% on both rails at
1.125 GHz and 1.12% on VDD and 1.11% on VSS at 1.25 GHz.

Hand-off
--------

``make handoff`` then built the 15 hand-off files from the same database,
the 800 ps constraints (``ltm_func_1250.sdc``) and both stage tables among
them, and every check passed. Each timing view agrees with the routed
database within 0.9 ps at the ports. The read-back check of this commit
read the 1.125 GHz and shift constraints only; the read-back of
``ltm_func_1250.sdc`` was added after this run, and passed on the same files
when run by hand (2 clocks, ``clk`` at 800 ps, no name that matches
nothing).
