r09: release 1.0
================

A clean clone of commit ``116f39c`` was rebuilt from synthesis and signed
off with the release bars, ``make signoff SIGNOFF_FLAGS=--release``, in 31
minutes. Nothing is pending, and the layout and every figure equal those of
r08, whose record ``runs/signoff.csv`` holds::

    PASS  goals        14 of 14 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ltm: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults
    figures: synth_cells=37019 die_area_um2=23650 cell_area_um2=6848.5
    power_mw=45.876 setup_slack_ns=0.045284 hold_slack_ns=0.009755

The project's own checks ran in the same ``make signoff`` and passed, which
ended it with exit code 0::

    check_floorplan   95 passed, 0 failed
    vt_share          final.v: LVT 36.8%, SLVT 12.8%, RVT 50.5%
    scan_shift        28 passed, 0 failed
    reset_x           42 passed, 0 failed
    netlist_latency   5 passed, 0 failed   (8 cycles on RTL and netlist)
    stage-slack       stages: 137 passed, 0 failed (31 arithmetic stages)

``make handoff`` then built the 13 hand-off files from the same database and
every check on them passed::

    handoff: 13 files in build/ltm/handoff, every check passed

What was not checked:

* The clone has no copy of the locked limits beside it, so the sign-off
  command did not compare them there. ``signoff lock`` passed in the
  working repository on the same commit.
* Memory timing, power and the static drop rest on the memories'
  typical-only views and are estimates.
* The design-rule deck ran on a sample of the die's windows.
* No fault of the project's own is planted, and the antenna rules do not
  apply to the kit.
* The cases listed as open in the README, section Status, stay open.
