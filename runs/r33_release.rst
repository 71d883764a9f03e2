Run r33: release 1.6
====================

Run r33 is the release run of commit ``92544ae``: a clean clone beside the
locked files, ``build/`` pointing at an empty folder, then ``make signoff
SIGNOFF_FLAGS=--release``, ``make handoff`` for each block and ``make
handoff-merge`` at the pinned thread counts (four, eight for detailed
routing). It built the three blocks from ``rtl/`` by the whole flow and
judged ``ltm`` under both configurations and each derivative under its own,
each with the lock, its ``[frozen]`` table against release 1.3's pin DEF,
its goals and its record (run r27 for ``ltm``, r29 for ``ltm_compact``, r32
for ``ltm_wide``). The flows, the four sign-off runs and the own checks
took 59 minutes, the three hand-offs 1.5, 2.3 and 2.6 minutes, and the
merge 18 seconds.

Two earlier tries of commit ``a9a9459`` did not finish. The first stopped
when the machine's build disk filled up. In the second, ``ltm``,
``ltm_1250`` and ``ltm_compact`` passed as below, but ``ltm_wide``'s
floorplan stopped::

    Error: 2_floorplan.tcl, 103 floorplan: expected one fakeram7_256x256 under u_mv, found 0

``make signoff`` runs a sub-make for each block, and the design description
that the first sub-make exported (``design.json``) was kept by
``ltm_wide``'s through ``?=``, so it was synthesized without its define.
Commit ``92544ae`` sets the description from ``BLOCK`` alone. The layouts
of ``ltm`` and ``ltm_compact`` had the same sha256 in that try as here.

Sign-off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ltm: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS ltm_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       2 of 2 items passed, 68 s
    SIGNOFF PASS ltm_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 98 s
            note: not a full proof: 556 of 29091 compare points rest on 20000 random cycles
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ltm_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks and hand-off on the same databases:

====================================  ==================  ==================  ==================
Check                                 ``ltm``             ``ltm_compact``     ``ltm_wide``
====================================  ==================  ==================  ==================
check_floorplan                       96 passed           96 passed           90 passed
scan_shift, reset_x, netlist_latency  28, 42, 5 passed    28, 42, 5 passed    28, 42, 5 passed
stages, each grade                    138 passed          138 passed          138 passed
Skew of the ten worst                 +13.6 to +20.5 ps   +17.8 to +20.2 ps   +8.2 to +10.7 ps
hold buffers (and clock buffers)      14 passed           14 passed           14 passed
clock-latency, ``clk`` spread         53.8 ps             43.2 ps             52.2 ps
``make power``, sum equals sign-off   22.933 mW           22.814 mW           22.660 mW
``make handoff``                      15 files passed     13 files passed     13 files passed
====================================  ==================  ==================  ==================

::

    handoff ss: worst setup slack 28.7 ps, worst hold slack 17.7 ps
    handoff tt: worst setup slack 223.9 ps, worst hold slack 12.5 ps
    handoff ff: worst setup slack 312.3 ps, worst hold slack 7.4 ps
    handoff: 13 files in build/ltm_wide/handoff, every check passed
    handoff merge: 325 cell names, 222 defined in more than one block, 0 of them with different content
    handoff merge: 3 blocks merge without a clash, 18 s

Second build
------------

Runs r28, r29 and r32 built the same layouts from the same committed files
in the working folder. Every file that the release is held to has the same
sha256 in this run:

=========================  ====================================================================
File                       sha256 of ``ltm_wide`` (runs r32 and r33)
=========================  ====================================================================
``1_synth.v``              ``536f19b2be3514a40dd19c59210b83271347969ff14f888fd0162df252c95049``
``10_route_detail.odb``    ``0390de0f6dbf8a69b69a78c808feaf00dad976c6ca03dd84e21b2e08c52531d9``
``final.def``              ``98662a9654b2c3b86323eae456f29d8f2ee99758e216b8a2f7890c5a7a609857``
``final.v``                ``60d701eca962170296f5ecdcfc7472406d9cfec2217c9efa154502ad780a3891``
``final.gds``              ``70c03149af73b28b6a4b80b03e34f4226395069706eccc73637b83534b115eb3``
=========================  ====================================================================

``ltm``'s five files have run r28's sha256 (``a551a4ff``, ``20014926``,
``d8934069``, ``626ee693``, ``0becc89a``) and ``ltm_compact``'s run r29's
(``ccbed0b7``, ``74fb37ab``, ``59a61a11``, ``71a4d493``, ``d38f48a6``), as
``runs/r30_release.rst`` gives them in full. Of ``ltm``'s hand-off, 13 of
15 files have release 1.5's sha256, the LEF among them (``1770a221…``,
release 1.3's). The two stage tables differ in the line of the ten worst
endpoints' skew, which the stage table has printed since release 1.5. The
11 views of ``ltm_compact`` written before their renaming equal release
1.5's, and the names check found the renamed views equal to them but for
the name lines. ``ltm_wide``'s LEF differs from ``ltm``'s in its three name
lines only.

The three blocks
----------------

All at 889 ps, from run r33's sign-off reports, own checks and ``make
power`` on each database. ``ltm`` is release 1.4's layout, closed at 800 ps.

=====================================  ====================  ====================  ====================
Figure                                 ``ltm`` (1.4)         ``ltm_compact``       ``ltm_wide``
                                                             (1.5)
=====================================  ====================  ====================  ====================
Die                                    187.164 x 126.360     169.560 x 114.480     187.164 x 126.360
                                       um, 23,650 um2        um, 19,411 um2        um, 23,650 um2
Macros                                 4 SRAMs, 2 register   4 SRAMs, 2 register   3 SRAMs (one
                                       files, 6,133 um2      files, 6,133 um2      256x256), 2
                                                                                   register files,
                                                                                   6,117 um2
Utilization at the floorplan           53.3%                 65.0%                 52.9%
Standard cells after routing           6,877 um2             6,769 um2             6,764 um2
Cells and macros over core, routed     58.3%                 70.9%                 57.7%
Wire length                            233,391 um            201,930 um            216,853 um
Setup slack, SS                        +119.0 ps             +45.0 ps              +36.1 ps
Hold slack, worst corner               +5.3 ps (FF)          +8.1 ps (FF)          +7.7 ps (FF)
Stage windows                          110.5 to 152.5 ps     38.1 to 98.9 ps       28.7 to 175.5 ps
Skew of the ten worst                  +13.6 to +20.5 ps     +17.8 to +20.2 ps     +8.2 to +10.7 ps
``clk`` at SS, mean and spread         187.6 and 53.8 ps     177.1 and 43.2 ps     185.7 and 52.2 ps
Hold buffers, clock buffers            1,150 and 466         1,073 and 466         1,044 and 466
Placed cells (synthesized)             41,684 (37,977)       40,378 (37,084)       40,426 (37,099)
SLVT share                             10.8%                 7.2%                  6.4%
Static drop, VDD and VSS               0.86% and 0.75%       0.99% and 1.40%       0.99% and 0.61%
Power: SRAMs                           0.811 mW              0.811 mW              0.641 mW
Power: register files                  1.270 mW              1.269 mW              1.270 mW
Power: flip-flops                      2.636 mW              2.625 mW              2.628 mW
Power: clock buffers                   1.807 mW              1.911 mW              1.948 mW
Power: clock gates                     0.307 mW              0.313 mW              0.285 mW
Power: hold buffers                    0.086 mW              0.095 mW              0.076 mW
Power: logic                           2.016 mW              1.790 mW              1.813 mW
Power: assumed memory power            14.000 mW             14.000 mW             14.000 mW
Power on the workload                  22.933 mW             22.814 mW             22.660 mW
Pixel latency, solver cycles           8, 22,110             8, 22,110             8, 22,110
Coverage, lines and branches           99.8% and 98.7%       99.8% and 98.7%       99.8% and 98.7%
Mutants, all and control               27 of 30, 18 of 20    27 of 30, 18 of 20    27 of 30, 18 of 20
Sign-off checks passed                 30 (both grades)      30                    30
=====================================  ====================  ====================  ====================

The power table gives the 256x256 SRAM the power of one 256x128 SRAM, so
the SRAM group of ``ltm_wide`` is 0.170 mW lower, and its clock gates, one
fewer, take 0.022 mW less. Its clock buffers take 0.141 mW more than
``ltm``'s, because 173 of them lie above every clock gate against 118
(run r32). The specification's assumed memory power is the same 14 mW in
all three.

CI
--

``.ci/run`` on a clean clone of ``92544ae`` with an empty home passed 29 of
29 checks, installs included, in 20 minutes (1,213 s). The derivative's
nine checks took 5.4 minutes, most of it its clock gate mutants (185 s) and
early sign-off (91 s).

Not checked
-----------

* The second build of each block ran in the same machine and tools as the
  first. No other machine built them.
* The hand-off's names check compares ``ltm_wide``'s renamed views with its
  signed-off views, and ``make handoff-merge`` the three GDS. No chip-level
  library was built from them.
* The figures of the memories rest on typical-only views and the assumed
  power, so power and drop are estimates.
