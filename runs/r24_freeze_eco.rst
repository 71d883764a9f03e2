Run r24: CTRL.FREEZE as a functional ECO, and its record
========================================================

Release 1.3 adds CTRL.FREEZE, STATUS.FROZEN and ID revision 2 to release
1.2.1 without moving a cell of its routed layout. This run brought up the
ECO in the working tree of commits ``d2b9e66`` to ``6d1e86f``, signed off
both grades on it, and renewed ``runs/signoff.csv``. Thread counts were the
pinned ones (4, and 8 for the route stage and the ECO).

The start
---------

``make base`` rebuilt release 1.2.1 from ``rtl/`` and ``flow/`` into
``build/base``. Its files are byte for byte those of run r23:

========================  ====================================================================
File                      sha256
========================  ====================================================================
``1_synth.v``             ``ec284f1ed709c464f1380872f732757948c62d962c956ae3ca343bc14f98f35a``
``10_route_detail.odb``   ``f0d0788d8239f29755ea8402d465d6e2b658fa7d5da5d060f449bea00cdbd723``
``final.def``             ``72d9eea19c809c2aa834ae6e5c4ac723ff5ecc4bb4bdda69f4bc25903278534f``
``final.v``               ``94914fa57885476a8a2b175c847a4cbcdf78afbdd40b73bed64949fabab99c55``
``final.gds``             ``1af3b4e5abd9194ceca5575de5324889a0ec704329cb57c69bad054738d1c414``
========================  ====================================================================

The route stage changed during the run (below), so ``build/base`` redid
stage 9 with it. Its ``9_route_global.odb`` equals the first one of this
run, so stages 10 to 12 were not redone and the table still holds. (That
file is not byte for byte r23's, because the database holds its build
folder's name, but r23's stage 10 and later are.)

The whole flow of the new RTL
-----------------------------

``make gds`` on release 1.3's RTL stopped in the route stage::

    [WARNING STA-0363] pin 'u_sums.u_rf/CLK' not found.
    [ERROR STA-2200] get_property was given no object.
    Error: 9_route_global.tcl, 291 STA-2200

The clock balance took the launch clock at pin ``CLK`` of the worst
paths' launching cell, and one of them now started at the register file
``u_sums.u_rf``. Only a register's clock gate can move, so paths that a
memory launches are now skipped, as capture-side memories already were
(commit ``422a61f``). Release 1.2.1's layout never met that case, as the
table above shows. With the fix the whole flow routes; its figures are in
run r25's record beside the release's.

The ECO stage
-------------

``eco/freeze.tcl`` read ``build/base/final.odb`` and release 1.3's
synthesized netlist, found the four registers that the netlist adds
(``u_regs.freeze``, ``u_cdc.settings[761]``, ``u_cdc.snapshot_core[37]``
and ``u_cdc.snapshot_cfg[37]``) and found the cells that it changes by
register name. From its log::

    eco: 23 cells added
    eco: 23 cells added, 0 resized, 0 moved, 0 removed
    eco: 58 nets rerouted, by group: {scan chain} 4 clock 4 logic 23 {new net} 23 {scan enable} 4
    eco: 0 DRC violations left
    scan stitch: chain 4 on clk     1066 flip-flops
    scan stitch: chain 5 on clk     1067 flip-flops
    scan stitch: chain 8 on cfg_clk  861 flip-flops

The router rerouted nine more nets whose pins did not change, as it does
around the nets it routes: seven logic nets, ``net2467`` and the clock leaf
``clknet_leaf_17__10094_``. Sign-off therefore counts 67 rerouted nets.
Where the new cells went, and the free sites around their loads, is in
*Concarneau-LTM floorplan*, Functional ECO of release 1.3. The stage's own
timing on extracted wires, against release 1.2.1's at the same point::

    eco_before: slow       setup WNS     38.7   hold WNS     25.7 ps     (release 1.2.1)
    eco_before: fast       setup WNS    282.2   hold WNS     10.5 ps
    freeze:     slow       setup WNS     38.6   hold WNS     25.7 ps     (release 1.3)
    freeze:     fast       setup WNS    282.2   hold WNS      8.3 ps

The fast hold figure is the new path ``u_cdc.settings[761]`` to
``u_cdc.snapshot_core[37]``, through one inverter. No hold buffer was
needed, so none was added.

Chain balance and the stage table
---------------------------------

The first ECO put each new flip-flop on its neighbour's chain. The
project's floorplan check then failed on the ``clk`` chains, which must
stay within one flip-flop of each other::

    check_floorplan: FAIL clk chains balanced: lengths [1065, 1066, 1065, 1066, 1066, 1067, 1065, 1066]

The stage now traces the chains of the start and puts each new flip-flop
on a shortest chain of its clock, ahead of that chain's flip-flop nearest
to its neighbour (``u_cdc.snapshot_core[37]`` joins chain 6 ahead of a
``u_stats`` flip-flop 11.8 um from ``u_cdc.snapshot_core[36]``, the others
sit next to their neighbours). The chains are then 1,065 or 1,066 long,
and 861 for ``cfg_clk``. The stage table also failed, because its pattern
of the register block's control registers did not name ``u_regs.freeze``;
the pattern now does. The ECO stage's timing after the change::

    freeze: slow       setup WNS     38.8   hold WNS     25.7 ps
    freeze: fast       setup WNS    282.1   hold WNS     10.1 ps
    freeze: shift_fast setup WNS   5120.9   hold WNS      3.2 ps

The own checks then passed on it: floorplan 95 of 95, SLVT 12.5%, scan
shift 28 of 28 through all nine chains, reset 42 of 42, latency 8 on the
RTL and the routed netlist, 137 of 137 stages at each clock with the
arithmetic stages at 127.8 to 183.2 ps at 889 ps and 38.8 to 94.2 ps at
800 ps, and 1,364 hold buffers. The sign-off runs below were made on the
ECO before this change of its chains, which moved no figure that the record
holds beyond its tolerance; run r25 signs off the release as committed.

Equivalence
-----------

The first sign-off of the ECO named each new cell also as a net, which the
netlist reader refused (``Cannot add cell `\eco_ctrl_freeze'``); the cells
are now ``u_eco_*``. Against ``build/ltm/1_synth.v``, the new RTL's own
synthesis, the equivalence check then left four next states undecided::

    ERROR equiv        5 of 6 items passed, 582 s
        error registers: 4 of 9403 registers' next states are undecided:
        u_pixel.u_weights.w2[3], u_pixel.u_weights.w2[4], u_pixel.u_weights.w2[5],
        u_vinterp.u_weights.w2[4]

Synthesis is global, so the new RTL moved the structure of the cubic
weights far from the change: none of the 22 ``w2`` cones of either weight
unit has the same cells in release 1.2.1's and release 1.3's synthesis
(455 against 443 cells for ``u_pixel.u_weights.w2[0]``, for example), and a
trial synthesis that kept ``ltm_regs``, ``ltm_cfg_cdc`` and ``ltm_frame``
apart gave the same. The checker's conflict limit cannot prove such
restructured products equal. The change is therefore also made on release
1.2.1's synthesized netlist (``eco/freeze_netlist.tcl``, sharing
``eco/freeze_edits.tcl`` with the layout stage), which is ``files.synth``.
The equivalence check then passed 6 of 6: the layout changed no logic. The
RTL check proves the layout against release 1.3's RTL, by proof except for
550 of 29,103 compare points, which rest on 20,000 random cycles (the
frame divider's held divisor and its neighbours, as in earlier releases).

``[frozen]`` with ports, placement, pins, pin order, outline and clock tree
first failed on the clock tree alone, with the four added flip-flops; they
are listed under ``except`` with the reason, and it passes 7 of 7.

Analysis targets and stages
---------------------------

In a clone of ``d2b9e66``, given the Makefile of ``6d1e86f`` and a build
hard-linked from this run's, each analysis target was asked under
``make -n`` with two threads, where run r21's side run had remade synthesis
and stages 2 to 8::

    clock-latency, stage-slack, hold-buffers, power, scan-shift, reset-x,
    netlist-latency, check-floorplan-final, check-vt-final, own-checks,
    handoff, equivalence, early, check-floorplan, check-vt, picture,
    stage-slack-early: 0 stage commands each

Release 1.2.1's Makefile in the same clone, ``make -f old.mk -n
clock-latency NUM_THREADS=2``, listed synthesis and all of stages 2 to 11.
A comment appended to ``flow/12_gds.tcl`` made ``make -n gds`` list that
stage alone, and ``make gds`` redid 12_gds and its check and nothing else.
A comment appended to ``flow/9_route_global.tcl`` made ``make -n gds`` list
stage 9. The first dry runs also listed synthesis, because the stamp of
synthesis had a second recipe line that ran only for real; every line of a
stamp's recipe now runs under ``make -n`` (commit ``6d1e86f``).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` on this tree passed every check of
``signoff/ltm.toml`` but one::

    FAIL  record       18 of 19 items passed
        fail excepted_endpoints: 22415, recorded as 22399 (within 0.02)

The constraints' exceptions cover the new flip-flops' endpoints as they
cover their neighbours', 16 endpoints more. Both configurations were then
run with ``--record``, which wrote ``runs/signoff.csv``, and both passed
every other check. Figures under ``signoff/ltm.toml`` against run r21's:

=========================  ===============  ===============
Figure                     r21 (1.2.1)      r24 (1.3)
=========================  ===============  ===============
Setup slack at 889 ps      +134.1 ps        +133.9 ps
Hold slack                 +2.9 ps          +3.6 ps
Power at 1.125 GHz         23.072 mW        23.073 mW
Placed cells               42,374           42,397
Synthesized cells          38,578           38,601
Cell area                  6,975.8 um2      6,979.1 um2
Excepted endpoints         22,399           22,415
cells added, moved         --               23, 0
nets rerouted              --               67
=========================  ===============  ===============
