r11: release 1.1
================

Release 1.1 is commit ``410e132``, which holds the figures of r10 in
``runs/signoff.csv``. A clean clone of it was made beside the locked
limits, with ``build/`` pointing at an empty folder, and rebuilt from
synthesis and signed off with the release bars,
``make signoff SIGNOFF_FLAGS=--release``, in 32 minutes. The lock was
compared, nothing is pending, and the layout and every figure equal r10's::

    PASS  lock         3 of 3 items passed
        0 of 5 locked files are missing or changed
    PASS  goals        16 of 16 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ltm: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    figures: synth_cells=37127 die_area_um2=23650 cell_area_um2=6827.8
    power_mw=23.074 setup_slack_ns=0.032823 hold_slack_ns=0.002321

The project's own checks ran in the same ``make signoff`` and passed, which
ended it with exit code 0::

    check_floorplan   95 passed, 0 failed
    vt_share          final.v: LVT 33.9%, SLVT 11.4%, RVT 54.7%
    scan_shift        28 passed, 0 failed
    reset_x           42 passed, 0 failed
    netlist_latency   5 passed, 0 failed   (8 cycles, clock gate checks on)
    stage-slack       stages: 137 passed, 0 failed (31 arithmetic stages)
    hold buffers      8 passed, 0 failed (1,268, budget 1,885)

The hold buffer budget was seen to fail on the same database with a budget
below the count (``make hold-buffers HOLD_BUFFER_LIMIT=1000``)::

    FAIL: 1268 hold buffers, over the budget of 1000
    hold buffers: 7 passed, 1 failed

``make handoff`` then built the 13 hand-off files from the same database and
every check on them passed. Each timing view agrees with the routed
database within 0.7 ps at the ports::

    handoff ss: worst setup slack 26.3 ps, worst hold slack 26.3 ps
    handoff tt: worst setup slack 251.3 ps, worst hold slack 15.6 ps
    handoff ff: worst setup slack 333.6 ps, worst hold slack 9.0 ps
    handoff: 13 files in build/ltm/handoff, every check passed

``make power`` on the same database gave the groups of r10 to the
microwatt::

    SRAMs               4    0.811 mW      flip-flops     9391   2.590 mW
    register files      2    1.270 mW      clock buffers   750   2.142 mW
    logic           29282    1.872 mW      clock gates     192   0.301 mW
    hold buffers     1268    0.089 mW      assumed memory power  14.000 mW
    total 23.074 mW, sign-off power_mw 23.074 mW, difference +0.000

Against release 1.0 (r08, whose power groups are those of its rebuild r09):

====================================  ================  ================
Figure                                r08 (1.0)         r11 (1.1)
====================================  ================  ================
Power on the workload                 45.876 mW         23.074 mW
SRAMs, Liberty power                  12.626 mW         0.811 mW
Register files, Liberty power         12.372 mW         1.270 mW
Flip-flops                            2.602 mW          2.590 mW
Clock buffers                         2.031 mW (489)    2.142 mW (750)
Clock gates                           0.280 mW (184)    0.301 mW (192)
Hold buffers, power                   0.078 mW          0.089 mW
Logic                                 1.886 mW          1.872 mW
Memory duty, ``u_sums`` read/write    1.00 / 1.00       0.085 / 0.085
Memory duty, ``u_lbuf`` read/write    1.00 / 1.00       0.097 / 0.065
Memory duty, ``u_grid0``/``u_grid1``  1.00 / 1.00       0.030 / 0.039
Memory duty, ``u_mean``/``u_var``     1.00 / 1.00       0.014 / 0.014
Hold buffers, memory inputs           1,416             625
Hold buffers, scan QN to SI           190               219
Hold buffers, all                     1,885             1,268
Cells, synthesized / placed           37,019 / 41,376   37,127 / 41,085
Setup slack, sign-off                 +45.3 ps          +32.8 ps
Hold slack, sign-off                  +9.8 ps           +2.3 ps
Arithmetic stages, slack range        36.3 to 189.8 ps  26.3 to 153.0 ps
IR drop, VDD / VSS                    1.31% / 1.22%     1.20% / 0.99%
SLVT share of cells                   12.8%             11.4%
====================================  ================  ================

``runs/r10_signoff.rst`` tells how the memory taps and the round stage's
early gate were chosen, and ``runs/layout.png`` is this run's layout.

What was not checked:

* Memory timing, power and the static drop rest on the memories'
  typical-only views and are estimates.
* The design-rule deck ran on a sample of the die's windows.
* No fault of the project's own is planted, and the antenna rules do not
  apply to the kit.
* The sign-off command's mutant check runs without the project's clock gate
  checks; ``make gate-checks`` and ``make test`` ran in the working
  repository on the same RTL, not in this clone.
* The cases listed as open in the README, section Status, stay open.
