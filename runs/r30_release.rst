Run r30: release 1.5
====================

Run r30 is the release run of commit ``b1dd9d6``: a clean clone beside the
locked files, ``build/`` pointing at an empty folder, then ``make signoff
SIGNOFF_FLAGS=--release``, ``make handoff`` and ``make handoff
BLOCK=ltm_compact`` at the pinned thread counts (four, eight for detailed
routing). It built both blocks from ``rtl/`` by the whole flow and judged
``ltm`` under both configurations and ``ltm_compact`` under its own, each
with the lock, its ``[frozen]`` table against release 1.3's pin DEF, its
goals and its record (run r27 for ``ltm``, run r29 for ``ltm_compact``).
The flows, the three sign-off runs and the own checks took 39 minutes, and
the two hand-offs about a minute each.

Sign-off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ltm: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ltm_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       2 of 2 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 85 s
    PASS  rtl          7 of 7 items passed, 387 s
            note: not a full proof: 554 of 29103 compare points rest on 20000 random cycles
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ltm_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks and hand-off on the same databases, ``ltm`` first::

    check_floorplan: 95 passed, 0 failed
    scan_shift: 28 passed, 0 failed
    reset_x: 42 passed, 0 failed
    netlist_latency: 5 passed, 0 failed
    stages: 137 passed, 0 failed (31 arithmetic stages in the window check), both grades
    hold buffers: 8 passed, 0 failed (1,150)
    handoff ss: worst setup slack 110.5 ps, worst hold slack 15.9 ps
    handoff tt: worst setup slack 287.0 ps, worst hold slack 9.5 ps
    handoff ff: worst setup slack 357.2 ps, worst hold slack 5.6 ps
    handoff: 15 files in build/ltm/handoff, every check passed

    check_floorplan: 95 passed, 0 failed
    scan_shift: 28 passed, 0 failed
    reset_x: 42 passed, 0 failed
    netlist_latency: 5 passed, 0 failed
    stages: 137 passed, 0 failed (31 arithmetic stages in the window check)
    hold buffers: 8 passed, 0 failed (1,073)
    handoff ss: worst setup slack 38.1 ps, worst hold slack 21.6 ps
    handoff tt: worst setup slack 243.0 ps, worst hold slack 12.9 ps
    handoff ff: worst setup slack 329.7 ps, worst hold slack 8.2 ps
    handoff: 13 files in build/ltm_compact/handoff, every check passed

Second build
------------

Runs r27 and r29 built the same layouts from the same committed files in
the working folder. Every file that the release is held to has the same
sha256 in both builds:

=========================  ====================================================================
File                       sha256 of ``ltm`` (runs r27, r28 and r30)
=========================  ====================================================================
``1_synth.v``              ``a551a4ff5eb2817b203bb520c7cd47264951678e497b46b5ec34ff6cef85ff54``
``10_route_detail.odb``    ``20014926361efdc31c7eab264dbad602f08752f2df01fe50aecec90ca4f231bd``
``final.def``              ``d8934069ada1d7ac582a1ad70b7828bb8a803371888378780e7969eb3c641d7b``
``final.v``                ``626ee693c6dcbd3710adfab968308b3b7c11df17a6b01f680ac026ffeb1d3092``
``final.gds``              ``0becc89a4876becf56a7ac4833e5cd9ba7af40bcad7ded1b55d3692f5d360327``
=========================  ====================================================================

=========================  ====================================================================
File                       sha256 of ``ltm_compact`` (runs r29 and r30)
=========================  ====================================================================
``1_synth.v``              ``ccbed0b7baff46c8deac7d3e32ab13340e806edbe676a5f92a8fddd9948b1e20``
``10_route_detail.odb``    ``74fb37abf787e0c10648319b034674e5d5c527a1740d28b95aa50680264a4d4d``
``final.def``              ``59a61a116f1c03e3097a72958c35426a3650e2185c090d2dc014180de01e2133``
``final.v``                ``71a4d493ae44ee15cbc1480ec69a4a05fbf4dab2f5e4eab1ace46b73d636bd20``
``final.gds``              ``d38f48a69e949e5f9192a3fdaa58add5b355a0a20d3a359950b20a2351fe2de4``
=========================  ====================================================================

``ltm`` is release 1.4 unchanged, and its ``handoff/ltm.lef`` has release
1.3's sha256 (``1770a221…``). The derivative's LEF
(``6e6b8920663bc848442063598f3885d06937210a921b82ca3358268b4b017ae4``) has
the same 183 pins, of other positions and size.

Release 1.4 against the derivative
----------------------------------

Both at 889 ps, from run r30's sign-off reports, own checks and ``make
power`` on each database.

=====================================  ==========================  ==========================
Figure                                 ``ltm`` (release 1.4)       ``ltm_compact``
=====================================  ==========================  ==========================
Die                                    187.164 x 126.360 um,       169.560 x 114.480 um,
                                       23,650 um2                  19,411 um2
Core                                   182.844 x 122.040 um,       165.240 x 110.160 um,
                                       22,314 um2                  18,203 um2
Utilization at the floorplan           53.3%                       65.0%
Standard cells after routing           6,877 um2                   6,769 um2
Cells and macros over core, routed     58.3%                       70.9%
Cells over the rows beside the macros  42.5%                       56.1%
Wire length                            233,391 um                  201,930 um
Setup slack, SS                        +119.0 ps                   +45.0 ps
Hold slack, worst corner               +5.3 ps (FF, both modes)    +8.1 ps (FF, both modes)
Stage windows                          110.5 to 152.5 ps           38.1 to 98.9 ps
Skew of the ten worst                  +13.6 to +20.5 ps           +17.8 to +20.2 ps
``clk`` at SS, mean and spread         187.6 and 53.8 ps           177.1 and 43.2 ps
Hold buffers, clock buffers            1,150 and 466               1,073 and 466
Placed cells (synthesized)             41,684 (37,977)             40,378 (37,084)
SLVT share                             10.8%                       7.2%
Static drop, VDD and VSS               0.86% and 0.75%             0.99% and 1.40%
Power: SRAMs                           0.812 mW                    0.811 mW
Power: register files                  1.270 mW                    1.269 mW
Power: flip-flops                      2.636 mW                    2.625 mW
Power: clock buffers                   1.807 mW                    1.911 mW
Power: clock gates                     0.307 mW                    0.313 mW
Power: hold buffers                    0.086 mW                    0.095 mW
Power: logic                           2.016 mW                    1.790 mW
Power: assumed memory power            14.000 mW                   14.000 mW
Power on the workload                  22.933 mW                   22.814 mW
Pixel latency, solver cycles           8, 22,110                   8, 22,110
Coverage, lines and branches           99.8% and 98.7%             99.8% and 98.7%
Mutants, all and control               27 of 30, 18 of 20          27 of 30, 18 of 20
Sign-off checks passed                 30                          30
=====================================  ==========================  ==========================

The derivative's synthesis at 889 ps has 893 fewer cells and 56 um2 less
standard cell area than release 1.4's at 800 ps, and its logic, with 13%
less wire, takes 0.226 mW less. Its clock buffers take 0.104 mW more with
the same count of 466, 0.091 mW of it in the buffers' internal power
(0.641 against 0.732 mW). The buffers' sizes and input slews were not
compared, so the cause is not known. The
rest is the same within 0.011 mW.

The ``ltm`` figures are run r28's and r27's, equal to the microwatt and
the tenth of a picosecond, since the layout is the same. The rtl check
leaves 553 of 29,103 compare points on random cycles in ``ltm`` and 554 in
``ltm_compact``; ``equiv`` decides every point of both against each
layout's own synthesis.

Continuous integration
----------------------

``.ci/run`` passed 20 of 20 checks, its installs included, on a clean
clone of ``6031808`` (this record's first commit, which changes only
records and documents after the release commit) in 14 minutes. The
derivative's seven checks, synthesis to the floorplan and Vt checks, took
two minutes of it, most of them in its early sign-off.

Not checked
-----------

The open items of the README's Status hold for this release. For
``ltm_compact`` the eleventh worst endpoint (45.1 ps) has -19.0 ps of skew
against it, 0.5 ps behind the tenth, and it is signed off at 1.125 GHz
only.
