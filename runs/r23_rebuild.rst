r23: release 1.2.1's layout rebuilt after a machine restart
===========================================================

What was run
------------

Commit ``757e16d``, which differs from release 1.2.1 (``0b5a4cb``) only in
documents and run records, from a clean clone beside the locked limits with
``build/`` pointing at an empty folder, after a machine restart that left no
earlier build, with the sign-off command at version 1.6d::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The sign-off, with synthesis and the whole layout, took 29 minutes and the
hand-off 3; no other build ran in that folder. In a second clean clone of the
same commit, ``.ci/run`` ran beside it and passed 12 of 12 checks in 11
minutes.

Result
------

Both configurations judged the one layout; the lock was compared, nothing is
pending, and every recorded figure equals r21's (``runs/signoff.csv``)::

    PASS  lock         3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ltm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=38578 cell_area_um2=6975.8 power_mw=23.072 period_ns=0.889
    setup_slack_ns=0.13406 hold_slack_ns=0.002881
    PASS  lock         3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ltm_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=38578 cell_area_um2=6975.8 power_mw=23.966 period_ns=0.8
    setup_slack_ns=0.045056 hold_slack_ns=0.002881

The project's own checks in the same ``make signoff`` passed, as in r22::

    check_floorplan   95 passed, 0 failed
    vt_share          final.v: LVT 9238 (21.8%), SLVT 5296 (12.5%), RVT 27840 (65.7%)
    scan_shift        28 passed, 0 failed
    reset_x           42 passed, 0 failed
    netlist_latency   5 passed, 0 failed
    stage-slack       889 ps and 800 ps: 137 passed, 0 failed each
    hold buffers      8 passed, 0 failed   (1,364, budget 1,885)

``make handoff`` built the 15 files and every check passed. Each corner's
timing view is written in a session that has only that corner's libraries
loaded, and each agrees with the routed database timed at its own corner
within 1.0 ps at the ports (largest: SS setup at ``reg_addr[4]``, -1.0 ps;
FF, -0.5 ps), so the fast view carries the fast corner's delays.

The layout picture that the GDS stage drew is byte for byte
``runs/layout.png``. The builds of r21 and r22 were lost in the restart,
so their files could not be compared by checksum; for later comparison, the
sha256 of this build's files:

=========================  ================================================================
File                       sha256
=========================  ================================================================
``1_synth.v``              ``ec284f1ed709c464f1380872f732757948c62d962c956ae3ca343bc14f98f35a``
``10_route_detail.odb``    ``f0d0788d8239f29755ea8402d465d6e2b658fa7d5da5d060f449bea00cdbd723``
``final.def``              ``72d9eea19c809c2aa834ae6e5c4ac723ff5ecc4bb4bdda69f4bc25903278534f``
``final.v``                ``94914fa57885476a8a2b175c847a4cbcdf78afbdd40b73bed64949fabab99c55``
``final.gds``              ``1af3b4e5abd9194ceca5575de5324889a0ec704329cb57c69bad054738d1c414``
=========================  ================================================================
