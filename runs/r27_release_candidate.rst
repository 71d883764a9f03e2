Run r27: clock tuning by threshold voltage, recorded
=====================================================

Run r27 is ``make signoff SIGNOFF_FLAGS=--record`` on commit ``6fbec4d``,
the whole flow of ``rtl/`` with the ECO stage's clock tuning, under both
configurations, then the project's own checks and ``make handoff``. It
renewed ``runs/signoff.csv`` and is the record that release 1.4's run is
held to. Stages 2 to 10 gave the same databases as run r26, since only the
ECO stage's script and the settings changed.

Sign-off (each configuration's ``report.json``: setup +119.0 ps at 889 ps
and +30.0 ps at 800 ps, hold +5.3 ps at FF in both modes, power 22.933 and
23.815 mW, static drop VDD 0.86% and 0.93%, VSS 0.75% and 0.81%, coverage
99.8% of lines and 98.7% of branches, mutants 27 of 30 and 18 of 20,
41,684 placed cells)::

    SIGNOFF PASS ltm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ltm_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Cause and fix
-------------

Run r26 missed two of release 1.2.1's figures: ``clk``'s register spread
at SS (67.4 ps, budget 60.9 ps) and the skew of the ten worst paths (down
to -37.1 ps, budget 6 ps against). A balance by tree taps moves a group by
30 to 45 ps, which the group's other paths, hold or the clock buffer count
could not pay for (r26, three versions of the route stage).

A clock gate or tree buffer can instead take the next faster or slower Vt
of its master, which moves its registers by 5 to 15 ps and changes no
wire, on the ECO stage's extracted timing. The geometry gate's RVT flavor
moved its group, the earliest, from 46 to 33 ps before the mean, and the
spread fell to 53.8 ps. Then twenty steps over eight rounds set the pixel
pipeline and the interpolator's stages upright: 13 cells stepped faster on
the launch's side and 7 slower on the capture's, each keeping its
registers' other paths within 2 ps of the worst setup slack, hold at 5 ps
or more, and no watched path more against its skew::

    clock vt: registers of clk from 165.5 to 232.9 ps at SS, setup floor 19.3 ps
    clock vt: u_frame.u_geom_gate.u_icg to ICGx8DC_ASAP7_75t_R, registers of clk from 178.9 to 232.7 ps
    clock vt: u_pixel.u_weights.w2\[1\]$_DFF_P_ -> u_pixel.s4_p2\[22\]$_DFF_P_, slack 21.8 ps, skew -19.0 ps: clkbuf_leaf_43_clk BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, ...
    clock vt: round 8, 0 leaf steps, registers of clk from 178.9 to 232.7 ps

``grep '^clock vt' build/ltm/logs/11_eco.log`` lists every step. The power
recovery then ran as before.

============================================  ==============  ==============  =============
Figure (stage tables and own checks)          r26             r27             Budget
============================================  ==============  ==============  =============
Worst skew of the ten worst, 800 ps           -37.1 ps        +13.6 ps        -6 ps
Worst skew of the ten worst, 889 ps           -37.1 ps        +13.6 ps        -6 ps
``clk`` register spread, SS                   67.4 ps         53.8 ps         60.9 ps
Worst setup slack at 800 ps (stage table)     21.6 ps         21.5 ps         met
Hold buffers                                  1,150           1,150           1,364
Clock buffers                                 466             466             466
SLVT share                                    10.8%           10.8%           35%
============================================  ==============  ==============  =============

The eleventh worst endpoint at 800 ps (``u_pixel.s4_p2[7]`` to
``u_pixel.s5_gain[15]``) keeps -13.8 ps of skew, 0.1 ps behind the tenth.

Checks on the same database
---------------------------

::

    check_floorplan: 95 passed, 0 failed
    scan_shift: 28 passed, 0 failed
    reset_x: 42 passed, 0 failed
    netlist_latency: 5 passed, 0 failed (8 cycles on RTL and routed netlist)
    vt_share: 41684 cells in build/ltm/final.v: LVT 10886 (26.1%), SLVT 4506 (10.8%), RVT 26292 (63.1%)
    stages: 137 passed, 0 failed (31 arithmetic stages in the window check), both grades
    hold buffers: 8 passed, 0 failed (1,150)
    power groups: 31 passed, 0 failed, at both clocks
    handoff ss: worst setup slack 110.5 ps, worst hold slack 15.9 ps
    handoff tt: worst setup slack 287.0 ps, worst hold slack 9.5 ps
    handoff ff: worst setup slack 357.2 ps, worst hold slack 5.6 ps
    handoff: 15 files in build/ltm/handoff, every check passed

The stage windows are 110.5 to 152.5 ps at 889 ps and 21.5 to 63.5 ps at
800 ps. The LEF has release 1.3's sha256 (``1770a221…``), and each
corner's timing view agrees with the routed database within 0.5 ps
(``reg_addr[2]``). ``make clock-latency`` gives ``clk``'s registers at SS
a mean of 187.6 ps and a spread of 53.8 ps.

The run took 28.5 minutes. Its files have these sha256, which the release
run must rebuild:

=========================  ====================================================================
File                       sha256
=========================  ====================================================================
``1_synth.v``              ``a551a4ff5eb2817b203bb520c7cd47264951678e497b46b5ec34ff6cef85ff54``
``10_route_detail.odb``    ``20014926361efdc31c7eab264dbad602f08752f2df01fe50aecec90ca4f231bd``
``final.def``              ``d8934069ada1d7ac582a1ad70b7828bb8a803371888378780e7969eb3c641d7b``
``final.v``                ``626ee693c6dcbd3710adfab968308b3b7c11df17a6b01f680ac026ffeb1d3092``
``final.gds``              ``0becc89a4876becf56a7ac4833e5cd9ba7af40bcad7ded1b55d3692f5d360327``
=========================  ====================================================================

Continuous integration
----------------------

``.ci/run`` passed 12 of 12 checks on a clean clone of ``6fbec4d`` in 14
minutes, with the installs left out (``CI_SKIP_INSTALL``), since the
machine has them.

Not done
--------

The release run on a clean clone follows (run r28).
