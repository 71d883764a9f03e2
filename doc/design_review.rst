Design review
=============

The plan was reviewed against the statement of work. Each finding below is a
concrete case that failed on the plan, with the fix that the specification
now carries and the run that covers it.
Bench runs are named by their case (``+case=NAME``); model tests are in
``model/``.

=====  ========  ==============================================  ==============================================  ==========================================
ID     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==========================================
R1     high      Block sums cleared only in the last line of a   The first line of each block row writes its     bench ``core_reset`` (reset mid-frame),
                 block row, so a reset or an early start of      runs without reading.                           ``early_sof``; gate-level runs from random
                 frame left stale sums (flat 1,000 read as                                                       and all-ones starts
                 1,625).
R2     high      Settings copy raced the solver; an update in    Copy only at step 2 of a sequence or when the   bench ``update_solve``, ``cfg_reset``,
                 blanking landed mid-solve; a configuration      core is idle; handshake halves drop while the   ``phase`` at cfg_clk phases of 1300 ps
                 reset during a copy completed it later with     other domain's reset is asserted.               and 3700 ps, both in the sign-off
                 reset values.                                                                                   bench, same expected output
R3     high      Block size changed between frames, so the       A geometry change invalidates the grid; the     bench ``geometry``
                 solve mixed geometries and the temporal blend   next frame passes at unity while it collects
                 mixed places.                                   statistics, and the next solve skips the
                                                                 blend.
R4     high      Stages cut by operation left 340 to 460 ps of   Stages cut by synthesized delay; latency set    trial synthesis stage table
                 slack, outside the 0 to 222 ps window.          once at trial synthesis (8 cycles).             (``doc/plan.rst``, Pipeline stages);
                                                                                                                 per-stage slack table of the routed
                                                                                                                 database
R5     high      Variance from the 12-bit sum against squared    Variance about the mean of the same 10-bit      model tests (flat 0, 2050, 4095; noisy);
                 10-bit values went negative (flat 4095 gave     values, using the low-bit sums, exact for flat  bench ``variance``
                 -1,535).                                        blocks by the 2^40 reciprocal.
R6     high      Overshoot below zero wrapped to 15.78 when      Vertical and horizontal sums signed s5.12;      model tests; bench ``overshoot``
                 rounded to u4.12 before the clamp.              clamp before narrowing.
R7     medium    Separately rounded weights summed to 1,023 or   Three weights rounded, the fourth is 1,024      model test of all 1,024 fractions;
                 1,025, so a flat grid shifted pixels.           less their sum, in both passes.                 bench ``overshoot`` (flat unity grid)
R8     medium    A 377-pixel line with 8-pixel blocks finished   Two-entry queue ahead of the reciprocal         bench ``edge_377``
                 two blocks one cycle apart and lost one.        multiplier; the solve waits for the drain.
R9     medium    Early start of frame found no line 0; short     Overrun frames at unity gain; sequence length   bench ``early_sof``; bench ``workload``
                 blanking left the solve unfinished; the         stated as a formula and bounded at              prints ``solver_cycles``
                 schedule overran at 56 columns.                 GRID_COLS x 32 cells and 8 passes.
R10    medium    Synchronous reset behind a clock gate never     Every clock gate's enable includes its          four-state reset simulation; gate-level
                 acted, so ``irq`` was unknown after reset.      domain's reset.                                 runs from all-ones starts
S1     high      Frames shorter than the programmed height made  Copies are also taken when the core is idle,    bench ``early_sof`` (short frames, then
                 every frame an overrun, and no copy point ever  including during overrun frames, and a frame    HEIGHT reprogrammed)
                 came, so a new HEIGHT could not be applied.     cut short runs the short sequence, which also
                                                                 rewrites line 0 of the line buffer.
S2     high      The widened lower bound (0.25 - 0.5) let a      Bounds are saturated to 0 and 65,535 before     model test; bench ``overshoot``
                 negative gain through the clamp, which then     they are stored, and the clamp acts on the
                 wrapped to almost 16.                           signed sum.
S3     medium    Settings written after CTRL.UPDATE either       While UPDATE reads 1 settings writes are        bench ``update_solve``
                 mixed into the copy or stalled the port for a   acknowledged, discarded and flagged
                 frame.                                          (DISCARDED); the port never stalls.
S4     high      A configuration reset during the copy cleared   The request drops at once, the settings clear   bench ``cfg_reset`` (reset with an update
                 the settings while the core could still         two cycles later, and the port stays closed     pending during a solve); the sub-cycle
                 sample them.                                    until then.                                     race itself is not reached by simulation
S5     medium    A core reset alone cleared the applied          A core reset leaves the core disabled until     bench ``core_reset``
                 settings with nothing to restore or report      the next copy, sets CORE_RESET, and a pending
                 them.                                           update is taken as soon as the core is idle.
=====  ========  ==============================================  ==============================================  ==========================================

Release 1.1
-----------

Release 1.0 was reviewed once more, from its sign-off power table and its
records. These findings are closed in release 1.1.

=====  ========  ==============================================  ==============================================  ==========================================
ID     Severity  Finding                                         Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==========================================
P1     high      The six memories took 25.0 of the 31.9 mW of    Each memory wrapper gates its clock pins by     sign-off power on the workload, goal of
                 the cells' and memories' Liberty power, on      their accesses; the tree clocks the gated       34.0 mW; ``make power``; bench
                 clock pins that toggled in every cycle. No      branches ahead of the registers to spare        ``tb/ltm_gate_checks.sv`` (memory rule)
                 memory clock was gated.                         memory-input hold buffers.
F1     medium    Three mutants were listed as uncatchable        *Clock gates* states when every gate opens,     ``tb/ltm_gate_checks.sv`` in every run;
                 because each changes only when a clock gate     and the bench checks it at the gates' and       ``make gate-checks``
                 opens, and a memory gate held open would be     memories' pins.
                 as invisible.
F2     medium    SEQ_CYCLES after a short last line was neither  The model waits out the running pass; the RTL   bench ``errors`` (frames of 16 and 30-pixel
                 modelled nor checked, and the RTL ended the     holds the drain for its table length.           lines)
                 drain early after a last line that stopped
                 inside a block (84 for 89).
F3     low       The records named a tag that a copy of the      Each release is named by its commit and its     README, section Releases
                 repository does not hold.                       record in ``runs/``.
F4     low       The release run's clone had no locked limits    The release run is made in a clone that has     ``runs/r11_release.rst``
                 beside it, so the lock check read not           them beside it, and its lock check passes.
                 applicable.
=====  ========  ==============================================  ==============================================  ==========================================

Release 1.2
-----------

Release 1.1 was reviewed again, from its layout picture, its clock tree and
the path reports of its ECO stage, ahead of a second speed grade at 800 ps
on the same layout. These findings are closed in release 1.2, and G2 in
release 1.2.1.

=====  ========  ==============================================  ==============================================  ==========================================
ID     Severity  Finding                                         Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==========================================
G1     medium    ``clk``'s tree had 624 buffers (751 with        The clustering was sized from the sink set:     run r14 (four bounds against the
                 ``cfg_clk``'s), more than release 1.0's 415,    the builder's own slew aim, not sign-off's      default); run r17's tree and power
                 and the clock buffers took 2.14 mW, more than   limit, binds at about 40 registers a leaf,      tables (``runs/r17_signoff.rst``)
                 all the logic.                                  and no bound beat the default on the 800 ps
                                                                 placement. Release 1.2 has 334 and 128
                                                                 buffers, 186.5 ps of mean insertion delay
                                                                 at SS (was 210.7), 44.0 ps of spread (was
                                                                 100.0) and 1.77 mW of clock buffers at
                                                                 1.125 GHz (was 2.14).
G2     high      The worst path at 889 ps lost 44 ps to local    Release 1.2: the two gated groups that launch   stage table's worst endpoints and named
                 skew inside the pixel pipeline; at 800 ps the   the worst stages tap the tree one buffer        paths with their clocks; runs r14, r17,
                 same pattern would cost the grade.              higher. The pixel weights kept -19.4 to         r19 and r21
                                                                 -20.0 ps against them (run r17), since the
                                                                 tree stage's placement estimate misplaced
                                                                 their launch by 18 ps. Release 1.2.1: the
                                                                 route stage balances the worst paths on the
                                                                 global routes, which match the routed
                                                                 clocks within 1.7 ps (run r19), with eight
                                                                 moves (*Concarneau-LTM specification*,
                                                                 Clock tree taps). In run r21 the ten worst
                                                                 paths at 800 ps have -5.8 to +1.1 ps of
                                                                 skew, and the pixel weights +15.3 ps in
                                                                 their favour.
G3     low       The round stage met the window only through a   Judged again at 800 ps: without the tap it has  run r14 trial A; run r17's stage tables
                 three-buffer early tap.                         106.3 ps on the global routes, so the tap was
                                                                 dropped. In run r17 the stage has 110.5 ps
                                                                 at 800 ps and 199.5 ps at 889 ps.
G4     low       The east eighth of the core held no cells       Measured in run r14: the worst paths are 10     *Concarneau-LTM floorplan*, Placement
                 while the channels between the SRAMs carried    to 35 um long with 4 to 8 ps of wire delay,     density; run r14
                 dense vertical routing.                         and the channels use 11 to 30% of their
                                                                 tracks. The density stays at 0.60; the
                                                                 floorplan document says why.
G5     low       Releases 1.0 and 1.1 predate the 1.25 GHz       *Concarneau-LTM runs*, section Releases, says   runs r15 and r16
                 limits, so beside today's locked files their    so and gives the steps that rebuild each
                 sign-off fails the lock item.                   release to its own record.
=====  ========  ==============================================  ==============================================  ==========================================

Release 1.3 was reviewed as a functional ECO on release 1.2.1's layout:

=====  ========  ==============================================  ==============================================  ==========================================
ID     Severity  Finding                                         Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==========================================
H1     medium    An analysis run with another thread count       When every goal only reads finished layouts     run r24: every analysis target with two
                 (``make clock-latency NUM_THREADS=2``, run      (``stage-slack``, ``handoff``,                  threads shows no stage under ``make -n``,
                 r21) changed the layout stages' command line    ``own-checks`` and the rest), the Makefile      release 1.2.1's Makefile shows eleven, and
                 and remade synthesis and stages 2 to 8 inside   defines no stage rule, so nothing is remade.    a changed ``flow/12_gds.tcl`` remakes that
                 a build that sign-off was reading.              Every line of a stamp's recipe runs under       stage alone
                                                                 ``make -n``, so a dry run shows the stages
                                                                 whose inputs changed.
H2     low       Paths beyond the ten worst keep up to -42.6 ps  The ECO's paths are listed: the stage tables    stage tables of run r25 at 889 and 800 ps
                 of skew, clock gate enables up to -68.3 ps,     of both grades give the worst setup path in
                 and the balance moves raised ``clk``'s spread   and out of each new flip-flop and through
                 and the hold buffers. The ECO must not add to   each new gate, with its skew. No tree buffer
                 it.                                             or hold buffer is added.
H3     low       The east eighth of the core is nearly empty,    The free sites within 10 um of each new         *Concarneau-LTM floorplan*, Functional
                 while the ECO needs free sites beside the       cell's loads were counted before placing        ECO of release 1.3; run r24
                 register block, the frame controller and the    (8,068 to 33,538), and every new cell went
                 sequencer.                                      within 4.9 um of the middle of its pins.
=====  ========  ==============================================  ==============================================  ==========================================

Release 1.4 was reviewed as a base-layer re-spin of release 1.3's function,
built by the whole flow from ``rtl/`` with release 1.3's abstract:

=====  ========  ==============================================  ==============================================  ==========================================
ID     Severity  Finding                                         Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==========================================
J1     medium    The released RTL was a patch applied into       ``rtl/`` holds release 1.3's function in the    every sign-off and CI run; the cases'
                 ``build/``, and ``design.json`` named           files that own the logic, and ``design.json``   expected outputs are unchanged
                 generated files.                                and both configurations name it. The patch,
                                                                 the ECO's scripts and ``make base`` left the
                                                                 tree; release 1.3 is built from its commit.
J2     medium    ``equiv`` proved release 1.3's layout against   The layout is the whole flow's, and             run r26, ``equiv`` of both grades
                 a netlist made by the same patch, and four      ``files.synth`` is its own synthesis.
                 next states stayed undecided against the
                 RTL's own synthesis.
J3     medium    The whole flow missed the placed-cell goal      Synthesis grew in ``u_solver`` alone: the       ``scripts/synth_units.py`` (run r26);
                 (43,298) and the shift hold at FF (-0.5 ps),    tone and strength lookups, built from a         port hold lines of the route stage;
                 and its synthesis grew by 1,158 cells for a     summed index as two whole tables, took 1,485    sign-off ``slack`` of both grades
                 23-cell function.                               and 428 cells where release 1.2.1 had 304 and
                                                                 102. The lookups now decode the bin and the
                                                                 step (301 and 106). The port hold miss came
                                                                 from the layout tool timing an input delay's
                                                                 reference 16 ps later than sign-off, which
                                                                 the route stage now measures and adds
                                                                 (``repair_port_hold``).
J4     low       The sign-off bench dropped the 1300 ps phase    Merged runs (``variance_overshoot``,            sign-off ``bench``, 12 runs
                 run to make room for the freeze run.            ``freeze_all``) replay every command of their
                                                                 parts, so both phase runs are back.
J5     low       No case set FREEZE while a solve runs, and two  ``freeze_update`` sets FREEZE with UPDATE on    ``make freeze-mutants`` (22 mutants);
                 FREEZE mutants were held by one register read   each side of the copy step, ``freeze_resets``   the two reset mutants still fail on
                 each.                                           judges each reset by the next frames. The two   reads alone (open)
                                                                 reset mutants still die on reads only,
                                                                 because the next copy overwrites either bit
                                                                 before a solve can read it.
J6     low       The route-stage balance left -13.5 ps of skew   Tree taps move a group by 30 to 45 ps, which    stage tables of run r27 at 889 and
                 on a ten-worst path of the whole flow at 800    its other paths, hold or the clock buffer       800 ps: the ten worst have +13.6 to
                 ps.                                             budget could not pay for (run r26). The ECO     +20.5 ps; clock latency report, 53.8 ps
                                                                 stage now steps clock gates and buffers to      of spread at SS
                                                                 another Vt on the extracted wires (5 to 15
                                                                 ps each, no wire changes), judged on routed
                                                                 arrivals: the geometry gate for the spread,
                                                                 then 20 cells for the worst paths.
=====  ========  ==============================================  ==============================================  ==========================================

The README and the hold buffer check were reviewed after release 1.4:

=====  ========  ==============================================  ==============================================  ==========================================
ID     Severity  Finding                                         Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==========================================
K1     low       The README showed ``runs/layout.png``, 2.8 MB   ``scripts/small_picture.sh`` scales it to 800   README, its picture
                 at 1599 x 1118 pixels.                          pixels wide with a 256-colour palette into
                                                                 ``runs/layout_small.png`` (800 x 559, 166 kB),
                                                                 which the README shows. *Concarneau-LTM runs*
                                                                 says what writes it.
K2     low       The README had grown to 268 lines, with the     Both moved to *Concarneau-LTM runs*, sections   README (244 lines with the derivative) and
                 steps that rebuild each release and the items   Releases and Closed in release 1.4. The README  *Concarneau-LTM runs*
                 closed in release 1.4.                          keeps the design, the picture, the targets,
                                                                 the status, the make targets, the tools, the
                                                                 documents and the Releases table.
K3     low       The README's release 1.3 entry for static IR    The release 1.3 column left the README for the  ``runs/r28_release.rst``, Release 1.3
                 drop (1.02% and 1.13%) gave VDD at both         derivative's, and the README points to run      against release 1.4
                 grades, where the other columns give VDD and    r28's record, whose table gives VDD 1.02% and
                 VSS at one grade.                               VSS 1.01% at 1.125 GHz, and VDD 1.13% and VSS
                                                                 1.11% at 1.25 GHz.
K4     low       ``make hold-buffers`` failed only above 1,885   The check now fails above 1,364 for each        ``make hold-buffers``; run r29 saw
                 while releases since 1.2.1 are held to 1,364.   block, and the README's row of ``make           it fail with a limit of 1,072
                                                                 hold-buffers`` says so. It also counts the
                                                                 port hold repair's buffers.
=====  ========  ==============================================  ==============================================  ==========================================

Findings on release 1.5's views and on figures of ``ltm_compact`` that its
records left without a cause:

=====  ========  ==============================================  ==============================================  ==========================================
ID     Severity  Finding                                         Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==========================================
L1     medium    The views of ``ltm`` and ``ltm_compact`` both   ``make handoff`` renames a derivative's views   ``make handoff BLOCK=ltm_compact``: 12
                 carried the name ``ltm`` (LEF macro, GDS top,   after sign-off from those written under         views equal to the signed-off ones apart
                 Liberty cell, netlist module, SPEF, SDC and     ``ltm``, in their name lines only. The GDS top  from the name lines, 42 layers of
                 file names), so a library or GDS merge kept     and the router's vias take the block's name,    12,783,790 shapes equal. ``make handoff``:
                 one of them. Merged, the two signed-off GDS     the kit's cells and empty memories keep         13 of 15 files keep release 1.5's sha256,
                 kept one top ``ltm``, and 20 of                 theirs. A names check compares each view with   and the stage tables differ only by the
                 ``ltm_compact``'s 235 cells lost their shapes.  its signed-off view (GDS by shape count, XOR    skew line that the stage table has gained
                                                                 and labels per layer). ``make handoff-merge``   since. ``make handoff-merge`` fails on the
                                                                 fails on a cell name with two contents.         two ``final.gds`` and merges the hand-off
                                                                                                                 GDS into 295 cells.
L2     low       ``ltm_compact``'s static drop was VSS 1.40%     A fault of the grid, fixed in release 1.7. One  run r31: ``scripts/grid_straps.tcl`` and
                 against VDD 0.99% (run r30), the reverse of     VSS M6 strap 0.54 um under the north core       ``scripts/drop_map.py`` on sign-off's drop
                 ``ltm``, with no recorded cause. ``ltm``'s M6   edge, as in ``ltm`` (``added_m6_straps``),      check; run r34: the three blocks rebuilt
                 offset leaves the last VSS M6 strap 10.26 um    laid after detailed placement so that release   byte for byte with the list empty; run
                 under the derivative's north core edge (VDD's   1.5's placement and tree stay; VSS 0.87% and    r35: sign-off with ``--record`` and ``make
                 4.86 um), so the north rows beside ``u_lbuf``   VDD 0.98%. The strap moved the pair ``w0 ->     own-checks`` on the new layout; run r36,
                 reach VSS over M5 alone and drop 9.8 mV.        b_p0`` from eleventh to sixth of the worst      the release run
                                                                 endpoints with -16.6 ps of skew (run r34), so
                                                                 the derivative balances twelve, as
                                                                 ``ltm_wide`` does. Setup slack fell from +45.0
                                                                 to +25.9 ps. ``m6_offset 1.62``, tried first,
                                                                 gave a new placement and three or four
                                                                 ten-worst paths against their skew (run r31).
L3     low       Run r29's density table had placement WNS       None to the setting. Each failure is one cone   run r31: ``scripts/placement_paths.tcl``
                 -43.9, +1.1 and -45.6 ps at 0.65, 0.70 and      split by a macro, the luma adder astride        on the three placements, and routed
                 0.75, so 0.70 looked drawn rather than chosen.  ``u_sums`` at 0.65 and ``u_vinterp.a_d3[2]``    layouts at 0.65 and 0.75 judged by
                                                                 east of ``u_grid0`` at 0.75. The tree stage     ``--only slack``; the wide derivative's
                                                                 repairs both, and sign-off gives +39.2, +45.0   grid pair judged the same way (run r32)
                                                                 and +50.9 ps. 0.70 is chosen for its ``clk``
                                                                 spread (43.2 ps against 50.9 and 56.6) and
                                                                 hold, not its placement slack.
L4     low       ``ltm_compact``'s clock buffers took 0.104 mW   None. The cause is recorded: the tree builder   run r31: ``scripts/clock_buffer_power.tcl``
                 more than ``ltm``'s with the same 466           puts 149 buffers above every clock gate         on sign-off's power check of both blocks,
                 (internal 0.732 against 0.641 mW), and the      against 118, most of them leaves of the 312     and its tree count on each stage's database
                 records gave no cause.                          ungated registers (63 against 42, 3.03 uW
                                                                 each). Sizes, Vt, slews, loads and wire are
                                                                 the same or smaller but for level 2.
=====  ========  ==============================================  ==============================================  ==========================================

Findings on release 1.7's RTL, and on the layouts that the whole flow built
from the mended RTL:

=====  ========  ==============================================  ==============================================  ==========================================
ID     Severity  Finding                                         Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==========================================
C1     high      The crossing's reset copies, cleared            Exactly one flip-flop samples each copy         ``make reset-race``: gate netlists of the
                 asynchronously by their pins, were sampled by   (``core_live``, ``cfg_rst_n_core_q``); every    configuration domain and crossing with 5
                 several flip-flops through logic of different   other use takes these registered copies, and    ps a gate, resets falling 1 to 60 ps
                 depth at one edge. A core reset falling a few   each edge detector compares them with one more  before the edge: every offset passes, and
                 tens of ps before a ``cfg_clk`` edge could      register (``core_live_q``,                      a copy patched back to the raw copies
                 clear ``core_live`` without setting             ``cfg_rst_n_core_q2``). CORE_RESET is set one   fails each of the three cases (30 to 34,
                 CORE_RESET, a copy completing at that edge      edge later, at the second rising edge after     30 to 34 and 25 to 29 ps)
                 could clear UPDATE without UPDATE_DONE or the   the fall.
                 reverse, and events gathered before a
                 configuration reset could survive it.
                 Zero-delay simulation never showed it.
C2     medium    The new placements gave new trees, and the      The ECO stage's last step speeds the logic of   stage tables of run r37: the ten worst
                 flow's clock moves left ten-worst paths         each worst path that leans more than 4 ps on    have -0.9 to +6.1 ps (``ltm``), -3.9 to
                 against their skew: ``ltm`` one at -16.8 ps,    the tree to the next faster Vt until none       -1.5 ps (``ltm_compact``) and -0.8 to
                 ``ltm_compact`` all ten at -9.7 to -26.9 ps,    does (*Concarneau-LTM floorplan*, Clock tree    +5.9 ps (``ltm_wide``)
                 where the stages around them are as tight as    and routing); 288 and 2,751 cells, none in
                 they are, so no clock move could pay.           ``ltm_wide``.
C3     low       ``ltm_wide``'s new placement gave the tree      ``clock_leaf_slew 47`` for ``ltm_wide``:        ``make hold-buffers BLOCK=ltm_wide`` on
                 builder room in every row, so its leaves held   462 clock buffers. The count does not fall      run r37's layout
                 the libraries' 37.5 ps and took 622 clock       evenly with the aim (42 to 50 ps gave 463 to
                 buffers, over the budget of 466.                597 at the tree stage).
=====  ========  ==============================================  ==============================================  ==========================================
