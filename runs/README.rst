Runs
====

Each row is a layout or sign-off run that decided something. Slack is at the
slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner for hold,
after the stage named, with 5% derates and the specification's uncertainty.
Overflow is the global router's, DRC counts the router's markers and the
deck's markers outside the classes that stock blocks break. The record of
each run says what failed and what followed.

=====  ===================================  ==========  =========  =======  ==========  ========  =====  ================  ============
Run    What                                 Stage       WNS ps     TNS ps   Hold ps     Overflow  DRC    Core um           Cells
=====  ===================================  ==========  =========  =======  ==========  ========  =====  ================  ============
r01    trial netlist through placement      placement   +13.9      0        not timed   0         --     192.8 x 128.5     38,088
r02    first routed layout, full sign-off   GDS         +34.3      0        +4.5        0         0      181.1 x 121.0     41,357
r03    clean build, sign-off pass           GDS         +33.6      0        +5.6        0         0      182.8 x 122.0     44,696
r04    frozen outline, make signoff         GDS         +33.6      0        +5.6        0         0      182.8 x 122.0     44,696
r05    stage table of every unit            route       +25.7      0        +10.1       0         0      182.8 x 122.0     44,730
r06    scan chains by clock branch          route       +27.3      0        +10.1       0         0      182.8 x 122.0     41,808
r07    updated limits, make signoff         GDS         +33.5      0        +9.9        0         0      182.8 x 122.0     42,536
r08    memories at the register mean        GDS         +45.3      0        +9.8        0         0      182.8 x 122.0     41,376
r09    release 1.0, make signoff --release  GDS         +45.3      0        +9.8        0         0      182.8 x 122.0     41,376
r10    gated memory clocks, --record        GDS         +32.8      0        +2.3        0         0      182.8 x 122.0     41,085
r11    release 1.1, make signoff --release  GDS         +32.8      0        +2.3        0         0      182.8 x 122.0     41,085
r12    release 1.0 rebuilt, --release       GDS         +45.3      0        +9.8        0         0      182.8 x 122.0     41,376
r13    first layout at 800 ps               GDS         +41.7 *    0        +2.3        0         0      182.8 x 122.0     42,211
r14    clock tree and placement trials      route       +36.3 *    0        +12.0       0         --     182.8 x 122.0     --
r15    release 1.1 beside today's lock      GDS         +32.8      0        +2.3        0         0      182.8 x 122.0     41,085
r16    release 1.0 beside today's lock      GDS         +45.3      0        +9.8        0         0      182.8 x 122.0     41,376
r17    both grades, --record                GDS         +44.3 *    0        +2.9        0         0      182.8 x 122.0     42,239
r18    release 1.2, --release, both grades  GDS         +44.3 *    0        +2.9        0         0      182.8 x 122.0     42,239
r19    clock balance on the global routes   GDS         +38.7 *    0        +3.2        0         --     182.8 x 122.0     42,374
r20    power recovery, --record             GDS         +46.1 *    0        +2.9        0         0      182.8 x 122.0     42,374
r21    balance and recovery, --record       GDS         +45.1 *    0        +2.9        0         0      182.8 x 122.0     42,374
r22    release 1.2.1, --release, both       GDS         +45.1 *    0        +2.9        0         0      182.8 x 122.0     42,374
r23    1.2.1 rebuilt after a restart        GDS         +45.1 *    0        +2.9        0         0      182.8 x 122.0     42,374
r24    1.3 functional ECO, --record         GDS         +44.9 *    0        +3.6        0         0      182.8 x 122.0     42,397
r25    release 1.3, --release, both         GDS         +45.3 *    0        +4.2        0         0      182.8 x 122.0     42,397
r26    whole flow of 1.3's function         GDS         +26.7 *    0        +7.6        0         0      182.8 x 122.0     41,684
r27    clock tuning by Vt, --record         GDS         +30.0 *    0        +5.3        0         0      182.8 x 122.0     41,684
r28    release 1.4, --release, both         GDS         +30.0 *    0        +5.3        0         0      182.8 x 122.0     41,684
=====  ===================================  ==========  =========  =======  ==========  ========  =====  ================  ============

Records:

* ``r01_trial_placement.rst``
* ``r02_first_signoff.rst``
* ``r03_signoff_pass.rst``
* ``r04_frozen_signoff.rst``
* ``r05_stage_table.rst``
* ``r06_hold_buffers.rst``
* ``r07_signoff.rst``
* ``r08_signoff.rst``
* ``r09_release.rst``
* ``r10_signoff.rst``
* ``r11_release.rst``
* ``r12_release_1_0_rebuilt.rst``
* ``r13_first_800ps.rst``
* ``r14_clock_and_placement_trials.rst``
* ``r15_older_releases_beside_lock.rst`` (r15 and r16)
* ``r17_signoff.rst``
* ``r18_release.rst``
* ``r19_clock_balance.rst``
* ``r20_power_recovery.rst``
* ``r21_signoff.rst``
* ``r22_release.rst``
* ``r23_rebuild.rst``
* ``r24_freeze_eco.rst``
* ``r25_release.rst``
* ``r26_whole_flow.rst``
* ``r27_release_candidate.rst``
* ``r28_release.rst``

Slack marked * is at 800 ps, the 1.25 GHz grade's period; the others are at
889 ps. Runs r17 and r18 have +133.3 ps at 889 ps, r20 +135.1 ps, r21, r22
and r23 +134.1 ps, r24 +133.9 ps, r25 +134.3 ps, r26 +115.7 ps, r27 and r28 +119.0 ps. For r14 the row gives trial C at
global route. Run r19's figures are the flow's, from its ECO stage, since
only the sign-off's power item ran; its DRC deck did not run, and the
router left no marker.

``signoff.csv`` holds the main figures of r27 under both configurations,
``ltm`` and ``ltm_1250``, which later sign-off runs are held to. The
overflow of runs r24 and r25 is that of the ECO's incremental global route,
which reported no congestion.
