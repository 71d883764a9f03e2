Run r25: release 1.3
====================

Release 1.3 is commit ``779fd5b``. A clean clone of it was made beside the
locked limits, with ``build/`` pointing at an empty folder, and built,
signed off with the release bars and handed off::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

``make signoff`` rebuilt release 1.2.1's layout into ``build/base``, the
whole flow of release 1.3's RTL into ``build/ltm``, and the functional ECO
into ``build/ltm_eco``, then judged the ECO's layout under both
configurations and ran the project's own checks on it. It took 44
minutes and ended with exit code 0::

    PASS  lock         3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  rtl          7 of 7 items passed
        note: not a full proof: 550 of 29103 compare points rest on 20000 random cycles
    PASS  goals        19 of 19 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ltm: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: synth_cells=38601 cell_area_um2=6979.1 power_mw=23.072 period_ns=0.889
    setup_slack_ns=0.13433 hold_slack_ns=0.004156 excepted_endpoints=22415
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ltm_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: synth_cells=38601 cell_area_um2=6979.1 power_mw=23.967 period_ns=0.8
    setup_slack_ns=0.045331 hold_slack_ns=0.004156 excepted_endpoints=22415

The start and the ECO
---------------------

``build/base`` is byte for byte run r23's release 1.2.1 (``1_synth.v``
``ec284f1e…``, ``10_route_detail.odb`` ``f0d0788d…``, ``final.def``
``72d9eea1…``, ``final.v`` ``94914fa5…``, ``final.gds`` ``1af3b4e5…``;
the full sha256 are in ``runs/r24_freeze_eco.rst``). The ECO's files are
byte for byte those of the working tree of commit ``daf8ba0``:

========================  ====================================================================
File                      sha256
========================  ====================================================================
``ltm_eco/final.def``     ``01fc894d2ae837a31ed6de470e7edc266ade32a70947fe1aa092d62a0507c896``
``ltm_eco/final.v``       ``3d9aa90487776f2b9c40a40c006c1649c4a15d174608d24f89fa9df272f10b32``
``ltm_eco/final.gds``     ``251213e21dc9c3bd645c14e5b9208971bf01da0df00b5b8aedc5dd49b063c42d``
``ltm_eco/1_synth.v``     ``183581dc433ae8fa9c53c37f4fad52076fdf103c6cc3fb9c6e59a0040fec5f37``
``ltm/1_synth.v``         ``1506d5d3419a47fc216142271f634269a93eed364358512030d77fabe70ab085``
``ltm/final.def``         ``51fb53e373e3a03edeb1f877ba1b99c994a6d51a512081c22580b0b676f3eff6``
========================  ====================================================================

The ECO's own figures, from its log and sign-off's ``[frozen]``:

==============================  ==========================================================
Figure                          Value
==============================  ==========================================================
Cells added                     23: four scan flip-flops, 19 gates, no buffer (budget 100)
Cells resized, moved, removed   0, 0, 0
Nets rerouted by the stage      58: 23 new, 23 logic nets with a new load or driver, four
                                clock leaves, four scan enable nets, four scan chain links
Nets rerouted, sign-off count   67: the 58, and nine neighbours that the router rerouted
                                with their pins unchanged (one a clock leaf)
Router DRC markers left         0
Scan chains                     ``clk`` 1,065 or 1,066, ``cfg_clk`` 861
==============================  ==========================================================

Own checks
----------

::

    check_floorplan   95 passed, 0 failed
    vt_share          final.v: LVT 21.8%, SLVT 12.5%, RVT 65.7%
    scan_shift        28 passed, 0 failed
    reset_x           42 passed, 0 failed
    netlist_latency   5 passed, 0 failed   (8 cycles on RTL and netlist)
    stage-slack       889 ps and 800 ps: 137 passed, 0 failed each
    hold buffers      8 passed, 0 failed (1,364, budget 1,885)

The stage tables list the worst setup path in and out of each new
flip-flop and through each new gate, with its clocks. At 800 ps the
closest is the one through the solve gate ``u_eco_solve_go``, from
``u_frame.solve_ok`` to ``u_frame.seq_cycles[13]``, with 203.4 ps and
-8.0 ps of skew. From ``u_cdc.settings[761]`` the worst path has 232.4 ps
and -15.6 ps of skew, into ``u_cdc.snapshot_core[37]`` 615.8 ps. Every
path of the register port keeps more than 1 ns, and the crossing paths
keep their bounds.

Hand-off
--------

``make handoff`` took 2 minutes, built the 15 hand-off files from
``build/ltm_eco/final.odb`` and passed every check::

    handoff ss: worst setup slack 127.7 ps, worst hold slack 25.7 ps
    handoff tt: worst setup slack 314.0 ps, worst hold slack 18.2 ps
    handoff ff: worst setup slack 377.0 ps, worst hold slack 10.1 ps
    handoff check: ltm.lef, 187.164 x 126.360 um, 181 signal pins on M4 M5, obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
    handoff check: ltm.v, 42403 instances, 181 ports
    handoff check: ltm_func_1250.sdc, 2 clocks, clk at 800.000000 ps
    handoff: 15 files in build/ltm_eco/handoff, every check passed

Each corner's timing view, written in a session of its own, agrees with the
routed database within 0.9 ps at the ports (``reg_addr[4]`` at SS). The
LEF is byte for byte run r23's of release 1.2.1: pins, size and
obstructions did not change. The GDS, both netlists, the three Liberty
views, the SPEF files and the SDC files are written anew from the changed
layout.

Release 1.2.1 against release 1.3
---------------------------------

Release 1.2.1's figures are run r21's, which r22 and r23 rebuilt. The whole
flow of release 1.3's RTL is built by the same run and is not released; its
sign-off figures come from ``signoff run`` with ``-D layout=build/ltm`` on
the slack, power and placement checks, and its own checks with
``RELEASE=build/ltm`` (working tree of ``daf8ba0``, whose ``build/ltm``
equals this run's).

===============================  ====================  ====================  ======================
Figure                           1.2.1 (r21)           1.3 (r25)             whole flow of 1.3
===============================  ====================  ====================  ======================
Setup slack at 889 ps            +134.1 ps             +134.3 ps                +129.4 ps
Setup slack at 800 ps            +45.1 ps              +45.3 ps                +40.4 ps
Hold slack, both clocks          +2.9 ps               +4.2 ps (shift, FF),  -0.5 ps (shift, FF),
                                                       +9.2 ps functional    +11.3 ps functional
Stage window at 889 ps           127.8 to 183.2 ps     127.8 to 183.2 ps     123.5 to 162.2 ps
Stage window at 800 ps           38.8 to 94.2 ps       38.8 to 94.2 ps       34.5 to 73.2 ps
Skew of the ten worst at 800 ps  -5.8 to +1.1 ps       -5.8 to +1.0 ps       -13.5 to +21.1 ps
Power at 1.125 GHz               23.072 mW             23.072 mW             23.154 mW
Power at 1.25 GHz                23.966 mW             23.967 mW               24.058 mW
Clock buffers, both clocks       466                   466                   not counted
``clk`` insertion delay, SS      186.8 ps              186.8 ps              not measured
mean, and register spread        and 60.9 ps           and 60.9 ps
SLVT share                       12.5%                 12.5%                 12.1%
Cells, synthesized and placed    38,578 and 42,374     38,601 and 42,397     39,736 and 43,298
Hold buffers                     1,364                 1,364                 1,223
IR drop at 1.125 GHz             VDD 1.02%, VSS 1.01%  VDD 1.02%, VSS 1.01%              not run
IR drop at 1.25 GHz              VDD 1.13%, VSS 1.11%  VDD 1.13%, VSS 1.11%              not run
Pixel latency, solver cycles     8, 22,110             8, 22,110             not simulated
===============================  ====================  ====================  ======================

The whole flow is buildable but is not a release. It misses two of the
figures that release 1.2.1 met: 43,298 placed cells against the goal of
43,000, since the new synthesis has 1,158 more cells than release 1.2.1's,
and the hold of ``scan_in[0]`` to the first flip-flop of chain 0 at FF in
the shift mode, 0.5 ps short. A next base-layer release that starts from it
must mend both.

Continuous integration
----------------------

``.ci/run`` passed 13 of 13 checks on another clean clone of ``779fd5b``
in 18 minutes, ``make freeze-mutants`` among them (20 of 20: the clean
copy and the 19 changes of the FREEZE logic).
