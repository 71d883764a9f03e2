Run r36: release 1.7
====================

Run r36 is the release run of commit ``862ef20``: a clean clone beside the
locked files, ``build/`` pointing at an empty folder, then ``make signoff
SIGNOFF_FLAGS=--release``, ``make handoff`` for each block, ``make
handoff-merge`` and ``make power`` for each block, at the pinned thread
counts (four, eight for detailed routing). It built the three blocks from
``rtl/`` by the whole flow and judged ``ltm`` under both configurations and
each derivative under its own, each with the lock, its ``[frozen]`` table
against release 1.3's pin DEF, its goals and its record (run r27 for
``ltm``, r35 for ``ltm_compact``, r32 for ``ltm_wide``). The flows, the
four sign-off runs and the own checks took 61 minutes (3,680 s), the three
hand-offs 1.4, 2.5 and 2.8 minutes, and the merge 21 seconds.

Release 1.7 changes ``ltm_compact`` alone: one VSS strap on M6 under the
north core edge, laid after detailed placement, and twelve balanced paths
(run r35), which close finding L2 of the review table.

Sign-off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ltm: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS ltm_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       2 of 2 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 111 s
            note: not a full proof: 557 of 29103 compare points rest on 20000 random cycles
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ltm_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 92 s
            note: not a full proof: 556 of 29091 compare points rest on 20000 random cycles
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ltm_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``equiv`` check of ``ltm`` gave the same note (553 of 29,103 points on
random cycles) under both configurations.

Own checks and hand-off on the same databases:

====================================  ==================  ==================  ==================
Check                                 ``ltm``             ``ltm_compact``     ``ltm_wide``
====================================  ==================  ==================  ==================
check_floorplan                       96 passed           96 passed           90 passed
scan_shift, reset_x, netlist_latency  28, 42, 5 passed    28, 42, 5 passed    28, 42, 5 passed
stages, each grade                    138 passed          138 passed          138 passed
Skew of the ten worst                 +13.6 to +20.5 ps   +17.9 to +21.1 ps   +8.2 to +10.7 ps
hold buffers (and clock buffers)      14 passed           14 passed           14 passed
clock-latency, ``clk`` spread         53.8 ps             49.5 ps             52.2 ps
``make power``, sum equals sign-off   22.933 mW           22.827 mW           22.660 mW
``make handoff``                      15 files passed     13 files passed     13 files passed
====================================  ==================  ==================  ==================

::

    handoff ss: worst setup slack 17.3 ps, worst hold slack 23.1 ps
    handoff tt: worst setup slack 223.7 ps, worst hold slack 12.9 ps
    handoff ff: worst setup slack 317.3 ps, worst hold slack 8.2 ps
    handoff: 13 files in build/ltm_compact/handoff, every check passed
    handoff merge: 332 cell names, 234 defined in more than one block, 0 of them with different content
    handoff merge: 3 blocks merge without a clash, 21 s

Second build
------------

Run r35 built ``ltm_compact``'s layout from the same committed settings in
the working folder. Every file that the release is held to has the same
sha256 in this run:

=========================  ====================================================================
File                       sha256 of ``ltm_compact`` (runs r35 and r36)
=========================  ====================================================================
``1_synth.v``              ``ccbed0b7baff46c8deac7d3e32ab13340e806edbe676a5f92a8fddd9948b1e20``
``10_route_detail.odb``    ``e25ff238378afcd0e60700bf53ba41c4c18a3c72a67769af54a3223298ad8680``
``final.def``              ``c33061b6fc1923b8346e83d9922fd2bbf92675cbcec26e716ba4b3b2953490a0``
``final.v``                ``1e5a88f1bf7e30826c8069bca689d23cfe7027ff972d3d436145badf9f7cde44``
``final.gds``              ``3fbec8d1f90fc447c6590dbbb59d6164566b913d1a8f7695a88d6f6e2bfb63e7``
=========================  ====================================================================

The synthesis is run r29's. ``ltm``'s five files have run r28's sha256
(``a551a4ff``, ``20014926``, ``d8934069``, ``626ee693``, ``0becc89a``) and
``ltm_wide``'s run r32's (``536f19b2``, ``0390de0f``, ``98662a96``,
``60d701ec``, ``70c03149``), as ``runs/r30_release.rst`` and
``runs/r33_release.rst`` give them in full. The 13 hand-off files of
``ltm_compact`` have the same sha256 as those that ``make handoff`` wrote
from run r35's database. ``ltm.lef`` keeps release 1.3's sha256
(``1770a221…``). ``ltm_compact.lef`` (``9f9c190d…``) equals the LEF that
release 1.6's layout of ``ltm_compact`` gives, rebuilt in the working
folder from that release's settings (its five files had run r29's sha256);
its other twelve views differ, as the layout does.

The derivative, before and after
--------------------------------

At 889 ps, from the sign-off reports, own checks and ``make power``:

=====================================  ====================  ====================
Figure                                 ``ltm_compact`` 1.5   ``ltm_compact`` 1.7
=====================================  ====================  ====================
Static drop, VDD and VSS               0.99% and 1.40%       0.98% and 0.87%
Setup slack, SS                        +45.0 ps              +25.9 ps
Hold slack, worst corner               +8.1 ps (FF)          +8.2 ps (FF)
Stage windows                          38.1 to 98.9 ps       17.3 to 90.6 ps
Skew of the ten worst                  +17.8 to +20.2 ps     +17.9 to +21.1 ps
``clk`` at SS, mean and spread         177.1 and 43.2 ps     178.7 and 49.5 ps
Hold buffers, clock buffers            1,073 and 466         1,114 and 466
Placed cells                           40,378                40,421
SLVT share                             7.2%                  7.5%
Wire length                            201,930 um            201,130 um
Power: clock buffers                   1.911 mW              1.909 mW
Power: hold buffers                    0.095 mW              0.097 mW
Power: logic                           1.790 mW              1.811 mW
Power on the workload                  22.814 mW             22.827 mW
=====================================  ====================  ====================

``ltm`` (1.4) and ``ltm_wide`` (1.6) are as in run r33's table.

CI
--

``.ci/run`` on a clean clone of ``99a6808``, the commit with this record,
with an empty home passed 29 of 29 checks, installs included, in 20 minutes
(1,219 s summed over the checks).

Not checked
-----------

* The second build of each block ran in the same machine and tools as the
  first. No other machine built them.
* No chip-level library was built from the hand-off views; ``make
  handoff-merge`` merged the three GDS.
* The figures of the memories rest on typical-only views and the assumed
  power, so power and drop are estimates.
