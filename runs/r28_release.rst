Run r28: release 1.4
====================

Run r28 is the release run of commit ``9d0e152``: a clean clone beside the
locked files, ``build/`` pointing at an empty folder, then ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff`` at the pinned thread counts
(four, eight for detailed routing). It built the layout from ``rtl/`` by
the whole flow and judged it under both configurations with the lock, the
``[frozen]`` table against release 1.3's pins and outline, the goals and
run r27's record. It took 30 (26 for the flow and sign-off, 4 for the hand-off) minutes.

Sign-off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  rtl          7 of 7 items passed, 485 s
            note: not a full proof: 553 of 29103 compare points rest on 20000 random cycles
    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ltm: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ltm_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks and hand-off on the same database::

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

Second build
------------

Run r27 built the layout from the same committed files in the working
folder. Every file that a release is held to has the same sha256 in both:

=========================  ====================================================================
File                       sha256 (runs r27 and r28)
=========================  ====================================================================
``1_synth.v``              ``a551a4ff5eb2817b203bb520c7cd47264951678e497b46b5ec34ff6cef85ff54``
``10_route_detail.odb``    ``20014926361efdc31c7eab264dbad602f08752f2df01fe50aecec90ca4f231bd``
``final.def``              ``d8934069ada1d7ac582a1ad70b7828bb8a803371888378780e7969eb3c641d7b``
``final.v``                ``626ee693c6dcbd3710adfab968308b3b7c11df17a6b01f680ac026ffeb1d3092``
``final.gds``              ``0becc89a4876becf56a7ac4833e5cd9ba7af40bcad7ded1b55d3692f5d360327``
``handoff/ltm.lef``        ``1770a221e67db268ac5dc6efcec10219a75a1ea37a2821c986495a4ed6306c57``,
                           also release 1.3's (run r25)
=========================  ====================================================================

Release 1.3 against release 1.4
-------------------------------

==================================  ======================  ======================  ======================  ======================
Figure                              1.3 at 1.125 GHz (r25)  1.4 at 1.125 GHz (r28)  1.3 at 1.25 GHz (r25)   1.4 at 1.25 GHz (r28)
==================================  ======================  ======================  ======================  ======================
Setup slack, SS                     +134.3 ps               +119.0 ps               +45.3 ps                +30.0 ps
Hold slack, worst corner            +4.2 ps (shift, FF)     +5.3 ps (FF, both       +4.2 ps                 +5.3 ps (FF, both
                                                            modes)                                          modes)
Stage windows                       127.8 to 183.2 ps       110.5 to 152.5 ps       38.8 to 94.2 ps         21.5 to 63.5 ps
Skew of the ten worst               -5.8 to +1.0 ps         +13.6 to +20.5 ps       -5.8 to +1.0 ps         +13.6 to +20.5 ps
Power on the workload               23.072 mW               22.933 mW               23.967 mW               23.815 mW
Static drop, VDD and VSS            1.02% and 1.01%         0.86% and 0.75%         1.13% and 1.11%         0.93% and 0.81%
Placed cells (synthesized)          42,397 (38,601)         41,684 (37,977)         same layout             same layout
Hold buffers, clock buffers         1,364 and 466           1,150 and 466           same layout             same layout
``clk`` registers at SS, mean and   186.8 and 60.9 ps       187.6 and 53.8 ps       same layout             same layout
spread
SLVT share                          12.5%                   10.8%                   same layout             same layout
Pixel latency, solver cycles        8, 22,110               8, 22,110               8, 22,110               8, 22,110
Coverage, lines and branches        99.8% and 98.6%         99.8% and 98.7%         99.8% and 98.6%         99.8% and 98.7%
Mutants, all and control            27 of 30, 18 of 20      27 of 30, 18 of 20      27 of 30, 18 of 20      27 of 30, 18 of 20
Sign-off checks passed              30                      30                      30                      30
==================================  ======================  ======================  ======================  ======================

The rtl check of both grades leaves 553 of 29,103 compare points on random
cycles, against release 1.3's 550; ``equiv`` decides every point against
the layout's own synthesis, where release 1.3's was proven against a
netlist made by the same patch.

The function is release 1.3's, and the abstract too: the LEF has release
1.3's sha256 (``1770a221…``), and ``[frozen]`` passed ports, pins, pin
order and outline against ``signoff/ltm_release_1_3.def``. Every other
view is written anew from the new layout.

What changed, and why, is in runs r26 (synthesis, port hold, the guarded
balance) and r27 (clock tuning by threshold voltage).

Continuous integration
----------------------

``.ci/run`` passed 13 of 13 checks, its installs included, on a clean
clone of ``4abc6f4`` (this record's commit, which changes only records and
documents after the release commit) in 12 minutes.

Not checked
-----------

The open items of the README's Status hold for this release: two FREEZE
mutants fail by register reads alone, no case puts a FREEZE request inside
the drain, the eleventh worst path at 800 ps keeps -13.8 ps of skew, and
the carried-over items on memory views, the design-rule deck's sampled
windows, the mutant check's clock gate survivors, the clock gate checks'
gaps and the timing views' reset exceptions.
