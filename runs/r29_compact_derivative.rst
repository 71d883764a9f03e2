Run r29: the compact derivative, recorded
=========================================

Run r29 is ``signoff run signoff/ltm_compact.toml --record`` on the
derivative's layout of commit ``c92c625`` (``make gds BLOCK=ltm_compact``),
then the project's own checks and ``make handoff BLOCK=ltm_compact`` on the
same database. It wrote the derivative's rows of ``runs/signoff.csv``, which
release 1.5's run is held to. Four layouts led up to it, each from a cause
found in the one before. ``ltm`` was rebuilt beside them after every change
to a shared script, and its synthesis, routed database, DEF, netlist and
GDS kept run r28's sha256 each time.

Sign-off (``report.json``: setup +45.0 ps and hold +8.1 ps at 889 ps, power
22.814 mW, static drop VDD 0.99% and VSS 1.40%, 40,378 placed cells, die
19,411 um2, coverage 99.8% of lines and 98.7% of branches, mutants 27 of 30
and 18 of 20)::

    SIGNOFF PASS ltm_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Outline and floorplan
---------------------

Synthesized at 889 ps, the netlist has 37,084 cells with 5,696.3 um2 of
standard cells, and the floorplan stage sized the core for 65% at 1.5:1:
165.240 x 110.160 um, a die of 169.560 x 114.480 um. A memory stack of
release 1.4 is 119.76 um high, so the SRAM pairs stand against the west and
east core edges and each register file stands against the north edge
beside the inner SRAM of its pair (*Concarneau-LTM floorplan*, section
Compact derivative).

Layouts
-------

The first layout used the flow's placement density of 0.60. Sign-off
failed routing and LVS at ``u_lbuf``'s pin edge::

    FAIL  routing  fail rules/Short/M4: 73 ... VDD and _09399_ at 105.136 79.200 um, ...
    FAIL  lvs      fail shorts: 2 shorts: VDD to _09399_ to _09404_ to _09409_, VSS to _09396_ to _09401_ to _09407_

All 244 routing markers (73 shorts, 123 spacing, 47 end-of-line and one
cut spacing) lay at x 105.136 um, 0.056 um inside ``u_lbuf``. A register
file's pins are 0.024 um squares on its edge, and its own M4 supply rails
begin 0.048 um inside it. At this position an M5 track falls on the pins,
so the router landed on them from M5 and added an M4 patch that reached
the rails (net ``_09396_``, ``M4 ( 105092 78780 ) RECT ( 3 -12 53 12 )``).
In ``ltm`` no M5 track falls on them. The floorplan now obstructs M5 within
0.1 um of each register file's pin edge, which brought routing and LVS to
a pass on the next layout.

Its ECO stage had also undone a whole round of clock Vt steps, because one
step of it took ``clk``'s register spread over its budget::

    clock vt: round 3, 2 leaf steps, registers of clk from 172.2 to 233.7 ps
    clock vt: the spread is over 59.5 ps, so this round's steps are undone

and the two paths whose steps the round undid ended eighth and ninth
worst, with -16.6 and -16.7 ps of skew against them. Each step is now
weighed with the spread that it leaves, as with its setup and hold.

The second layout, with the keep-out, passed routing and LVS but had 1,388
hold buffers and 497 clock buffers, against budgets of 1,364 and 466. At
0.60 the placer spread the cells over almost every free row, 57% of which
they fill, so the pipelines stretched across the channels. Placed with the
same netlist at other densities:

=======  ==============  =============  ==========  ==========  ===========  ================
Density  HPWL, placed    WNS, placed    Hold        Clock       Spread, SS   Ten worst skew
=======  ==============  =============  ==========  ==========  ===========  ================
0.60     165,087 um      -22.3 ps       1,388       497         54.5 ps      +2.0 ps or more
0.65     158,824 um      -43.9 ps       1,003       417         56.0 ps      +0.9 ps or more
0.70     155,432 um      +1.1 ps        1,032       466         43.2 ps      +17.8 ps or more
0.75     152,036 um      -45.6 ps       --          --          --           --
=======  ==============  =============  ==========  ==========  ===========  ================

The hold and clock buffer columns are counted on each routed layout as the
own check counted them then, without port hold buffers, of which these
layouts had none. 0.75 was only placed. 0.70 met the clock at placement
and gave the narrowest spread. Global routing ended without overflow, its
tightest gcell over ``u_lbuf`` at 115% of what detailed routing can fill
and 0.3% of the die above 100%, and detailed routing left no marker.

The third layout, at 0.70, passed every check but ``record``, with hold
+1.1 ps at sign-off on ``scan_in[0]`` to a solver flip-flop's SI (shift,
FF). Detailed routing had taken 12 ps from that path: 18.1 ps on the global
routes, 6.1 ps on the extracted wires, and sign-off reads port hold a
further 5 ps worse (*Concarneau-LTM floorplan*, Clock tree and routing).
Port paths of the derivative now keep 16 ps at the route stage
(``port_hold_margin``), which added 41 buffers, and run r29's hold is
+8.1 ps.

The hold buffer count then missed those 41, because port hold repair names
its buffers ``port_hold<N>`` and the count took only ``hold<N>``. Both the
count and the power groups now take either name: 1,073 hold buffers, and
``make hold-buffers BLOCK=ltm_compact HOLD_BUFFER_LIMIT=1072`` fails with
``1073 hold buffers, over the budget of 1072``. ``ltm`` has no port hold
buffers, so its count stays 1,150.

=====================================  ============  ============  ============  ==========
Figure                                 First         Second        Third         r29
=====================================  ============  ============  ============  ==========
Placement density                      0.60          0.60          0.70          0.70
Routing and LVS                        fail          pass          pass          pass
Setup, sign-off                        +48.1 ps      --            +45.8 ps      +45.0 ps
Hold, sign-off                         +1.4 ps       --            +1.1 ps       +8.1 ps
Power on the workload                  22.754 mW     --            22.805 mW     22.814 mW
Hold buffers                           556           1,388         1,032         1,073
``clk`` register spread, SS            57.4 ps       54.5 ps       43.2 ps       43.2 ps
Worst skew of the ten worst            -16.7 ps      +2.0 ps       +17.8 ps      +17.8 ps
=====================================  ============  ============  ============  ==========

The second layout was judged by ``--only routing,lvs`` and the own checks;
its other sign-off figures were not taken.

Checks on the same database
---------------------------

::

    check_floorplan: 95 passed, 0 failed
    scan_shift: 28 passed, 0 failed
    reset_x: 42 passed, 0 failed
    netlist_latency: 5 passed, 0 failed
    vt_share: 40378 cells in build/ltm_compact/final.v: LVT 13246 (32.8%), SLVT 2920 (7.2%), RVT 24212 (60.0%)
    stages: 137 passed, 0 failed (31 arithmetic stages in the window check)
    hold buffers: 8 passed, 0 failed (1,073)
    power groups: 31 passed, 0 failed
    handoff: 13 files in build/ltm_compact/handoff, every check passed

The floorplan check judged ``ltm``'s placed layout under the derivative's
settings and failed on the utilization (53.3% against 65 +- 2%), the frozen
outline, the grid pair's east edge and both register files' places, five
of 95 items, so its new items are seen to fail.

The stage windows are 38.1 to 98.9 ps at 889 ps. The ten worst endpoints
have +17.8 to +20.2 ps of skew in their favour, all in the statistics
multiplier, whose operands are clocked one tree buffer early. The eleventh
(``u_pixel.s4_p2[5]`` to ``u_pixel.s5_gain[14]``, 45.1 ps) has -19.0 ps
against it, 0.5 ps behind the tenth. ``make clock-latency`` gives ``clk``'s
registers at SS a mean of 177.1 ps and a spread of 43.2 ps; 466 buffers
drive the clock nets. The rtl check leaves 554 of 29,103 compare points on
random cycles (``ltm``: 553).

The run's files have these sha256, which the release run must rebuild:

=========================  ====================================================================
File                       sha256
=========================  ====================================================================
``1_synth.v``              ``ccbed0b7baff46c8deac7d3e32ab13340e806edbe676a5f92a8fddd9948b1e20``
``10_route_detail.odb``    ``74fb37abf787e0c10648319b034674e5d5c527a1740d28b95aa50680264a4d4d``
``final.def``              ``59a61a116f1c03e3097a72958c35426a3650e2185c090d2dc014180de01e2133``
``final.v``                ``71a4d493ae44ee15cbc1480ec69a4a05fbf4dab2f5e4eab1ace46b73d636bd20``
``final.gds``              ``d38f48a69e949e5f9192a3fdaa58add5b355a0a20d3a359950b20a2351fe2de4``
=========================  ====================================================================

Not done
--------

The second layout's setup, hold and power at sign-off were not taken. The
placement at 0.75 was not routed. The release run on a clean clone follows
(run r30).
