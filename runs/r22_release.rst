Run r22: release 1.2.1
======================

Release 1.2.1 is commit ``0b5a4cb``, which holds the figures of run r21 for
both configurations in ``runs/signoff.csv`` and builds the layout at 800 ps
by default. A clean clone of it was made beside the locked limits, with
``build/`` pointing at an empty folder, and rebuilt from synthesis and
signed off with the release bars, then the hand-off views were built::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The sign-off took 58 minutes and the hand-off 3. Both configurations
judged the one layout. The lock was compared, nothing is pending, and
every recorded figure equals r21's::

    PASS  lock         3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ltm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=38578 cell_area_um2=6975.8 power_mw=23.072 period_ns=0.889
    setup_slack_ns=0.13406 hold_slack_ns=0.002881
    PASS  lock         3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ltm_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=38578 cell_area_um2=6975.8 power_mw=23.966 period_ns=0.8
    setup_slack_ns=0.045056 hold_slack_ns=0.002881

The routed DEF, the netlist and the GDS are byte for byte those of r21
(sha256). The project's own checks ran in the same ``make signoff`` and
passed, which ended it with exit code 0::

    check_floorplan   95 passed, 0 failed
    vt_share          final.v: LVT 21.8%, SLVT 12.5%, RVT 65.7%
    scan_shift        28 passed, 0 failed
    reset_x           42 passed, 0 failed
    netlist_latency   5 passed, 0 failed   (8 cycles on RTL and netlist)
    stage-slack       889 ps and 800 ps: 137 passed, 0 failed each
    hold buffers      8 passed, 0 failed (1,364, budget 1,885)

``make handoff`` built the 15 hand-off files, among them
``ltm_func_1250.sdc`` and the stage tables of both grades, which now list
the pairs of the route stage's clock moves with their clocks. Every check
passed: the read-back found ``clk`` at 800 ps in ``ltm_func_1250.sdc``
with no name that matches nothing, and each timing view agrees with the
routed database within 1.0 ps at the ports.

Releases 1.1, 1.2 and 1.2.1
---------------------------

Release 1.1's figures are run r10's; its figures at 800 ps are the stage
table of its layout timed with the 800 ps constraints (run r13), since it
was never signed off at 800 ps. Release 1.2's are run r17's, which r18
rebuilt, and release 1.2.1's are run r21's, which this run rebuilt.

===============================  ====================  ====================  ====================
Figure                           1.1 (r10)             1.2 (r17)             1.2.1 (r21, r22)
===============================  ====================  ====================  ====================
Setup slack at 889 ps            +32.8 ps              +133.3 ps             +134.1 ps
Setup slack at 800 ps            -62.7 ps (stage       +44.3 ps              +45.1 ps
                                 table)
Hold slack, both clocks          +2.3 ps               +2.9 ps               +2.9 ps
Stage window range at 889 ps     26.3 to 153.0 ps      126.7 to 213.8 ps     127.8 to 183.2 ps
Stage window range at 800 ps     -62.7 to 64.0 ps      37.7 to 124.8 ps      38.8 to 94.2 ps
Skew of the ten worst at 800 ps  not judged            -20.0 to +0.4 ps      -5.8 to +1.1 ps
Power at 1.125 GHz               23.074 mW             23.184 mW             23.072 mW
Power at 1.25 GHz                not run               24.087 mW             23.966 mW
Clock buffers, both clocks       751                   462                   466
``clk`` insertion delay, SS      210.7 ps              186.5 ps              186.8 ps
mean
``clk`` register spread, SS      100.0 ps              44.0 ps               60.9 ps
Clock buffer power, 1.125 GHz    2.142 mW              1.765 mW              1.784 mW
SLVT share                       11.4%                 21.2%                 12.5%
Cells, synthesized and placed    37,127 and 41,085     38,578 and 42,239     38,578 and 42,374
Hold buffers                     1,268                 1,233                 1,364
IR drop at 1.125 GHz             VDD 1.20%, VSS 0.99%  VDD 1.01%, VSS 1.01%  VDD 1.02%, VSS 1.01%
IR drop at 1.25 GHz              not run               VDD 1.12%, VSS 1.11%  VDD 1.13%, VSS 1.11%
===============================  ====================  ====================  ====================

The clock figures of release 1.2.1 come from ``make clock-latency`` and
``make power`` on r21's database, which r22 equals.

Open
----

* Paths beyond the ten worst keep the tree's skew; from the power
  recovery's floor at 66.2 ps (800 ps) on, some register paths have up to
  42.6 ps against them and clock gate enables up to 68.3 ps (run r21).
* The balance moves cost 131 hold buffers and widen the register spread of
  ``clk`` at SS to 60.9 ps; the power recovery changes only logic cells'
  Vt and makes no cell smaller.
* Memory timing and power rest on typical-only views and are estimates,
  the design-rule deck samples its windows, and the timing views leave out
  the reset exceptions, as in release 1.2.
