r02: first routed layout and full sign-off
==========================================

The first layout taken through clock tree, routing and the GDS merge was
signed off whole, in both modes and at the three corners, with
``signoff run signoff/ltm.toml -D layout=build/snap1``. The layout is that of
the RTL before the last two changes (GRID_COLS 48 and the 8-bit mean of q),
while the synthesized netlist and the bench cases were already newer, so the
checks that compare the layout with the RTL were expected to fail here.

.. image:: r02_first_signoff.png

The verdict was SIGNOFF FAIL with 21 checks passed. Timing, the clock tree,
routing, DRC and LVS all passed::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: setup_slack_ns=0.034305 hold_slack_ns=0.004528 power_mw=45.653
             clock_skew_ns=0.020676 lines_percent=99.8 branches_percent=98.4

These failed:

==========  ================================================  ===========================================
Check       Report                                            Cause and fix
==========  ================================================  ===========================================
gatesim     ``final/case=variance``, ``final/case=errors``    layout older than the RTL; fixed by a
            fail on the routed netlist                        rebuild from one commit (``make signoff``)
equiv, rtl  133 of 8,870 registers differ (``u_stats``)       the same
structure   5 unread inputs: reg_addr[1:0],                   by specification; listed under
            reg_wdata[31:29]                                  ``[[allow]]`` with the reason
crossings   810 crossings with no entry                       the crossing list was not yet in the
                                                              configuration; added
electrical  41 ports meet logic with no buffer                the flow did not buffer the ports;
                                                              input and output buffers added
ir          VDD 3.42%, VSS 3.41% at ``u_sums``                the register file's Liberty power
            (41.42, 109.01)                                   (about 5 mW each, beside the 1 mW the
                                                              specification assumes) drops across the
                                                              straps over it; the grid over the
                                                              register files is strengthened
record      no row in ``runs/signoff.csv``                    recorded by the next full run
==========  ================================================  ===========================================

Power on the workload was 45.7 mW, of which 39.0 mW are the macros as their
views and the specification state them. The deck ran on 50 of the die's 247
windows and found no marker outside the 12 rule classes that stock blocks
break (25,147 such markers).
