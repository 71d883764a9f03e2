Run r18: release 1.2
====================

Release 1.2 is commit ``1664b4c``, which holds the figures of run r17 for
both configurations in ``runs/signoff.csv`` and builds the layout at 800 ps
by default. A clean clone of it was made beside the locked limits, with
``build/`` pointing at an empty folder, and rebuilt from synthesis and
signed off with the release bars, ``make signoff SIGNOFF_FLAGS=--release``,
in 48 minutes, then ``make handoff``. Both configurations judged the one
layout. The lock was compared, nothing is pending, and every figure equals
r17's::

    PASS  lock         3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ltm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=38578 cell_area_um2=6964.5 power_mw=23.184 period_ns=0.889
    setup_slack_ns=0.13328 hold_slack_ns=0.002877
    PASS  lock         3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ltm_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=38578 cell_area_um2=6964.5 power_mw=24.087 period_ns=0.8
    setup_slack_ns=0.044279 hold_slack_ns=0.002877

The routed DEF and the GDS are byte for byte those of r17. The project's
own checks ran in the same ``make signoff`` and passed, which ended it with
exit code 0::

    check_floorplan   95 passed, 0 failed
    vt_share          final.v: LVT 27.6%, SLVT 21.2%, RVT 51.1%
    scan_shift        28 passed, 0 failed
    reset_x           42 passed, 0 failed
    netlist_latency   5 passed, 0 failed   (8 cycles on RTL and netlist)
    stage-slack       889 ps and 800 ps: 137 passed, 0 failed each
    hold buffers      8 passed, 0 failed (1,233, budget 1,885)

``make handoff`` built the 15 hand-off files, among them
``ltm_func_1250.sdc`` and the stage tables of both grades. Every check
passed, the read-back found ``clk`` at 800 ps in ``ltm_func_1250.sdc`` with
no name that matches nothing, and each timing view agrees with the routed
database within 0.9 ps at the ports.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are run r10's, on the layout that r11 rebuilt. Its
figures at 800 ps are the stage table of that layout timed with the 800 ps
constraints (run r13); it was never signed off at 800 ps.

===============================  =======================  =======================
Figure                           1.1 (r10)                1.2 (r18)
===============================  =======================  =======================
Setup slack at 889 ps            +32.8 ps                 +133.3 ps
Setup slack at 800 ps            -62.7 ps (stage table)   +44.3 ps
Hold slack, both clocks          +2.3 ps                  +2.9 ps
Stage window range at 889 ps     26.3 to 153.0 ps         126.7 to 213.8 ps
Stage window range at 800 ps     -62.7 to 64.0 ps         37.7 to 124.8 ps
Power at 1.125 GHz               23.074 mW                23.184 mW
Power at 1.25 GHz                not run                  24.087 mW
Clock buffers, ``clk`` and       624 and 127              334 and 128
``cfg_clk``
``clk`` insertion delay, SS      210.7 ps                 186.5 ps
mean
``clk`` register spread, SS      100.0 ps                 44.0 ps
Clock buffer power, 1.125 GHz    2.142 mW                 1.765 mW
SLVT share                       11.4%                    21.2%
Cells, synthesized and placed    37,127 and 41,085        38,578 and 42,239
Hold buffers                     1,268                    1,233
IR drop at 1.125 GHz             VDD 1.20%, VSS 0.99%     VDD 1.01%, VSS 1.01%
IR drop at 1.25 GHz              not run                  VDD 1.12%, VSS 1.11%
===============================  =======================  =======================

The clock figures of r18 come from ``make clock-latency`` and ``make power``
on r17's database, which r18 equals.

Open
----

* The pixel weight paths at 800 ps keep 19.4 to 20.0 ps of skew against
  them (runs r14 and r17).
* Spare slack was not given back as power; the trial saved under 0.1%
  (run r14, trial E).
* Memory timing and power rest on typical-only views and are estimates,
  the design-rule deck samples its windows, and the timing views leave out
  the reset exceptions, as in release 1.1.
