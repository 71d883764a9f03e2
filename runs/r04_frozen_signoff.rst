r04: sign-off of the frozen state
=================================

A clean clone of commit ``e9fb266``, with the outline frozen in the flow
settings and held by goals in the sign-off configuration, was rebuilt from
synthesis to the GDS and signed off with ``make signoff``. The layout came
out identical to r03, whose computed outline the freeze copied, and the run
was the first to judge the recorded figures of ``runs/signoff.csv``::

    PASS  goals        12 of 12 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ltm: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

The project's own checks ran in the same ``make signoff`` and passed on the
routed netlist, which ended the run with exit code 0::

    check_floorplan   95 passed, 0 failed
    vt_share          final.v: LVT 36.6%, SLVT 9.6%, RVT 53.8%
    scan_shift        28 passed, 0 failed  (chains of 1,062 and 859 flops)
    reset_x           42 passed, 0 failed
    netlist_latency   5 passed, 0 failed   (8 cycles on RTL and netlist)
    stage-slack       stages: 21 passed, 0 failed

Not checked: as in r03, memory timing and power rest on typical-only views,
and the deck ran on a sample of 50 of the die's 247 windows.
