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

``signoff.csv`` holds the main figures of r10, which later sign-off runs are
held to.
