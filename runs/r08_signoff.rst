r08: sign-off with the memories clocked at the register mean
============================================================

A clean clone of commit ``bde6086`` was rebuilt from synthesis and signed
off with ``make signoff SIGNOFF_FLAGS=--record``, which wrote
``runs/signoff.csv``. The only change from r07 is the clock of the memories,
which now branches one level above the nearest leaf buffer. The run took
30 minutes::

    SIGNOFF PASS ltm: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record
    figures: synth_cells=37019 die_area_um2=23650 cell_area_um2=6848.5
    power_mw=45.876 setup_slack_ns=0.045284 hold_slack_ns=0.009755

The lock is judged only where the locked limits are at hand, and the record
was being written. The project's own checks passed in the same run, which
ended with exit code 0::

    check_floorplan   95 passed, 0 failed
    vt_share          final.v: LVT 36.8%, SLVT 12.8%, RVT 50.5%
    scan_shift        28 passed, 0 failed
    reset_x           42 passed, 0 failed
    netlist_latency   5 passed, 0 failed   (8 cycles on RTL and netlist)
    stage-slack       stages: 137 passed, 0 failed (31 arithmetic stages)

The ECO stage found nothing to repair in any scene. On the same database
``make handoff`` built and checked its 13 files (largest difference between
a timing view and the routed database 0.7 ps, against 2 ps), and
``make hold-buffers`` and ``make clock-latency`` gave:

==============================  ==========  ==========  ==========
Figure                          r04         r07         r08
==============================  ==========  ==========  ==========
Hold buffers, scan QN to SI     2,820       210         190
Hold buffers, memory inputs     2,056       2,567       1,416
Hold buffers, all               5,145       3,065       1,885
Placed cells                    44,696      42,536      41,376
Memory clock, mean at SS        --          227.9 ps    192.8 ps
Register clock, mean at SS      --          194.6 ps    195.2 ps
Setup slack, sign-off           +33.6 ps    +33.5 ps    +45.3 ps
Hold slack, sign-off            +5.6 ps     +9.9 ps     +9.8 ps
Power on the workload           46.1 mW     45.9 mW     45.9 mW
SLVT share of cells             9.6%        10.7%       12.8%
==============================  ==========  ==========  ==========

Every arithmetic stage lies between 36.3 and 189.8 ps at the slow corner;
the solver's partial and result stages, rebalanced in r05, read 135.7 and
130.1 ps. The static drop is 1.31% on VDD and 1.22% on VSS.

Not checked: memory timing and power rest on typical-only views, so those
figures are estimates, and the deck ran on a sample of its windows, as in
r04. The model's SEQ_CYCLES after a short last line is not verified
(*Concarneau-LTM specification*, Verification).
