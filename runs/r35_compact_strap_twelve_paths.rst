Run r35: ``ltm_compact`` with the VSS strap and twelve balanced paths
=====================================================================

Finding L2 of the review table: ``ltm_compact``'s static drop was VSS 1.40%
against VDD 0.99% (run r30), because ``ltm``'s M6 offset leaves the last
VSS M6 strap 10.26 um under the derivative's north core edge (run r31).
Run r34 laid one VSS strap there after detailed placement, which fixed the
drop and kept release 1.5's placement and tree, but one of the ten worst
endpoints, ``u_vinterp.u_weights.w0[0] -> u_vinterp.b_p0[21]``, had
-16.6 ps of skew against it. This run keeps that strap and closes the skew.

The change
----------

``flow/blocks/ltm_compact.tcl`` gains two settings; the flow's stage
scripts and ``flow/settings.tcl`` are unchanged:

* ``added_m6_straps {VSS 109.62}``: run r34's strap, its centre 0.54 um
  under the north core edge, as in ``ltm``.
* ``balance_paths 12``: the route stage balances, and the ECO stage's clock
  tuning watches, the twelve worst endpoints instead of ten, as in
  ``ltm_wide`` (run r32).

The cause of the second: the pair ``w0 -> b_p0`` was release 1.5's
eleventh endpoint at -19.0 ps, just outside the ten that the flow balances.
The strap takes tracks from the routes, the endpoints reorder, and in run
r34 the pair came sixth. With ten watched paths, the ECO stage's fifth
round stepped ``u_vinterp.u_weights.u_weight_gate.u_icg`` slower for
another path (``u_square[16] -> w0[2]``), which delayed the launch of the
``w0`` registers, since the pair was not among the paths whose skew a step
may not worsen. With twelve it is, and the route stage's balance also
planned with the twelfth endpoint's slack (25.1 ps, against 24.4 ps for the
tenth).

How it was judged
-----------------

First on a scratch build (``build/l2_bp12``, an experiment file sourcing
the block's settings with the two lines), then on ``build/ltm_compact``
built by ``make gds BLOCK=ltm_compact`` from the committed settings. The
two builds have the same sha256 in all five files:

=========================  ====================================================================
File                       sha256 of ``ltm_compact`` (run r35)
=========================  ====================================================================
``1_synth.v``              ``ccbed0b7`` (run r29's, the synthesis is unchanged)
``10_route_detail.odb``    ``e25ff238``
``final.def``              ``c33061b6``
``final.v``                ``1e5a88f1``
``final.gds``              ``3fbec8d1``
=========================  ====================================================================

The full sha256 are given by run r36, the release run that rebuilt them.
On ``build/ltm_compact``: ``signoff run signoff/ltm_compact.toml --record``
gave SIGNOFF PASS, 29 passed (antenna, rebuilt, levels and faults not
applicable; record written, not compared), and ``make own-checks``, ``make
power`` and ``make handoff BLOCK=ltm_compact`` passed. On the scratch
build, sign-off without ``--record`` passed every check but the record,
whose setup slack (25.9 ps) was 19.1 ps under release 1.5's record, past
its tolerance of 17.8 ps; this run's record replaces it.

::

    drop/VDD  0.98229 % (at most 3), 6.88 mV at u_pixel.s5_rgb[26]$_DFF_P_ (115.479, 101.79)
    drop/VSS  0.86614 % (at most 3), 6.06 mV at _43728_ (102.276, 106.38)
    setup/func/SS  0.025878 ns (at least 0), u_stats.u_multiplier.operand_b[4]$_DFF_P_/QN to u_stats.u_multiplier.partial_low[30]$_DFF_P_/D
    hold/func/FF  0.008184 ns (at least 0), u_vinterp.u_weights.w2_slope[3]$_DFF_P_/QN to u_vinterp.u_weights.w2_slope[5]$_DFF_P_/SI
    Skew of the 10 worst endpoints: +17.9 to +21.1 ps, at most 6 ps against a path
    clock-latency: clk register spread at ss 49.5 ps, budget 60.9 ps
    Clock buffers: 466, budget 466
    SIGNOFF PASS ltm_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ======================  ======================  ======================
Figure                                 Release 1.5 (run r30)   Strap only (run r34)    This run
=====================================  ======================  ======================  ======================
Static drop, VDD                       0.99% (6.96 mV)         1.03% (7.23 mV)         0.98% (6.88 mV)
Static drop, VSS                       1.40% (9.83 mV)         0.86% (6.04 mV)         0.87% (6.06 mV)
Setup slack, SS                        +45.0 ps                +42.2 ps                +25.9 ps
Hold slack, worst corner               +8.1 ps                 +8.1 ps                 +8.2 ps
Stage windows (stage table)            38.1 to 98.9 ps         28.8 (worst)            17.3 to 90.6 ps
Skew of the ten worst                  +17.8 to +20.2 ps       -16.6 to +19.2 ps       +17.9 to +21.1 ps
``clk`` register spread, SS            43.2 ps                 56.2 ps                 49.5 ps
Clock buffers, hold buffers            466, 1,073              466, 1,098              466, 1,114
Placed cells                           40,378                  40,396                  40,421
SLVT share                             7.2%                    --                      7.5%
Wire length                            201,930 um              201,580 um              201,130 um
Power on the workload                  22.814 mW               22.806 mW               22.827 mW
=====================================  ======================  ======================  ======================

The power groups (``make power``, sum equal to sign-off's 22.827 mW):
SRAMs 0.811 mW, register files 1.269, flip-flops 2.614, clock buffers
1.909, clock gates 0.316, hold buffers 0.097, logic 1.811, and the
specification's assumed memory power 14.000 mW.

What it cost
------------

Every budget holds, but the setup slack fell from +45.0 to +25.9 ps. The
worst path is the statistics multiplier's partial products,
``operand_b[4] -> partial_low[30]``: its data took 843.2 ps in the stage
table against 829.3 ps for the same stage's worst path in run r34 (28.8
ps).

Traced afterwards on the stage databases of this layout and of release
1.6's layout of ``ltm_compact``, rebuilt from that release's settings (its
five files had run r29's sha256). The two have the same cell placement (run
r34), and after the tree stage the launch register ``operand_b[4]`` is an
``SDFHx1`` in both; the tree stage ended at 20.8 and 22.6 ps of setup
slack. The difference comes from the route stage's first setup repair on
the global routes. In release 1.6 it started from 14.4 ps and resized
16,222 cells (2,641 larger, 11,978 by Vt alone), which left 31.4 ps at the
end of the stage; here it started from 18.8 ps, its sizing pass changed no
cell, and it resized 4 cells in all. The register balance then took the
worst slack to 13.0 ps, and the repair after it resized 8,906 cells, which
left 20.0 ps. The launch register is an ``SDFHx4`` in release 1.6 after
that repair and stays an ``SDFHx1`` here (52.7 against 58.5 ps from clock
to output), and the cone behind it was rebuilt differently: 19 gates
against 18, reported on each ``final.odb`` with the same extraction. The
flow entered the ECO stage at 16.8 ps against 28.1 ps in run r34, and its
power recovery then swapped 5,502 cells to a higher Vt (4,670 in release
1.5). Why the first repair stops when it starts from more slack was not
traced; it is the same stage script for every block. The setup slack keeps
25.9 ps at SS, and every arithmetic stage stays in its window of 0 to 222
ps.

Not checked here
----------------

* The sign-off run of this layout is the one above; the release run
  (run r36) judges it again with ``--release`` beside ``ltm`` and
  ``ltm_wide``.
* No other strap position or balance count was built: the strap's place
  follows ``ltm``'s, and twelve is ``ltm_wide``'s count, whose reason (the
  endpoints next to the tenth reorder) is the same here.
