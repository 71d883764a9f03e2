r12: release 1.0 rebuilt from its commit
========================================

A clean clone checked out at ``116f39c``, release 1.0, was made beside the
locked limits, with ``build/`` pointing at an empty folder, and signed off
with the release bars, ``make signoff SIGNOFF_FLAGS=--release``, in 26
minutes. Its routed DEF is byte for byte r09's, and sign-off passed with
the lock compared and r08's record matched::

    PASS  lock         3 of 3 items passed
    PASS  goals        14 of 14 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ltm: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    figures: synth_cells=37019 die_area_um2=23650 cell_area_um2=6848.5
    power_mw=45.876 setup_slack_ns=0.045284 hold_slack_ns=0.009755

The project's own checks of that commit passed in the same run (floorplan
95, scan shift 28, four-state reset 42, latency 5, stage table 137 stages).
``make handoff`` was not run. Release 1.0 therefore stays buildable from its
commit with the tools of this machine, and its lock check, which r09 could
not compare, passes.
