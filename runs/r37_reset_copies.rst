Run r37: the reset copies sampled once, laid out again for every block
======================================================================

Release 1.7's crossing sampled each of its two asynchronously cleared reset
copies in several flip-flops at one edge, through logic of different depth,
so a reset that fell a few tens of picoseconds before the edge could be
seen by one of them and missed by another (finding C1 of the review
table). The commit ``fa640b6`` makes ``core_live`` and
``cfg_rst_n_core_q`` the only flip-flops that sample the copies, and every
other use takes them; the edge detectors compare them with one more
register each. ``make reset-race`` (commit ``91ecffe``) shows the fault on
gate netlists with 5 ps a gate: the crossing as it was loses CORE_RESET for
falls 30 to 34 ps before the edge, completes a copy with UPDATE still
pending over the same window, and keeps a FRAME_DONE through a
configuration reset that falls 25 to 29 ps before a ``clk`` edge. The
mended crossing passes every offset from 1 to 60 ps in all three cases::

    PASS  rtl core_reset: CORE_RESET set and irq high after a core reset  (every offset)
    PASS  rtl update: exactly one of UPDATE and UPDATE_DONE during the core reset  (every offset)
    PASS  rtl frame_done: FRAME_DONE dropped by the configuration reset  (every offset)
    PASS  unregistered core_reset: fails at one offset or more  (fails at 30-34 ps)
    PASS  unregistered update: fails at one offset or more  (fails at 30-34 ps)
    PASS  unregistered frame_done: fails at one offset or more  (fails at 25-29 ps)

The other asynchronously asserted signals were read for the same pattern.
Each domain's own synchronized reset (``core_rst_n``, ``cfg_rst_sync_n``)
is sampled by many flip-flops as a synchronous reset and reaches clock
gate enables and ``copy_allowed``, but it stays low for at least two edges
of its clock, so every flip-flop that it reaches is in its reset state
after the second edge, whichever value it took at the first, and no
detector compares two copies of it. The crossing's handshake flip-flops
``update_armed``, ``update_ack`` and ``status_req`` took the raw
``cfg_rst_n_core`` as their reset; they now take ``cfg_rst_n_core_q`` as
well, so that all of the core's crossing logic sees the configuration
reset at one edge.

The change adds two flip-flops, so every block was laid out again by the
whole flow from ``rtl/`` at the pinned thread counts (four, eight for
detailed routing), rather than by an ECO on the signed-off databases.

What the unchanged flow gave
----------------------------

Synthesis, placement and the tree of each block are new. Through the flow
of release 1.7 all three routed without overflow or router violation and
met setup and hold, and ``ltm_compact``'s sign-off run passed (29 passed),
but the stage tables failed the skew budget of the ten worst endpoints::

    ltm          Skew of the 10 worst endpoints: -16.8 to +6.1 ps, at most 6 ps against a path
                 FAIL: endpoint 4 (u_pixel.u_weights.w3[2]$_DFF_P_/QN -> u_pixel.s4_p3[25]$_DFF_P_/D): skew -16.8 ps
    ltm_compact  Skew of the 10 worst endpoints: -26.9 to -9.7 ps, at most 6 ps against a path

In ``ltm`` the route stage found no clock move that kept the paths that pay
at the tenth endpoint's 24.6 ps, and the ECO stage's clock Vt tuning no
step that kept the registers' other paths: ``s3``, ``s4``, ``s5`` and
``s6`` of the pixel pipeline are all as tight, so any clock move takes the
margin from a neighbour. In ``ltm_compact`` the route stage read the
registers of ``clk`` from 145.3 to 242.9 ps, so no gate move kept the
spread of 60 ps, and its register moves and the Vt tuning left all ten
against their skew. ``ltm_wide``'s tree had 622 clock buffers, over the
budget of 466 (finding C3).

The fixes
---------

* ``flow/11_eco.tcl`` (commit ``dc43e0e``): the ECO stage ends with a skew
  step. Each round takes the ``balance_paths`` worst endpoints at SS, and
  each whose skew is more than 4 ps against it has every logic cell of its
  paths within 10 ps of its slack stepped to the next faster Vt, so that it
  leaves the worst paths. Swaps that cost another path its hold, setup or a
  limit are undone. In ``ltm`` the step sped 288 cells in three rounds, in
  ``ltm_compact`` 2,751 cells in twelve, and ``ltm_wide`` needed none.
* ``flow/blocks/ltm_wide.tcl`` (commit ``7676303``): ``clock_leaf_slew 47``,
  the leaves' slew aim. With room in every row the tree builder held the
  libraries' 37.5 ps, while ``ltm``'s and ``ltm_compact``'s leaves ease to
  about 45 ps. The count does not fall evenly with the aim, so five aims
  were built to the tree stage or further in scratch folders:

  ==========  ===============================  ==========================================
  Aim         Clock buffers at the tree stage  Outcome
  ==========  ===============================  ==========================================
  37.5 ps     585 + 37                         621 after the flow
  42 ps       445 + 33                         stopped after the tree stage
  44 ps       499 + 38                         stopped after the tree stage
  45 ps       445 + 38                         482 after the flow, over the budget
  47 ps       436 + 27                         462 after the flow, every own check passed
  50 ps       560 + 37                         510 leaves, not judged further
  ==========  ===============================  ==========================================

Sign-off
--------

The three layouts were then built again in ``build/BLOCK`` from the
committed settings, each with the same sha256 in its synthesis, routed
database, DEF, netlist and GDS as its scratch build, and each configuration
was judged by ``signoff run
signoff/NAME.toml -j 10 --record``::

    SIGNOFF PASS ltm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ltm_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ltm_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ltm_wide: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` does not apply to a run that writes ``runs/signoff.csv``. The
first sign-off of ``ltm_wide`` started while its layout was being built
again and stopped with errors on the missing DEF; it was run again on the
finished layout. A sign-off of ``ltm_compact``'s first layout (the flow
without the skew step) passed too, and its figures were overwritten by the
one above.

Own checks, ``make power`` and ``make handoff`` on the same databases:

====================================  ==================  ==================  ==================
Check                                 ``ltm``             ``ltm_compact``     ``ltm_wide``
====================================  ==================  ==================  ==================
check_floorplan                       96 passed           96 passed           90 passed
scan_shift, reset_x, netlist_latency  28, 42, 5 passed    28, 42, 5 passed    28, 42, 5 passed
stages, each grade                    138 passed          138 passed          138 passed
Skew of the ten worst                 -0.9 to +6.1 ps     -3.9 to -1.5 ps     -0.8 to +5.9 ps
hold buffers (and clock buffers)      14 passed           14 passed           14 passed
clock-latency, ``clk`` spread         53.9 ps             58.4 ps             35.5 ps
``make power``, sum equals sign-off   22.969 mW           22.699 mW           22.898 mW
``make handoff``                      15 files passed     13 files passed     13 files passed
====================================  ==================  ==================  ==================

``make handoff-merge`` merged the three hand-off GDS into 340 cells, 250 of
them defined in more than one block and none with different content.
``ltm.lef`` keeps release 1.3's sha256 (``1770a221…``) and
``ltm_compact.lef`` release 1.6's (``9f9c190d…``), since the outlines, pins
and straps are the same.

Release 1.7 against run r37
---------------------------

At 889 ps unless named, from the sign-off reports, own checks and ``make
power``:

========================  ==================  ==================  ===================  ===================  ==================  ==================
Figure                    ``ltm`` 1.7         ``ltm`` r37         ``ltm_compact`` 1.7  ``ltm_compact`` r37  ``ltm_wide`` 1.7    ``ltm_wide`` r37
========================  ==================  ==================  ===================  ===================  ==================  ==================
Setup slack, SS           +119.0 ps           +132.1 ps           +25.9 ps             +52.8 ps             +36.1 ps            +68.0 ps
Setup slack at 800 ps     +30.0 ps            +43.1 ps            --                   --                   --                  --
Hold slack, worst corner  +5.3 ps             +5.0 ps             +8.2 ps              +5.3 ps              +7.7 ps             +6.7 ps
Ten worst, skew           +13.6 to +20.5 ps   -0.9 to +6.1 ps     +17.9 to +21.1 ps    -3.9 to -1.5 ps      +8.2 to +10.7 ps    -0.8 to +5.9 ps
``clk`` spread at SS      53.8 ps             53.9 ps             49.5 ps              58.4 ps              52.2 ps             35.5 ps
Hold and clock buffers    1,150 and 466       662 and 427         1,114 and 466        672 and 409          1,044 and 466       794 and 462
Placed cells              41,684              41,334              40,421               39,940               40,426              40,721
SLVT share                10.8%               12.6%               7.5%                 11.5%                6.4%                10.6%
Static drop, VDD and VSS  0.86% and 0.75%     0.68% and 0.67%     0.98% and 0.87%      0.92% and 0.85%      0.99% and 0.61%     0.75% and 0.66%
Power on the workload     22.933 mW           22.969 mW           22.827 mW            22.699 mW            22.660 mW           22.898 mW
Power at 1.25 GHz         23.815 mW           23.855 mW           --                   --                   --                  --
Mutants, all and control  27 of 30, 18 of 20  26 of 30, 18 of 20  27 of 30, 18 of 20   26 of 30, 18 of 20   27 of 30, 18 of 20  26 of 30, 18 of 20
========================  ==================  ==================  ===================  ===================  ==================  ==================

``ltm_wide``'s power comes within 0.032 mW of the derivatives' limit of
22.93 mW.

The mutant check draws its mutants from the RTL, so the new lines draw a
new one: survivor 6, ``cfg_rst_n_core_q`` stuck at 1 in the reset of
``u_cdc.update_ack``. A configuration reset then leaves the acknowledge to
drop with the request's synchronized copy, one clk cycle later than the
request itself, within about four clk cycles of the reset, and the
configuration domain takes no request before its fifth ``cfg_clk`` edge, so
the ports cannot show it. It is listed, uncaught.

Not checked
-----------

* The scratch builds and the flows of ``ltm_wide``'s other leaf aims ran
  beside the sign-off runs, with the same thread counts; the aims of 42 and
  44 ps were stopped after the tree stage, and 50 ps was not judged by the
  own checks.
* The skew step was not tried with other limits or windows than 4 and 10
  ps, and the power that it costs was not split from the new placements'.
* No timing-annotated simulation of the routed netlists was run; the reset
  race check runs on its own synthesis of the crossing with fixed gate
  delays.
