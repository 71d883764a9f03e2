r03: sign-off pass at the frozen outline
========================================

A clean clone of commit ``0b3fc3b`` was built from synthesis to the GDS and
signed off with ``make signoff SIGNOFF_FLAGS=--record``, which also wrote
``runs/signoff.csv``. The register files now stand upright on the east SRAM
of each pair, against the north core edge, so the core sized for 53% holds
the memory stack. They get their own M6 and M7 straps, every port has a
buffer, and the route stage repairs hold with a 12 ps margin.

.. image:: layout.png

The verdict was SIGNOFF PASS with 28 checks passed, in both modes and at the
slow, typical and fast corners::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ltm: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

========================  ===========  ===========
Figure                    r02          r03
========================  ===========  ===========
Setup slack, SS           +34.3 ps     +33.6 ps
Hold slack, FF            +4.5 ps      +5.6 ps
Static drop, VDD          3.42%        1.31%
Ports without a buffer    41           0
Core                      181.1 x      182.8 x
                          121.0 um     122.0 um
Placed cells              41,357       44,696
Power on the workload     45.7 mW      46.1 mW
Mutants caught            30 of 30     28 of 30
========================  ===========  ===========

The mutation check drew a new set after the RTL changed; the three
survivors are clock-gate enables whose change no output can show (see
*Verification* in ``doc/plan.rst``).

The project's own checks were run on the same build. The scan shift, reset
and netlist latency checks first stopped with "no simulation model" for the
clock gates that the tree had resized (ICGx3 to ICGx8DC); they now take the
function of the modelled gate, and pass::

    check_floorplan   94 passed, 0 failed
    vt_share          final.v: LVT 36.6%, SLVT 9.6%, RVT 53.8%
    scan_shift        28 passed, 0 failed
    reset_x           42 passed, 0 failed
    netlist_latency   5 passed, 0 failed
    stage-slack       stages: 21 passed, 0 failed

The pixel pipeline's stages end with 24.3 to 79.4 ps of setup slack at the
slow corner, inside the window of 0 to 222 ps::

    stage  regs  slack ps  worst path
    s1       68      79.4  u_frame.geom_hstep[0] -> u_pixel.position[22]
    s2      118      40.5  u_pixel.position[7] -> u_weights.u_square[20]
    s3      399      28.5  u_weights.t_q[4] -> u_weights.w0[5]
    s4      210      24.3  u_weights.w2[2] -> u_pixel.s4_p2[28]
    s5       55      47.3  u_pixel.s4_p2[6] -> u_pixel.s5_gain[14]
    s6       39      30.2  u_pixel.s5_rgb[25] -> u_pixel.s6_pixel[31]

Not checked: the memories' timing and power rest on their typical-only
views, so the slack on paths through them and the static drop are
estimates; the deck ran on 50 of the die's 247 windows.
