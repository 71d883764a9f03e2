r10: gated memory clocks, sign-off and record
=============================================

Release 1.0's power table (run r09) gave the six memories 25.0 of the
31.9 mW of cells and memories: all of it internal power on clock pins that
rose in every cycle, while the workload accesses each memory in 1 to 10% of
its cycles. Each memory wrapper now gates its clock pins by their accesses,
and the tree stage hangs those gates on the register tree ahead of the
registers.

A clean clone of commit ``7216b72``, with the locked limits beside it, was
rebuilt from synthesis and signed off with
``make signoff SIGNOFF_FLAGS=--record``, which wrote ``runs/signoff.csv``.
The sign-off command took 24.5 minutes::

    PASS  lock         3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        16 of 16 items passed
        power_mw 23.074 (at most 34), placed_cells 41085 (at most 41376)
    SIGNOFF PASS ltm: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    figures: synth_cells=37127 die_area_um2=23650 cell_area_um2=6827.8
    power_mw=23.074 setup_slack_ns=0.032823 hold_slack_ns=0.002321

The record was being written, so it was not compared. The project's own
checks passed in the same run::

    check_floorplan   95 passed, 0 failed
    vt_share          final.v: LVT 33.9%, SLVT 11.4%, RVT 54.7%
    scan_shift        28 passed, 0 failed
    reset_x           42 passed, 0 failed
    netlist_latency   5 passed, 0 failed   (8 cycles, clock gate checks on)
    stage-slack       stages: 137 passed, 0 failed (31 arithmetic stages)
    hold buffers      8 passed, 0 failed (1,268, budget 1,885)

``make power`` and ``make clock-latency`` on the same database gave the
figures below. The ECO stage found nothing to repair.

Memory clock taps
-----------------

Each gate is taken off the clock port before the tree is built and then
taps the branch of its nearest register leaf. A tap one buffer above the
leaf, as the memories' buffers had in r08, clocked the gated memories about
20 to 40 ps after the registers' mean in a trial of the tree stage, because
the gate is slower than the buffer it replaced. The memories' inputs need 50 ps of hold, and
their setup had over 100 ps to spare, so the stage now walks up the branch
and takes the tap nearest 50 ps ahead of the registers' mean at the slow
corner. The taps of a branch lie 13 to 56 ps apart, and the memories
landed 19 to 75 ps ahead (mean at SS 167.3 ps, against 210.7 ps for the
registers). Memory-input hold buffers fell from 1,416 to 625.

Stage window
------------

The first routed layout of the gated RTL failed the stage table: the
statistics' round stage had 274.0 ps, above the 222 ps of the window.
Synthesis of the changed RTL gave its rounding add a faster structure than
in release 1.0 (arrival 547 ps against 648). Its clock gate now taps the
tree three buffers above its own driver, which brought the stage to
131.6 ps; the stages after it keep 55 ps or more. That stage's 38
registers are the earliest of ``clk`` at 139.1 ps at SS, which the sign-off
clock check accepts.

Clock gate checks
-----------------

The bench file that checks when every clock gate opens was first added to
design.json's bench. The sign-off command's design check refused it
(``bench/inside``: the bench may not bind into the design), so it runs as
the project's own, in ``make test``, ``make gate-checks`` and the latency
check. The sign-off mutant check, without it, caught 27 of 30 and 18 of 20;
its five survivors are the clock gate mutants that the project's checks
catch.

Release 1.0 against release 1.1
-------------------------------

====================================  ================  ================
Figure                                r08 (1.0)         r10 (1.1)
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

The r08 power groups are those of its rebuild r09, which gave the same
figures. The worst setup path is now the pixel pipeline's weight ``w2``
(32.8 ps); the worst hold path is the scan input of chain 8 in shift mode
at FF (2.3 ps), while functional hold at FF stays at 9.8 ps.

The clock tree has 750 buffers where r08's had 489. The tree builder's
clusters changed with the sink set: on the same placement, the tree had 409
buffers with the eight memory gates among its sinks and 624 without them,
for the same wire length and a lower skew. A bound of 30 sinks and 50 um
per cluster gave 479 in a trial of the tree stage alone, which was not
routed or signed off. The clock buffers take 2.14 mW of 23.1, so the bound
was left for a later release.

Not checked: memory timing and power rest on typical-only views, so those
figures are estimates, and the deck ran on a sample of its windows. The
power at 4K in *Concarneau-LTM integration notes*, Power consumption, is
an estimate from access counts, not a run.
