Run r31: three figures of the compact derivative explained
==========================================================

Run r31 looks for the causes of three figures of ``ltm_compact`` in release
1.5 that runs r29 and r30 recorded without one: the static drop of VSS, the
placement density of 0.70 and the power of the clock buffers. It reads the
released layout and rebuilds nothing in ``build/ltm_compact``. Every scratch
layout was built from commit ``682a7d7`` with four threads, in a build
folder of its own, and sign-off ran only the groups named below.

==================================  ==============================================================
Run                                 What it gave
==================================  ==============================================================
``--only power,ir``, release 1.5    the drop maps and instance power of ``ltm_compact``
``signoff/ltm.toml --only power``   the instance power of ``ltm`` at 1.125 GHz
``make place`` at 0.65, 0.70, 0.75  placements of r29's density table, byte for byte
``make gds`` at 0.65 and 0.75       routed layouts, judged by ``--only slack``
``make gds`` with ``m6_offset``     the proposed grid, judged by ``--only layout,timing,lvs``
==================================  ==============================================================

Static drop of VSS
------------------

Sign-off's drop check, run afresh on the released layout, gives the
recorded figures::

    drop/VDD  0.99471 % (at most 3), 6.96 mV at _44879_ (114.723, 102.33)
    drop/VSS  1.4041 % (at most 3), 9.83 mV at _43462_ (103.68, 111.24)

``scripts/drop_map.py`` reads the check's voltage and current files. VSS
drops 7.6 to 9.8 mV in the north rows between ``u_sums`` and ``u_lbuf`` (x
60 to 110 um, y above 100 um), where VDD drops 3.7 to 5.4 mV, and 5.9 to
6.7 mV in the rows just east of ``u_lbuf``. Below y 100 um VSS stays under
4.5 mV. Above y 102.5 um between x 65 and 105 um, VDD's current of 1.16 mA
rises from M5 to M6 inside the rows, while VSS has no M5 to M6 via there.

``scripts/grid_straps.tcl`` lists the core grid's straps by layer and net,
with the gap from the outermost strap to each core edge. The M6 straps keep
``ltm``'s pitch of 10.8 um from an offset of 2.7 um, VSS first. In the
110.16 um core of ``ltm_compact`` the last VSS strap lies 10.26 um below the
north core edge, and the last VDD strap 4.86 um. The top 10 um of rows reach
VSS only over M5 straps, 0.12 um wide, that run down to the strap at y 102.06
um. In ``ltm``'s 122.04 um core the same offset leaves the last VSS strap
0.54 um below the edge and the last VDD strap 5.94 um, which is why ``ltm``
has VDD above VSS (0.86% and 0.75%). Nothing else in the grid points the
other way: the grid check passes, every VSS pin shape on M9 is a source,
VSS has eight M9 straps to VDD's seven, and its last M8 strap lies 4.86 um
below the edge against VDD's 10.26 um.

The gap from the last strap of each layer and net to the north core edge:

==========  ===============  ==================  ======================
Layer, net  ``ltm``          ``ltm_compact``     ``ltm_compact`` with
                                                 ``m6_offset 1.62``
==========  ===============  ==================  ======================
M6 VSS      0.54 um          10.26 um            0.54 um
M6 VDD      5.94 um          4.86 um             5.94 um
M8 VSS      5.94 um          4.86 um             4.86 um
M8 VDD      0.54 um          10.26 um            10.26 um
==========  ===============  ==================  ======================

The proposed fix is one setting in ``flow/blocks/ltm_compact.tcl``::

    # Power grid
    # Offset the M6 pairs so that the last VSS strap lies 0.54 um under the
    # north core edge as in ltm. From ltm's 2.7 um it lay 10.26 um under it,
    # and the north rows reached VSS over M5 alone.
    set m6_offset 1.62

It was not committed. A scratch layout with it (``make gds`` with an
experiment file that sources the derivative's settings and adds the line)
was judged by ``signoff run signoff/ltm_compact.toml --only
layout,timing,lvs -D layout=build/h2_grid``: 15 checks passed, antenna not
applicable::

    drop/VDD  0.94029 % (at most 3), 6.58 mV at _45288_ (114.777, 109.89)
    drop/VSS  0.874 % (at most 3), 6.12 mV at clkbuf_2_3__f_clk (134.028, 63.18)

The worst VSS point now sits at a clock buffer in the middle of the die, as
in ``ltm``, and the north rows drop at most 4.8 mV on VSS.

=====================================  ======================  ======================
Figure                                 Release 1.5 (run r30)   ``m6_offset 1.62``
=====================================  ======================  ======================
Static drop, VDD                       0.99% (6.96 mV)         0.94% (6.58 mV)
Static drop, VSS                       1.40% (9.83 mV)         0.87% (6.12 mV)
Worst VSS drop, north rows             9.8 mV                  4.8 mV
Setup slack, SS                        +45.0 ps                +41.1 ps
Hold slack, worst corner               +8.1 ps                 +7.7 ps (FF, func)
Power on the workload                  22.814 mW               22.764 mW
Clock buffers                          466                     427
Hold buffers                           1,073                   1,139
``clk`` register spread, SS            43.2 ps                 58.7 ps
Wire length                            201,930 um              201,160 um
Routing and LVS                        passed                  passed
=====================================  ======================  ======================

Global placement is the same with the new grid (HPWL 155,431.55 um), but
the refinement in detailed placement ends on another layout, so the tree,
hold repair and routing differ. The register spread of 58.7 ps is within
the budget of 60.9 ps but leaves 2.2 ps of it, and the other figures move
within their limits. Because the whole layout after detailed placement
changes, adopting the setting needs a renewed sign-off of the block.

Placement density
-----------------

``make place`` at 0.65, 0.70 and 0.75 rebuilt r29's placements byte for byte
(same ``7_place.def`` as r29's scratch builds, and the released one at 0.70)
with WNS -43.86, +1.13 and -45.59 ps. ``scripts/placement_paths.tcl`` times
each placement as detailed placement does and splits each worst path into
cell delay, wire delay, wire length and load, with the place of every cell
and the cell utilization of the 10 um bins that the path crosses.

At 0.65 ten endpoints fail, and nine of them are bits of ``u_stats.luma``
fed from the pixel input register ``u_pixel.s0_r[7]``. The luma adder lies
astride ``u_sums`` in the north rows: its cells sit at x 48 to 55 um and 65
to 67 um, on both sides of the register file (x 56.1 to 64.5 um), and the
carry chain crosses it four times. Three FAx1 stages each drive 3.5 to 3.9
fF across it with slews of 76 to 149 ps::

    path: slack  -43.9 ps  u_pixel.s0_r[7]$_DFF_P_ (u_pixel) -> u_stats.luma[11]$_DFF_P_ (u_stats)
          cells 21, cell delay 871.5 ps, wire delay 6.4 ps, wire length 70.7 um, wire load 15.4 fF
          utilization of its 10 um bins: mean 66%, highest 83%
          wire  1.4  cell  92.1  slew 135.5  load  2.1 +  1.4 fF  _66609_  FAx1_ASAP7_75t_R  (66.1, 108.9)
          wire  1.1  cell 150.6  slew 148.5  load  2.0 +  1.9 fF  _66610_  FAx1_ASAP7_75t_L  (54.5, 108.1)
          wire  1.3  cell 105.0  slew  75.6  load  0.1 +  1.8 fF  _66662_  FAx1_ASAP7_75t_L  (66.1, 107.9)

The wire delay is small. The loss is in the weak cells that drive the
wires across the macro. The bins at (50, 110) and (60, 110) are the two
fullest of the core, at 84% and 83%. The tenth, ``u_pixel.s4_p0[19]`` to
``u_pixel.s5_gain[11]`` (-3.0 ps), ends on a net that runs 33 um west
across ``u_lbuf``.

At 0.75 nine endpoints fail, and seven of them are bits of
``u_vinterp.b_p3`` fed from ``u_vinterp.a_d3[2]``. The register stands at
the south end of the grid pair's channel, east of ``u_grid0``, while its
cone lies west of the memory. Its output drives 10.4 fF of wire over the memory with a slew of 204
ps, and the path's wire delay grows to 19.6 ps::

    path: slack  -45.6 ps  u_vinterp.a_d3[2]$_DFF_P_ (u_vinterp) -> u_vinterp.b_p3[21]$_DFF_P_ (u_vinterp)
          cells 18, cell delay 859.8 ps, wire delay 19.6 ps, wire length 72.0 um, wire load 17.3 fF
          start (134.2, 4.5), end (113.7, 42.5), cells within x 107.4 to 134.2, y 4.5 to 42.5
          utilization of its 10 um bins: mean 62%, highest 71%

The bins of this path are no fuller than the core's average, so the
failure does not come from crowding. At 0.70 the worst path (+1.1 ps) is
``u_vinterp.b_p3[7]`` to ``u_vinterp.lbuf_wdata[17]``, 19 cells within 6
um of one another in x, with 2.9 ps of wire delay. That path is limited by
its depth of logic, not by where it lies.

The same two paths at each density, and the layouts routed from each
placement with today's flow (0.70 is release 1.5):

===========================================  ==========  ==========  ==========
Path or figure                               0.65        0.70        0.75
===========================================  ==========  ==========  ==========
HPWL after global placement                  158,824 um  155,432 um  152,036 um
Worst slack, detailed placement              -43.9 ps    +1.1 ps     -45.6 ps
Total negative slack, detailed placement     -239.3 ps   0           -162.7 ps
``u_pixel.s0_r[7]`` to ``u_stats.luma[11]``  -43.9 ps    +29.7 ps    +32.1 ps
``u_vinterp.a_d3[2]`` to ``b_p3[21]``        +112.0 ps   +37.3 ps    -45.6 ps
Place of ``u_vinterp.a_d3[2]``               (137.5,     (133.5,     (133.5,
                                             50.5)       34.3)       4.3)
Setup after the clock tree stage             +21.2 ps    +20.8 ps    +31.8 ps
Setup after detailed routing                 +31.6 ps    +37.5 ps    +38.1 ps
Setup at sign-off, SS                        +39.2 ps    +45.0 ps    +50.9 ps
Hold at sign-off, FF                         +7.5 ps     +8.1 ps     +6.1 ps
Hold buffers                                 1,005       1,073       960
Clock buffers                                417         466         455
``clk`` register spread, SS                  50.9 ps     43.2 ps     56.6 ps
===========================================  ==========  ==========  ==========

Sign-off's figures at 0.65 and 0.75 are from ``--only slack``, the buffers
from ``make hold-buffers`` and a count of the tree, the spread from ``make
clock-latency``. r29's table gave 1,003 hold buffers and a spread of 56.0 ps
at 0.65, from a scratch build with the flow of commit ``8287b5f``, which
came before the route stage's own port hold margin.

Each failure is one cone split by a macro, and it moves from one density to
the next: the luma path fails only at 0.65 and the grid-row path only at
0.75. The placer's log shows why the result is not smooth in density. Its
last timing-driven update comes at an overflow of 0.18 (iterations 178 to
184), where 0.70 and 0.75 met the clock (+7.9 and +15.7 ps) and 0.65 missed
it by 37.5 ps. The remaining hundred iterations spread the cells with no
timing weight, and global placement ended at -36.2, +19.8 and -58.4 ps.

The tree stage's repair removes both failures, and once routed no density
fails. Setup then follows density: 0.75 has the most slack at sign-off and
the fewest hold buffers. 0.70 leads in the register spread (43.2 ps against
50.9 and 56.6 ps, under a budget of 60.9 ps) and in hold slack, and nowhere
else. The choice of 0.70 therefore rests on its spread and hold, not on its
placement slack, and 0.75 would meet every budget that these figures cover.

Clock buffer power
------------------

``scripts/clock_buffer_power.tcl`` reads what a sign-off power check read
(its libraries, database, parasitics, drivers and activity) and walks each
clock tree from its port, counting a clock gate as a level. For every
buffer it gives the master, Vt, level, whether a clock gate lies above it,
input and output slew, wire and pin load, fanout, routed wire by layer,
toggle rate and power, and it sums them by level, master and gating. Its
totals match the power check: internal 640.9 and 731.6 uW, switching
1,164.3 and 1,177.9 uW, for ``ltm`` and ``ltm_compact``.

The difference lies in how many buffers are clocked in every cycle. Both
trees have 466 buffers, but ``ltm_compact`` has 149 above every clock gate
against ``ltm``'s 118, and 317 below a gate against 348. Above the gates it
has 63 leaf buffers for the 312 ungated registers of the last level, about
five registers each, against 42 with about seven. Such a leaf takes 3.03 uW
of internal power in both blocks, so the leaves add 63.3 uW. Level 2 adds
21.2 uW (11 buffers against 7, with input slews of 54.6 against 38.3 ps)
and level 4 adds 18.3 uW (41 buffers against 34), while level 3 takes 5.5
uW less. That makes 97.3 uW more above the gates. The gated part takes 6.6
uW less, which leaves the 0.091 mW that run r30 recorded.

===================================  ======================  ======================
Figure (sign-off power, 1.125 GHz)   ``ltm`` (release 1.4)   ``ltm_compact``
===================================  ======================  ======================
Clock buffers                        466                     466
Above every clock gate               118 (clk 92)            149 (clk 123)
Below a clock gate                   348                     317
Internal power above the gates       426.1 uW                523.4 uW
Internal power below the gates       214.8 uW                208.2 uW
Leaves of the 312 ungated registers  42, 3.03 uW each        63, 3.03 uW each
Level 2 buffers (all above gates)    7, slew in 38.3 ps      11, slew in 54.6 ps
BUFx12f, BUFx8, BUFx6f, BUFx4        177, 27, 218, 44        151, 13, 269, 33
Vt other than LVT                    15 (SLVT and RVT)       none
Mean input slew                      23.2 ps                 22.8 ps
Mean load, wire and pins             3.25 and 10.93 fF       2.98 and 10.69 fF
Mean fanout                          16.9                    16.5
Wire on buffer outputs               12,057 um               10,923 um
Tree wire M2, M3, M4                 2,266, 5,107, 3,543 um  2,242, 4,417, 3,270 um
Tree wire M5, M6, M7                 1,831, 3,173, 1,989 um  1,903, 2,824, 1,539 um
Switching power                      1,164.3 uW              1,177.9 uW
===================================  ======================  ======================

Apart from level 2, the buffers of ``ltm_compact`` are no larger, their
slews and loads no higher, and they use 10% less wire. Vt does not explain it either: every
buffer of ``ltm_compact`` is LVT, while ``ltm`` has 15 SLVT and RVT buffers
from its clock Vt steps, six of them BUFx12f in SLVT.

The tree builder makes the split at the clock tree stage. Counted by the
same script on ``8_cts.odb``, ``9_route_global.odb``,
``10_route_detail.odb`` and ``final.odb``, each block keeps its 118 or 149
buffers above the gates, so no later stage adds them. The tree stage's log
shows the shape. ``ltm``'s tree of ``clk`` is 5 to 6 levels deep and
``ltm_compact``'s is 5 levels throughout, with many more nets of fanout 5
and 6 (21 and 22 against 5 and 8). Switching power differs by only 13.6 uW,
because the extra always-clocked wire and pins weigh against the shorter
tree.

Adopting the grid fix
---------------------

The fix was then taken through the whole flow of commit ``554ef34`` in
``build/ltm_compact``, together with the clock balance over the twelve
worst paths that ``ltm_wide`` uses, and judged by the project's own
checks. The new detailed placement gave a tree whose registers of ``clk``
arrived from 140.1 to 244.2 ps at global route, so the balance found no
move that kept the spread, and the ECO's clock Vt steps brought the spread
only to 59.4 ps::

    balance: registers of clk from 140.1 to 244.2 ps, 427 clock buffers
    Skew of the 10 worst endpoints: -21.7 to +0.7 ps, at most 6 ps against a path
    FAIL: endpoint 1 (u_pixel.u_weights.w0[1]$_DFF_P_/QN -> u_pixel.s4_p0[25]$_DFF_P_/D): skew -21.7 ps, more than 6 ps against the path

Three of the ten worst endpoints had more than 6 ps of skew against them
(-21.7, -9.2 and -13.5 ps), with 1,139 hold buffers and 427 clock buffers.
The layout above with the fix alone (the flow's ten paths balanced), built
again and judged by the stage table, fails the same way::

    Skew of the 10 worst endpoints: -28.4 to +0.7 ps, at most 6 ps against a path
    FAIL: endpoint 10 (u_pixel.s0_r[1]$_DFF_P_/QN -> u_stats.luma[10]$_DFF_P_/D): skew -28.4 ps, more than 6 ps against the path

with four of the ten against their paths (-12.5, -16.8, -9.2 and -28.4
ps). The two layouts part in the last step of detailed placement.
Legalization and mirroring give the same HPWL with either grid (176,962.5
and 172,806.4 um), and the annealing that follows ends at 166,475.9 um with
release 1.5's grid and at 166,312.0 um with the fix, because it also aims
at room for routes, which the M6 straps take. Any change of the M6 straps
therefore gives a new placement and a new tree. Both layouts with the fix therefore fail a budget that release 1.5
meets,
and ``flow/blocks/ltm_compact.tcl`` keeps release 1.5's grid. The drop of
VSS, 1.40% against the specification's 3%, stays open with its cause and
the fix recorded here. Adopting it needs the tree of the new placement
brought within the spread first.

Repeating the figures
---------------------

The scripts read sign-off's own outputs, so run the checks first with an
``--out`` folder of your own. For the drop, give the folder of a run that
included ``ir``::

    signoff run signoff/ltm_compact.toml --only power,ir --out build/signoff/h2_ir_r30 -j 4
    python3 scripts/drop_map.py build/signoff/h2_ir_r30/ir --window 65 102.5 105 112.32
    DESIGN_DB=build/signoff/h2_ir_r30/layout/final.odb openroad -exit scripts/grid_straps.tcl

For the clock buffers, give a folder whose run included ``power``. Set
``TABLE_FILE`` to write one row per buffer as well. With ``DESIGN_DB``
instead of ``SIGNOFF_DIR`` the script only walks and counts the tree, which
the layout tool (*Tools*, section Steps) can do on any stage's database::

    SIGNOFF_DIR=build/signoff/h2_ir_r30 openroad -exit scripts/clock_buffer_power.tcl

``scripts/placement_paths.tcl`` times a placed database as detailed
placement does, so run it in the layout tool like a flow stage, with
``DESIGN_DB`` set to a ``7_place.odb``. ``PATH_COUNT`` sets how many worst
endpoints it reports, and ``ENDPOINTS`` names endpoint pins to report
instead.

Not checked
-----------

* Why the tree builder clusters the ungated registers of ``ltm_compact``
  more finely was not traced into the builder. No setting of the tree stage
  was tried against it.
* The grid change was judged by ``layout``, ``timing`` and ``lvs`` only:
  the function, logic and deck groups (DRC among them), ``frozen``,
  ``goals`` and ``record`` were not run on it. Of the project's own checks
  the stage table, hold buffers and clock latency ran. Its hold
  buffers were counted by ``make hold-buffers``, its spread by ``make
  clock-latency``.
* Only the M6 offset was tried. An M8 offset that brings VDD's last M8
  strap nearer the north edge was not.
* No other placement density, and no change to the placer's timing-driven
  updates, was tried.
* The drop, like all power of the memories, rests on their typical-only
  views and assumed power, so its figures are estimates.
