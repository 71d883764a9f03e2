Concarneau-LTM runs
===================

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
r29    ``ltm_compact``, --record            GDS         +45.0      0        +8.1        0         0      165.2 x 110.2     40,378
r30    release 1.5, ``ltm``, --release      GDS         +30.0 *    0        +5.3        0         0      182.8 x 122.0     41,684
r30    release 1.5, ``ltm_compact``         GDS         +45.0      0        +8.1        0         0      165.2 x 110.2     40,378
r31    ``ltm_compact``, M6 offset 1.62      GDS         +41.1      0        +7.7        0         --     165.2 x 110.2     40,419
r32    ``ltm_wide``, --record               GDS         +36.1      0        +7.7        0         0      182.8 x 122.0     40,426
r33    release 1.6, ``ltm``, --release      GDS         +30.0 *    0        +5.3        0         0      182.8 x 122.0     41,684
r33    release 1.6, ``ltm_compact``         GDS         +45.0      0        +8.1        0         0      165.2 x 110.2     40,378
r33    release 1.6, ``ltm_wide``            GDS         +36.1      0        +7.7        0         0      182.8 x 122.0     40,426
r34    ``ltm_compact``, VSS strap added     GDS         +42.2      0        +8.1        0         --     165.2 x 110.2     40,396
r35    ``ltm_compact``, strap, twelve       GDS         +25.9      0        +8.2        0         0      165.2 x 110.2     40,421
       balanced paths, --record
r36    release 1.7, ``ltm``, --release      GDS         +30.0 *    0        +5.3        0         0      182.8 x 122.0     41,684
r36    release 1.7, ``ltm_compact``         GDS         +25.9      0        +8.2        0         0      165.2 x 110.2     40,421
r36    release 1.7, ``ltm_wide``            GDS         +36.1      0        +7.7        0         0      182.8 x 122.0     40,426
r37    reset copies, ``ltm``, --record      GDS         +43.1 *    0        +5.0        0         0      182.8 x 122.0     41,334
r37    reset copies, ``ltm_compact``        GDS         +52.8      0        +5.3        0         0      165.2 x 110.2     39,940
r37    reset copies, ``ltm_wide``           GDS         +68.0      0        +6.7        0         0      182.8 x 122.0     40,721
r38    release 1.8, ``ltm``, --release      GDS         +43.1 *    0        +5.0        0         0      182.8 x 122.0     41,334
r38    release 1.8, ``ltm_compact``         GDS         +52.8      0        +5.3        0         0      165.2 x 110.2     39,940
r38    release 1.8, ``ltm_wide``            GDS         +68.0      0        +6.7        0         0      182.8 x 122.0     40,721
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
* ``r29_compact_derivative.rst``
* ``r30_release.rst``
* ``r31_compact_findings.rst``
* ``r32_wide_derivative.rst``
* ``r33_release.rst``
* ``r34_compact_grid_after_placement.rst``
* ``r35_compact_strap_twelve_paths.rst``
* ``r36_release.rst``
* ``r37_reset_copies.rst``
* ``r38_release.rst``

Slack marked * is at 800 ps, the 1.25 GHz grade's period; the others are at
889 ps. Runs r17 and r18 have +133.3 ps at 889 ps, r20 +135.1 ps, r21, r22
and r23 +134.1 ps, r24 +133.9 ps, r25 +134.3 ps, r26 +115.7 ps, r27, r28,
r30, r33 and r36 +119.0 ps, r37 and r38 +132.1 ps. For r14 the row gives trial C at global route. Run
r31's row is its layout with the proposed grid, judged by ``layout``,
``timing`` and ``lvs`` only, and r34's by those with ``power`` and ``ir``, so
their decks did not run. Run r19's figures are the flow's, from its ECO stage, since
only the sign-off's power item ran; its DRC deck did not run, and the
router left no marker.

``signoff.csv`` holds the main figures of r37 under all four
configurations, ``ltm``, ``ltm_1250``, ``ltm_compact`` and ``ltm_wide``,
which later sign-off runs are held to. Runs r29 and
later are of a derivative where the row names it. The
overflow of runs r24 and r25 is that of the ECO's incremental global route,
which reported no congestion.

``runs/layout_small.png``, the README's picture, is written by
``scripts/small_picture.sh`` from ``runs/layout.png`` at 800 pixels wide.
Write it again with ``make readme-picture`` whenever ``runs/layout.png``
changes. ``runs/layout.png``, ``runs/layout_compact.png`` and
``runs/layout_wide.png`` are ``build/BLOCK/final.png`` of run r37 for
``ltm``, ``ltm_compact`` and ``ltm_wide``.

Releases
--------

Each release is built from its own commit. The commits of releases 1.8,
1.7 and 1.6 build ``ltm``, ``ltm_compact`` and ``ltm_wide`` into
``build/BLOCK``, each by the whole flow from ``rtl/``, and release 1.5's
commit the first two. Release 1.4's commit builds its layout by the whole flow from ``rtl/`` into ``build/ltm``. Release 1.3's
commit builds release 1.2.1's layout from its own ``rtl/`` and ``flow/``
into ``build/base`` and makes the functional ECO on it into
``build/ltm_eco``. The commits of releases 1.2.1 and 1.2 build their own
layouts. Each commit carries the ``runs/signoff.csv`` that its release run
compares with.

To rebuild a release to its own record, clone the repository beside the
locked limits, check out the release's commit and point ``build/`` at an
empty folder. Copy every locked file into the clone at its own path without
committing it, and run the release run and the hand-off. For release 1.0:

.. code-block:: sh

    git checkout 116f39c
    make signoff SIGNOFF_FLAGS=--release
    make handoff

For releases 1.6 to 1.8, hand off every block and merge them:

.. code-block:: sh

    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make handoff BLOCK=ltm_compact
    make handoff BLOCK=ltm_wide
    make handoff-merge

The commits of releases 1.6 to 1.8 hold every locked file, so nothing is copied. Release
1.5's commit lacks only ``signoff/ltm_wide.limits.toml``, which the lock
gained with release 1.6, and the commits of releases 1.2 to 1.4 also
``signoff/ltm_compact.limits.toml``, which it gained with release 1.5
(``git checkout 779fd5b`` for release 1.3). Releases 1.0 and 1.1 predate the locked limits of the
1.25 GHz grade as well. Signed off as committed beside the locked files that
added that grade, each of them failed the lock item and that alone, and its
figures matched its own ``runs/signoff.csv`` (runs r15 and r16). The copy
adds only limits files that no configuration of those commits reads, so
the lock item then passes and every other check is as in the release run.
That is inferred, since runs r15 and r16 repeated only the lock check after
the copy, and no older release was signed off beside the lock of release
1.5.

Closed in release 1.4
---------------------

* ``rtl/`` holds release 1.3's function in the files that own the logic,
  and ``design.json`` and both configurations name it. The ECO's patch and
  scripts and ``make base`` left the tree, and earlier releases are built
  from their own commits (section Releases).
* ``files.synth`` is the layout's own synthesis, and ``equiv`` decides
  every point in both grades.
* Placed cells are 41,684. The growth of release 1.3's whole flow (1,158
  cells) lay in the solver's tone and strength lookups, which synthesis had
  built from a summed index as two whole tables. They now decode the bin
  and the lookup step (``scripts/synth_units.py``, run r26).
* The shift hold of ``scan_in[0]`` is met. The layout tool timed an input
  delay's reference 16 ps later than sign-off, and the route stage now
  measures that difference and adds it to every port path
  (*Concarneau-LTM floorplan*, Clock tree and routing).
* Hold buffers are 1,150 and clock buffers 466. The route stage's clock
  balance may no longer shorten a hold path below zero or add a clock
  buffer past 466.
* ``clk``'s register spread at SS is 53.8 ps, and the ten worst paths at
  both clocks have their skew in their favour. The ECO stage tunes the
  clock tree by threshold voltage on the extracted wires (run r27).
* The sign-off bench replays both phase runs again, with merged runs. New
  cases set FREEZE with UPDATE on each side of the copy step and judge each
  reset by the next frames (``freeze_update``, ``freeze_resets``).
