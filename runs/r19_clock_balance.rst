r19: clock balance on the global routes
=======================================

What was run
------------

Commit ``11a1b85`` (the route stage balances the clocks of the worst paths),
from a clean clone with ``build/`` pointing at an empty folder::

    make gds NUM_THREADS=4 FLOW_GRADE=1250
    signoff run signoff/ltm.toml -j 4 --only power --out build/signoff/ltm
    make -k power stage-slack check-vt-final hold-buffers NUM_THREADS=4 FLOW_GRADE=1250

The sign-off command ran its power item only, under the 1.125 GHz
configuration, so that ``make power`` could split the figure by group. No
full sign-off was run on this layout; run r20 signs off the next commit,
which adds the power recovery of the ECO stage on top of this layout.

Why
---

Release 1.2 (runs r17 and r18) left four of the ten worst paths at 800 ps
with 19.4 to 20.0 ps of skew against them: the pixel weights,
``u_pixel.u_weights.t_q`` to ``w0``. The clock tree stage's placement
estimate put their launching group within 20 ps of the registers' mean,
and routing put it 37.6 ps after (run r14, trial I), so five trials that
moved taps at the tree stage moved the skew elsewhere. This run judges the
balance on the global routes instead, after the first repair round.

Moves
-----

``grep '^balance' build/ltm/logs/9_route_global.log``: the worst slack at
800 ps after the first repair round was 36.3 ps, the tenth endpoint had
50.9 ps, and the paths up to 70.9 ps were weighed. Slack and skew are on the
global routes before each move.

=====  =====================================  ========  ====================================  ======  ======
Round  Gate                                   Move      Path                                  Slack   Skew
=====  =====================================  ========  ====================================  ======  ======
1      ``u_pixel.u_weights.u_square_gate``    advance   ``u_pixel.u_weights.t_q[6]`` to       37.6    -18.1
                                              36.3 ps   ``w0[6]``
1      ``u_vinterp.u_weights.u_square_gate``  advance   ``u_vinterp.u_weights.t_q[3]`` to     61.0    -10.4
                                              26.9 ps   ``w0[6]``
1      ``u_pixel.u_s6_gate``                  delay     ``u_pixel.s5_rgb[7]`` to              62.2    -25.5
                                              30.0 ps   ``s6_pixel[2]``
1      ``u_stats.g_queue[0].u_slot_gate``     delay     ``u_stats.total4[3]`` to              62.4    -23.6
                                              30.0 ps   ``g_queue[0].entry[70]``
1      ``u_stats.g_queue[1].u_slot_gate``     delay     ``u_stats.total4[3]`` to              64.3    -21.5
                                              30.0 ps   ``g_queue[1].entry[70]``
2      ``u_pixel.u_s5_gate``                  delay     ``u_pixel.s4_p2[1]`` to               50.5    -21.1
                                              30.0 ps   ``s5_gain[15]``
2      ``u_vinterp.u_setup_gate``             advance   ``u_vinterp.ty[1]`` to                63.2    -45.2
                                              26.6 ps   ``u_weights.u_square[20]``
3      ``u_vinterp.u_line_gate``              advance   ``u_vinterp.line[1]`` to              64.1    -29.3
                                              44.1 ps   ``line_offset[25]``
=====  =====================================  ========  ====================================  ======  ======

Four paths had no move that kept the paths paying for it at the tenth
endpoint's slack: ``u_pixel.s4_p2`` to ``s5_gain[10]`` and ``[14]`` in round
1 (the gate moved in round 2), ``u_pixel.position[7]`` to
``u_weights.t_square``, ``u_pixel.u_weights.w0[3]`` to ``s4_p0[24]`` and
``u_stats.square_carry_b[0]`` to ``m1_square_c[23]`` (24 to 45 ps of skew,
67 to 70 ps of slack). Round 4 found no move. The moves left hold at
-16.0 ps on the global routes, and the second repair round brought it to
+12.0 ps at the fast corner. Worst setup: 13.8 ps before the first repair,
36.3 after it, 35.7 after the moves, all at 800 ps.

Global routes against the routed layout
---------------------------------------

The ten worst setup endpoints of the routed layout at 800 ps, with the same
path's skew on the global routes (``reports/9_route_global_setup.rpt``
against ``reports/11_eco_setup.rpt``; skew is the capture clock less the
launch clock plus the reconvergence credit)::

    routed slack   skew  |  global route slack   skew  |  start -> end
        38.7       -0.9  |        35.7           -1.7  |  u_stats.u_multiplier.operand_b[2] -> partial_low[33]
        41.1       -4.9  |        39.2           -3.5  |  u_pixel.s4_p2[1] -> s5_gain[15]
        47.8       -5.8  |         --             --   |  u_stats.total4[0] -> g_queue[0].entry[70]
        48.7       -4.9  |        46.8           -3.6  |  u_pixel.s4_p2[1] -> s5_gain[14]
        51.1       -0.4  |        47.3           -1.3  |  u_stats.u_multiplier.operand_b[2] -> partial_low[18]
        51.4       +1.1  |        45.4           -0.6  |  u_stats.u_multiplier.operand_b[30] -> partial_high[31]
        54.1       -0.6  |        51.1           -1.4  |  u_stats.u_multiplier.operand_b[2] -> partial_low[26]
        55.0       -0.1  |        48.9           -1.1  |  u_stats.u_multiplier.operand_b[16] -> partial_mid[34]
        57.2       -0.7  |        49.7           -1.6  |  u_stats.u_multiplier.operand_b[16] -> partial_mid[40]
        61.1       -0.9  |        54.7           -1.6  |  u_stats.u_multiplier.operand_b[2] -> partial_low[32]

The global route report lists 68 paths, and ``g_queue[0].entry[70]`` is
not among them. Where both have
the path, the skews agree within 1.7 ps, so the balance judged on the
global routes holds on the routed layout. The ten worst paths have -5.8 to
+1.1 ps of skew, where r17 had four at -19.4 to -20.0 ps.

Figures
-------

=============================================  ==============  ==============
Figure                                         r17 (1.2)       r19
=============================================  ==============  ==============
Worst setup at 800 ps, flow, routed            37.7 ps         38.7 ps
Stage window at 800 ps (``make stage-slack``)  37.7 to 124.8   38.7 to 131.2
Stage window at 889 ps                         126.7 to 213.8  127.7 to 220.2
Stage tables                                   137 of 137      137 of 137
Hold buffers (``make hold-buffers``)           1,233           1,364
- at functional register inputs                308             423
- at memory inputs                             520             520
Placed cells                                   42,239          42,374
SLVT share of ``final.v``                      21.2%           21.1%
Power at 1.125 GHz (sign-off power item)       23.184 mW       23.206 mW
Route DRC markers                              0               0
=============================================  ==============  ==============

This layout has 131 more hold buffers than r17's, within the budget of
1,885, mostly at functional register inputs, and 0.02 mW more power.
The solver's operand stage at 889 ps has 220.2 ps, 1.8 ps inside the
window's 222 ps; it is the stage with the most to give (run r20 gives it
back as power). The ECO stage found no violation on the routed layout and
changed nothing.

A first version of the stage weighed paths over a wider window; one of its
moves advanced the gate of the configuration copy and raised the hold
buffers to 1,707, so the window was set at 20 ps.
