Run r34: the derivative's VSS strap laid after detailed placement
=================================================================

Finding L2 of the review table: ``ltm_compact``'s static drop is VSS 1.40%
against VDD 0.99% (run r30), because ``ltm``'s M6 offset leaves the last VSS
M6 strap 10.26 um under the derivative's north core edge (run r31). Run r31
moved all M6 pairs (``m6_offset 1.62``), which fixed the drop but gave a new
detailed placement and tree, since the placement annealing also aims at room
for routes and reads the M6 straps. Both layouts built that way failed the
budget of no ten-worst path with more than 6 ps of skew against it.

This run adds one VSS strap instead, once the cells stand.

The change
----------

``flow/settings.tcl`` gains ``added_m6_straps`` (empty: a net and the offset
of the strap's centre from the core's south edge, in pairs), and the detailed
placement stage lays those straps after ``improve_placement`` and
``check_placement`` with a second grid (M6 at the grid's width, joined to M5
and to M7 at the grid's M6-M7 cut pitch) and checks both nets. With the list
empty, ``ltm``, ``ltm_compact`` and ``ltm_wide`` were rebuilt with the change:
``1_synth.v``, ``10_route_detail.odb``, ``final.def``, ``final.v`` and
``final.gds`` of each have the sha256 of runs r28, r29 and r32.

The scratch layout ``build/l2_north`` used an experiment file that sources
``flow/blocks/ltm_compact.tcl`` and adds::

    set added_m6_straps {VSS 109.62}

which puts the strap's centre at y 111.78 um, 0.54 um under the north core
edge, as in ``ltm``. It runs over ``u_lbuf`` between the register file's own
M6 straps and is cut at ``u_sums``.

What it gave
------------

The COMPONENTS section of ``7_place.def`` equals release 1.5's (same sha256),
and the global-route balance starts from the same tree (466 clock buffers,
registers of ``clk`` from 159.6 to 233.1 ps). Judged by ``signoff run
signoff/ltm_compact.toml --only layout,timing,lvs,power,ir`` (15 passed,
antenna not applicable) and the own checks on the routed database:

=====================================  ======================  ======================
Figure                                 Release 1.5 (run r30)   Strap after placement
=====================================  ======================  ======================
Static drop, VDD                       0.99% (6.96 mV)         1.03% (7.23 mV)
Static drop, VSS                       1.40% (9.83 mV)         0.86% (6.04 mV)
Setup slack, SS                        +45.0 ps                +42.2 ps
Hold slack, worst corner               +8.1 ps                 +8.1 ps
Power on the workload                  22.814 mW               22.806 mW
Clock buffers                          466                     466
Hold buffers                           1,073                   1,098
``clk`` register spread, SS            43.2 ps                 56.2 ps
Wire length                            201,930 um              201,580 um
Ten worst, skew against                none over 6 ps          one, -16.6 ps
=====================================  ======================  ======================

::

    drop/VDD  1.0334 % (at most 3), 7.23 mV at u_pixel.s5_rgb[27]$_DFF_P_ (115.479, 101.79)
    drop/VSS  0.86329 % (at most 3), 6.04 mV at _43462_ (103.68, 111.24)
    FAIL: endpoint 6 (u_vinterp.u_weights.w0[0]$_DFF_P_/QN -> u_vinterp.b_p0[21]$_DFF_P_/D): skew -16.6 ps, more than 6 ps against the path

The grid fault is fixed (VDD above VSS again, as in ``ltm``), and every
figure but one keeps its budget. The strap takes tracks from the routes, so
the global routes, the balance on them and the ECO stage's clock tuning on
extracted wires differ from release 1.5's. In the ECO stage's fifth round a
path from ``u_vinterp.u_weights.u_square`` stepped the clock gate
``u_vinterp.u_weights.u_weight_gate.u_icg`` from SLVT to LVT on its capture
side; that delays the launch of the ``w0`` registers, and
``w0[0] -> b_p0[21]`` entered the ten worst at -16.5 ps. No step mends it:
its launch gate drives its 27 registers with no leaf buffer, and the capture
gate ``u_vinterp.u_b_gate.u_icg`` one flavor slower would take the spread to
60.2 ps, over the stage's 59.5 ps guard. The same path family was release
1.5's eleventh endpoint at -19.0 ps.

Further attempts
----------------

* The global-route balance refuses every capture delay here, since the
  derivative's clock buffers stand at their budget of 466 and its spread
  guard reads a range that includes the memories' clock pins (the ECO
  stage leaves them out). Relaxing that guard to "stay within the current
  range" made every block worse: ``ltm_compact`` with ``m6_offset 1.62``
  two ten-worst paths against (-9.4 and -21.4 ps) and a spread of 91.0 ps;
  ``ltm`` one (-18.6 ps); ``ltm_wide`` five (-57 to -59 ps), a spread of
  73.6 ps and a hold-buffer count over its budget. Not kept.
* An ECO-stage guard that refuses a clock Vt step when a path with skew
  against it enters the ten worst: on the strap layout (``build/l2_eco``)
  four ten-worst paths had skew against them (-12.3 to -16.8 ps), and the
  guard changes ``ltm``'s and ``ltm_wide``'s ``final.def``, ``final.v`` and
  ``final.gds``, so it would need renewed sign-off of both. Not kept.

Outcome
-------

``added_m6_straps`` stays in the flow, empty for every block, so that the
strap can be laid without a new placement. ``ltm_compact`` keeps release
1.5's grid and layout; L2's cause is known and fixed by one strap, but the
layout that it gives misses the ten-worst skew budget by one path. The next
step is a clock step for a launch gate without a leaf buffer (a buffer
above it, or a leaf under it within the 466), or a clock buffer freed
elsewhere in the derivative's tree, judged on this layout.

Not run on the strap layout: DRC, antenna, equivalence, the rest of the
sign-off checks, ``make handoff``.
