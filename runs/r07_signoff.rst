r07: sign-off on the updated limits
===================================

A clean clone of commit ``5f138fd``, with the stage table of every unit, the
rebalanced multiply-accumulate, the ECO stage and the scan chains ordered by
clock branch, was rebuilt from synthesis and signed off with
``make signoff SIGNOFF_FLAGS=--record`` against the limits that now hold the
frozen die area and the 74,000-cell ceiling. The run took 29 minutes::

    SIGNOFF PASS ltm: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record
    figures: synth_cells=37019 die_area_um2=23650 cell_area_um2=6933.9
    power_mw=45.909 setup_slack_ns=0.033534 hold_slack_ns=0.009934

The lock is judged only where the locked limits are at hand, and the record
was being written. The project's own checks passed in the same run::

    check_floorplan   95 passed, 0 failed
    vt_share          final.v: LVT 37.0%, SLVT 10.7%, RVT 52.3%
    scan_shift        28 passed, 0 failed
    reset_x           42 passed, 0 failed
    netlist_latency   5 passed, 0 failed
    stage-slack       stages: 137 passed, 0 failed (31 arithmetic stages)

The ECO stage found nothing to repair, and every arithmetic stage lay
between 24.1 and 175.3 ps. ``make handoff`` built the 13 hand-off files from
this database and every check passed.

``make hold-buffers`` on the routed database then decided the next change.
The scan reorder had held, but the memory inputs now took 84% of the hold
buffers:

==========================  ======  ======
Hold buffers                r04     r07
==========================  ======  ======
scan QN to SI, shift        2,820   210
scan_in to SI, shift        25      30
register inputs, func       125     140
memory inputs, func         2,056   2,567
input ports, func           117     118
total                       5,145   3,065
==========================  ======  ======

``make clock-latency`` showed why: the memories were clocked 33 ps after the
mean register arrival at the slow corner (227.9 against 194.6 ps), because
each memory's clock buffer shared the input of the nearest leaf buffer and
drove a longer wire and a 25 fF pin. Their inputs need 50 ps of hold, so the
late clock cost about two more buffers an input. The clock buffer of each
memory now takes the input of the leaf's driver, one level up. On the r07
netlist that clocked the memories at 192.8 ps against the registers' 195.2,
and the memory-input hold buffers fell to 1,416 and the total to 1,885. The
next run signs that off.

Not checked: memory timing and power rest on typical-only views, and the
deck ran on a sample of its windows, as in r04.
