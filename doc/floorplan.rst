Concarneau-LTM floorplan
========================

``ltm`` is a flat block with four 256x128 SRAMs standing along its south
edge, two register files standing on two of them against the north edge, both
pixel buses on the north edge and every other port on the west edge. Signals
route on M1 to M7. The power grid ends in an M8 and M9 mesh whose M9 straps
are the block's supply pins. This guide derives the sizes that
``flow/settings.tcl`` holds and shows how to run and check the layout from the
floorplan to the GDS.

Outline
-------

The core is sized for 53% utilization, counting standard cells and macros,
with a width of 1.5 times its height. The floorplan stage sums the cell area
of the synthesized netlist and the macro area, divides by 0.53, and takes the
width as the square root of 1.5 times that area. Width is rounded up to whole
sites (0.054 um) and height to whole rows (0.27 um).

The core must also hold the memory stacks at its west and centre columns. A
stack is an SRAM (84 um), the halos of the SRAM and of the register file on
it (2.16 um together) and the taller register file (33.6 um), 119.76 um in
all. The stage stops if the 53% outline is lower than that, which happens
once the standard cells fall below about 5,270 um2, 7% under the current
netlist. A larger ``GRID_COLS`` only adds room.

The core margin is 2.16 um on every side. It is a whole number of rows and of
M4 tracks (0.048 um), so rows, macro pins and tracks all start in step from
the die origin.

=============================  =====================  ==========================
Item                           Current synthesis      Note
=============================  =====================  ==========================
Standard cells                 37,099, 5,680 um2      ``GRID_COLS`` 56
Macros                         6,133 um2              4 SRAMs, 2 register files
Core                           182.844 x 122.040 um   3,386 sites, 452 rows
Die                            187.164 x 126.360 um
Utilization at the floorplan   52.9%                  target 53%
=============================  =====================  ==========================

The outline is frozen at these sizes: ``flow/settings.tcl`` holds the
``core_width`` and ``core_height`` that the floorplan stage printed, and the
stage uses them as given. It still stops if the memory stack no longer fits.
Emptying both values makes the stage size the core from the netlist again.

Macros
------

Each SRAM (16.72 x 84 um) has all its pins on one long side, on M4, at a
pitch of 0.288 um. The SRAMs stand upright in two facing pairs along the
south core edge. The west SRAM of each pair is mirrored (MY), so its pins face
east, and the east SRAM is unmirrored (R0), so its pins face west. Each
pair's logic sits in the channel between the pins. The statistics pair is
flush with the west core edge, and the grid pair is centred on the core.

The register files (8.36 um wide) also have their pins on one long side. Each
stands unmirrored on the east SRAM of its pair, flush with the north core
edge, with its pins facing west over the north end of the channel. ``u_lbuf``
thus stands just east of the fold of the pixel pipeline, and ``u_sums`` faces
the statistics logic and the register logic in the north-west. Laid on their
side, the register files would present their M4 pins along a horizontal edge,
0.096 um apart on ``u_sums``. M4 runs horizontally, and its minimum area
makes every pin's landing grow along the edge into its neighbours, so the
router could not close the spacing at those pins. Upright, the landings grow
away from the macro.

Every macro is found by its master and the name of its wrapper instance, so
the scripts hold no instance paths. Every macro origin lies on the 0.048 um
M4 grid, so the pins sit on tracks.

==========  ==================  ===========  ================================
Macro       Master              Orientation  Lower left to upper right (um)
==========  ==================  ===========  ================================
u_mean      fakeram_256x128     MY           (2.160, 2.160) (18.880, 86.160)
u_var       fakeram_256x128     R0           (37.240, 2.160) (53.960, 86.160)
u_sums      fakeregfile_64x64   R0           (37.240, 96.192) (45.600, 124.192)
u_grid0     fakeram_256x128     MY           (70.200, 2.160) (86.920, 86.160)
u_grid1     fakeram_256x128     R0           (105.280, 2.160) (122.000, 86.160)
u_lbuf      fakeregfile_128x64  R0           (105.280, 90.576) (113.640, 124.176)
==========  ==================  ===========  ================================

The channel of each pair is 18.36 um wide. Each SRAM has 267 signal pins,
138 of them inputs other than the clock. About five hold buffers are expected
on each input, 1,380 BUFx2 cells a pair, plus a register at each data and
address pin, together about 320 um2. At 40% row density they need about 10 um
of rows along the 84 um channel. Routing needs more: the pins of a pair bring
about 534 nets to the channel's north end, and M3, M5 and M7 give 64 vertical
tracks per um, of which about half remain free after power straps and local
wiring, so about 17 um. The channel is therefore 16.2 um of rows plus a
1.08 um halo on each side.

Rows beside a macro must be at least 14 um wide, since narrower rows get no
taps. The macros are flush with the core edges, and the grid pair is moved
east whenever centring it would leave less than 14 um of rows beside the
statistics pair. The halo of 1.08 um (4 rows) is kept free of rows and cells
around every macro. A stack of SRAM and register file closes its column from
the south to the north edge for M1 to M4, so wires cross the columns on M6
(M5 and M7 pass over them north to south).

The channels have no placement blockages. The trial placement below used
about half of the statistics channel and global routing found no overflow
there. Add soft blockages over the channel ends if a later netlist fills
them.

Pins
----

The north edge holds the two pixel buses, 78 pins on M5, in the order of
the neighbouring stages given in *Concarneau-LTM interface*, section Pin
placement. The pitch is the largest whole number of M5 tracks (0.048 um) at
which the 78 pins fit within the middle 40% of the die width, and the buses
are centred on the edge.

All other ports lie on the west edge, on M4. The register port and ``irq``
sit at the north end of the edge, beside the register logic above the
statistics pair. The clocks, resets and scan ports follow south of them, in
front of ``u_mean``, and their nets cross the memory on M5 to M7.

==============================  =====  ========  ======================
Group                           Layer  Pitch     Span (um)
==============================  =====  ========  ======================
Pixel input and output buses    M5     0.912 um  x 58.476 to 128.700
Register port and irq           M4     0.48 um   y 85.548 to 123.468
clk, rst_n, cfg_clk, cfg_rst_n  M4     0.96 um   y 79.308 to 82.188
scan_en, scan_in, scan_out      M4     0.96 um   y 58.188 to 75.468
==============================  =====  ========  ======================

Within a group the order is that of the port table, with buses from the top
bit down.

Power grid
----------

=====  =========================  ========  ========  ===========================
Layer  Shapes                     Width     Pitch     Joined to
=====  =========================  ========  ========  ===========================
M1/M2  rails on the cell rows     0.018 um  0.54 um   each other, M5
M5     vertical straps            0.12 um   5.4 um    rails, M6
M6     horizontal straps          0.288 um  10.8 um   M5, M7
M7     vertical straps            0.288 um  10.8 um   M6, M8
M8     horizontal straps          1.6 um    10.8 um   M7, M9
M9     vertical straps, pins      1.6 um    21.6 um   M8
M5     straps over each memory    0.12 um   2.16 um   the memory's M4 pins, M6
M6     over each register file    0.288 um  4.32 um   M5, M7
M7     over each register file    0.288 um  2.16 um   M6, M8
=====  =========================  ========  ========  ===========================

Pitches are those of one net. M6 and M8 both run horizontally, so the M7
straps join them. The M5 pitch puts three straps of each net into every
channel. V6 cuts are spaced 0.078 um and V8 cuts 0.114 um apart, because the
generated arrays break the sign-off deck's spacing rules. The straps over the
memories stop 0.27 um outside them, so the core straps still reach the rails
beside each memory.

The register files get M6 and M7 straps of their own. The sign-off takes
their power from their Liberty views, about 6 mW each at the workload's
activity, twice an SRAM's, and a register file only 8.36 um wide meets few
core straps. With the core straps alone the sign-off found 3.4% of drop at
``u_sums``, against 1.6% or less at the logic around it. With their own
straps the worst drop is 1.3%, at ``u_mean``.

The grid is sized for the specification's limit of 3% static IR drop per
rail, with 3 mW for each SRAM and 1 mW for each register file. The cells
take about 21 mW at a toggle rate of 0.2, so the block draws about 35 mW,
2.3 uA/um2 on average at 0.63 V. The table adds the worst drop of each level
at three times that density, where the logic is densest.

==============================  ==========
Level                           Drop (mV)
==============================  ==========
Rails between M5 straps         0.4
V1 to V4 under each strap       1.3
M5 between M6 straps            2.1
V5                              2.3
M6 between M7 straps            1.4
V6                              0.6
M7 between M8 straps            1.5
V7, M8 and V8                   1.0
Total                           10.5
==============================  ==========

That is 1.7% of 0.63 V, and 0.6% at the average density. The detailed
placement stage repeats the estimate with the memories at their assumed power
and every net at the same toggle rate. On the trial placement it gave an
average drop of 0.5% on either rail. The worst drop, up to 5.8%, lies at
single clock gates that drive a whole gated clock until the clock tree is
built, and it moves with them from run to run. The sign-off, on the routed
layout with the workload's activity at the typical corner (0.7 V), found
1.3% on VDD and 1.2% on VSS. These figures rest on typical-only memory
models, so they are estimates.

Scan
----

After the floorplan, every DFFHQNx1 to DFFHQNx3 is replaced by the SDFHx1
to SDFHx3 of the same Vt, with SE on ``scan_en``. The scan flip-flops have
only QN, so each chain inverts at every stage. The reset synchronizers'
flip-flops, which have an asynchronous reset, stay out of the chains, and the
stage fails on any other flip-flop without a scan equivalent.

After global placement the scan flip-flops are sorted by the clock port that
reaches their clock pin through clock gates and buffers. Chain 8 takes the
``cfg_clk`` flip-flops. The ``clk`` flip-flops are cut into eight horizontal
bands of equal count, chains 0 to 7 from south to north. Within a band the
flip-flops are grouped by the clock gate in front of them, and each group is
taken nearest first. The groups run east along the lower half of the band
and back west along the upper half, so both ends lie near the scan pins.

Once the clock tree is built, each chain is reordered by leaf buffer before
any repair. It keeps its flip-flops and its last flip-flop, and takes them
leaf by leaf, each next leaf being the nearest of those whose clock path
parts lowest in the tree from the last one. Scan neighbours then share a
leaf or a low branch, so the hold check of a QN to SI path sees almost no
derated clock path that is not common to both ends. Ordered by location
alone, neighbours on different clock gates needed a hold buffer in 61% of
cases, and the shift mode took about 2,800 hold buffers. Run
``make hold-buffers`` to count the hold buffers of the routed layout by mode
and class. No chain ends on the first stage of an
``ltm_sync`` instance (a register named ``stage1``), because its captured
value can be metastable and would go straight to the tester. Where a band
would end on one, the last flip-flop that may end a chain is moved to the
end instead.
The tie cells that drive ``scan_out`` in the RTL are removed and the last QN
of each chain drives the port.

==========  ========  ==========================  ==========================
Chains      Domain    Flip-flops, release 1.2.1   Flip-flops, release 1.3
==========  ========  ==========================  ==========================
0 to 7      clk       1,065 or 1,066 each         1,065 or 1,066 each
8           cfg_clk   859                         861
==========  ========  ==========================  ==========================

The functional ECO of release 1.3 puts its four flip-flops on the chains
as its section below says.

Running the stages
------------------

Each stage is a script in ``flow/`` that reads the database of the stage
before it and writes its own. Run them from the repository root with the
place-and-route tool, as the Makefile does (``tools/`` names the tool and its
options). ``make place``, ``make cts``, ``make route`` and ``make gds`` stop
after stages 7, 8, 10 and 12, and ``make signoff`` builds the GDS first.
Detailed routing and the ECO stage run on ``ROUTE_THREADS`` (8) threads.
The scripts read these environment variables.

==============  ===============================  ======================================
Variable        Default                          Use
==============  ===============================  ======================================
NETLIST         ``build/ltm/1_synth.v``          synthesized netlist
SDC_FILE        ``constraints/func.sdc``         functional constraints; the Makefile
                                                 passes those of ``FLOW_GRADE``
SHIFT_SDC       ``constraints/shift.sdc``        scan shift constraints, from the tree on
RESULTS_DIR     ``build/ltm``                    databases, DEF and Verilog
REPORTS_DIR     ``RESULTS_DIR/reports``          timing and IR reports
PLATFORM_DIR    ``$FLOW_HOME/platforms/asap7``   ASAP7 views
NUM_THREADS     4                                threads
BLOCK_SETTINGS  none                             settings file of a derivative, read
                                                 after ``flow/settings.tcl``; the
                                                 Makefile passes that of ``BLOCK``
==============  ===============================  ======================================

==================================  ====================================
Script                              Writes
==================================  ====================================
``flow/2_floorplan.tcl``            ``2_floorplan.odb``, ``2_floorplan.def``
``flow/3_scan_swap.tcl``            ``3_scan_swap.odb``
``flow/4_pdn.tcl``                  ``4_pdn.odb``
``flow/5_place_global.tcl``         ``5_place_global.odb``
``flow/6_scan_stitch.tcl``          ``6_scan_stitch.odb``
``flow/7_place_detail.tcl``         ``7_place.odb``, ``7_place.def``, ``7_place.v``
``flow/8_cts.tcl``                  ``8_cts.odb``
``flow/9_route_global.tcl``         ``9_route_global.odb``
``flow/10_route_detail.tcl``        ``10_route_detail.odb``
``flow/11_eco.tcl``                 ``11_eco.odb``, ``final.odb``, ``final.def``,
                                    ``final.v``, ``final_physical.v``
``flow/12_gds.tcl``                 ``12_gds.odb``, ``final.gds``, ``final.png``
==================================  ====================================

``flow/timing.tcl`` holds what stages 8 to 11 share: both corners, both
modes and the slack report of each.

Synthesis, placement, the tree and every repair close the layout at the
clock of ``FLOW_GRADE``: 800 ps (``constraints/func_1250.sdc``) from release
1.2 on, so that one layout meets both grades, or 889 ps for releases 1.0 and
1.1. Global placement is timing driven at that clock, with a target density
of 0.60. The standard cells fill about 35% of the area outside
the macros, and the target lets each unit gather round its memories and pins
while leaving room for repair buffers and the clock tree. Detailed placement
puts a buffer on every port that is neither a clock nor held constant in the
functional mode (``scan_en`` and ``scan_in``), as the sign-off asks, and then
holds the net from each port to its buffer, because later timing repair
takes out buffers that it finds idle.

Placement density
-----------------

In the routed layout the east eighth of the core holds few cells, while
the channels between the SRAMs look crowded in the picture. The spread is
set by the density and the pins. At a target of 0.60 the cells need at
least 11,000 of the 15,150 um2 of free rows, so about 4,150 um2 must stay
empty somewhere. Every macro pin faces a channel, the pixel buses lie on
the north edge up to x 128.7 um and every other port on the west edge, so
the placer leaves the spare rows in the east, 34 to 56 um from the nearest
pin. What is placed there, mostly the solver's two grid rows in flip-flops,
has 220 ps of slack to spare.

Neither the paths nor the channels ask for a lower density (run r14). The
20 worst paths at 800 ps run 10 to 35 um from start to end, none crosses a
channel, and the wires' own delay is 4 to 8 ps of some 700 ps. Routed wires
fill 11% of the vertical tracks in the statistics channel, 18% in the grid
channel and 30% in the gap between the two pairs, where the tone and
strength tables and their crossing copies sit. No channel gcell reaches 80%
of its vertical tracks on the global routes. A placement at 0.50 filled the
east eighth to 39%, but added 11.8% of wire and took 18.7 ps from the worst
slack. If a later netlist fills the channels, add soft blockages over their
ends before you lower the density.

Earlier layouts
---------------

Release 1.3 was a functional ECO on release 1.2.1's routed layout: 23
cells added, none moved. Its scripts and their description are in its own
commit (``779fd5b``), which rebuilds both layouts. From release 1.4 the
whole flow builds the layout from ``rtl/``, and ``[frozen]`` holds its
ports, pins, pin order and outline to release 1.3's
(``signoff/ltm_release_1_3.def``).

Clock tree and routing
----------------------

Stages 8 to 11 time the design at two corners, the slow one (SS, 0.63 V,
100 C) for setup and the fast one (FF) for hold, and in two modes. The
functional mode reads ``constraints/func.sdc``, which holds ``scan_en`` at 0.
The shift mode reads ``constraints/shift.sdc``, where ``scan_en`` is free, so
the repairs also see hold on the scan paths from each QN to the next SI.
Repairs aim at 10 ps of setup slack and 5 ps of hold slack. The route stage
aims at 8 ps of hold slack, for what detailed routing moves.

An input port's delay counts from a reference register's clock, the
register nearest the mean arrival (``at_mean_arrival``). On a hold path
sign-off times that pin's early arrival at one corner, while the layout
tool, with every scene loaded, takes a later figure, 16 ps later at FF in
the whole flow of run r25, where ``scan_in[0]`` met hold by 15.5 ps in the
flow and missed it by 0.5 ps at sign-off. Release 1.2.1's route margin of
12 ps had covered most of that difference. The route stage therefore reads
the difference for each clock and scene from one port path, and holds every
port path to the margin plus that difference by buffers in front of its
register (``repair_port_hold``, ``grep '^port hold'
build/ltm/logs/9_route_global.log``).

Each memory clock pin is driven by a clock gate in the memory's wrapper.
The clock tree stage first takes these eight gates off the clock ports.
Otherwise the tree builder balances them as sinks of their own, and hold
repair at the memory inputs pays for where it puts them. Once the register
trees stand, each gate is resized to ICGx4, placed at its memory's clock
pin, and walks up the branch of the nearest register leaf: it takes the tap
where the memory's edge comes nearest 50 ps ahead of the registers' mean
at the slow corner (``memory_clock_advance``). The memories' inputs need
50 ps of hold and their setup has over 100 ps to spare. In run r17 the
memories receive the edge 21 to 80 ps ahead of the registers' mean of
186.5 ps, since the taps of a branch lie 19 to 78 ps apart, and 520 hold
buffers stand at memory inputs, against 625 in r10 and 1,416 in r08 with
the memories at the mean. Clocked from one buffer above the leaf, as the memories were in
r08, the gated memories came 20 to 40 ps after the mean, because a gate is
slower than a buffer.

The stage can also hang a register group's clock gate higher on purpose
(``early_gates``), which lends time to the stages that the group launches
and takes it from the stage that ends at it. At 800 ps the worst paths
started at two gated groups clocked 35 to 45 ps after the registers that
capture them, while the stages ending at those groups had 100 ps or more to
spare, so ``u_frame.u_geom_gate`` and ``u_stats.u_multiplier.u_operand_gate``
tap the tree one buffer higher (run r14). *Concarneau-LTM specification*,
Clock tree taps, lists them with their figures. Release 1.1 tapped
``u_stats.u_m1_gate`` three buffers higher for the round stage at 889 ps,
which synthesis for 800 ps no longer needs. The tree is
estimated with the resistance and capacitance of M5, rooted in a BUFx12f,
built from BUFx4 to BUFx12f, and its skew is bounded at 30 ps. The
constraints are then read again with ``clock_tree_built`` set, so the port
budgets count from the mean clock arrival of the built tree, and setup and
hold are repaired.

Global routing uses M2 to M7 for signals and clocks and stops with an error
on any overflow. Its log holds the usage of each layer, and
``reports/9_route_global_congestion.rpt`` lists the overflowing gcells, if
any. Setup and hold are repaired again on the routed estimate.

The route stage then balances the clocks of the worst paths. The tree
stage's placement estimate put the pixel weights' launching group within
20 ps of the registers' mean where routing put it 37.6 ps after (run r17),
while the global routes give each clock arrival within about 2 ps of the
routed layout (run r19), so the balance is judged here. Each round takes
the ten worst endpoints of the first repair (``balance_paths``) and those
within 20 ps of them (``balance_window``), and for each path whose capture
clock comes more than 10 ps before its launch clock (``balance_tolerance``,
the 5% derate on about 100 ps of unshared branch) it weighs two moves: the
launching gate taps the tree one buffer higher, or the capturing gate drives
its registers through one more BUFx6f, placed at the centre of its loads
(about 30 ps at SS, ``balance_buffer_delay``). The paths that pay for a move
must keep at least the slack of the tenth worst endpoint, so the skew moved
onto them stays out of the worst paths. A move that keeps the hold paths it
shortens positive at the fast corner is preferred, then the one that leaves
the most setup slack; the second repair round then fixes the hold that the
moves spent. Up to six rounds run (``balance_rounds``), since each round's
moves bring other paths among the worst. ``grep '^balance'
build/ltm/logs/9_route_global.log`` lists every path weighed, its skew and
the move taken or why none was, and *Concarneau-LTM specification*, Clock
tree taps, lists the moves of the release layout with their figures.

From release 1.4 a move must also keep three of release 1.2.1's figures:
the registers that it moves stay within 60 ps of both the earliest and the
latest register of ``clk`` at SS (``balance_spread_max``), a delay may not
take the clock buffers past 466 (``clock_buffer_budget``), and no hold path
that it shortens may go below zero at FF, since each such path takes hold
buffers. A gate move shifts a whole group, which the group's other paths
often cannot pay for, so a second balance then moves single registers of
the ten worst endpoints and those within 5 ps of them
(``register_balance_window``) whose skew is more than 3 ps against them
(``register_balance_tolerance``): a launching register taps its leaf
buffer's input, or a capturing register takes a BUFx4 in front of its clock
pin (about 16 ps at SS). ``grep '^register balance'
build/ltm/logs/9_route_global.log`` lists each path weighed.
The technology LEF of ASAP7 has no antenna rules, so the antenna repair finds
nothing. It stays in the stage for a kit that has them. Detailed routing
follows the global guides, and the violations that the router leaves are
listed in ``reports/10_route_detail_drc.rpt``. Filler cells of each Vt then
fill the rows, and the stage times the layout on extracted wires.

The ECO stage times the routed layout on extracted wires in all four scenes
and counts the endpoints that fail setup or hold and the pins over a slew,
capacitance or fanout limit. If nothing fails, it gives spare setup slack
back as leakage (below). Otherwise it takes out the fillers, repairs slew and load, then
setup and hold to the margins of the route stage, and legalizes the new,
resized and moved cells with every other cell locked. The nets whose pins changed
or moved lose their wires and are routed again, globally and in detail,
before the fillers go back. In both cases the stage writes the final
database, DEF and netlist (``final.v`` without fillers and taps, for
simulation, and ``final_physical.v`` with every cell and supply). Run
``grep '^eco' build/ltm/logs/11_eco.log`` to see the violations of each
scene before and after, the cells added, resized, removed and moved, and
the number of nets rerouted.

Before that, and only when nothing failed, the stage tunes the clock tree
on the extracted wires by the same kind of swap. A clock gate or tree
buffer takes the next faster or slower Vt of its master, which moves its
registers by about 5 to 15 ps at SS, and no wire changes. First each early
gate steps slower while it holds the earliest registers of ``clk`` and the
register spread at SS is over 59.5 ps (``tuned_spread_max``, release
1.2.1's 60.9 ps less a guard): in the whole flow of run r26 the geometry
gate's RVT flavor moved its group from 46 to 33 ps before the mean, which
took the spread from 67.4 to 53.8 ps. Then, for each of the ten worst
endpoints at SS (``balance_paths``) whose skew is more than 3 ps against
it, the stage weighs the leaf buffer and the two cells above it, slower on
the capture's side or faster on the launch's, and takes the step that
leaves the registers' other paths the most setup slack. A step must leave
those paths no more than 2 ps below the worst setup slack
(``clock_vt_setup_give``), hold at least 5 ps, and no path that has been
among the worst more against its skew; a round whose steps take the spread
over its budget is undone. The paths that pay may join the worst, and the
next round steps their own clock cells, so a pipeline whose stages lean
against the data is set upright from its end (up to 12 rounds,
``clock_vt_rounds``). ``grep '^clock vt' build/ltm/logs/11_eco.log`` lists
each path, the options weighed and the step taken.

Spare setup slack goes back as leakage through higher-Vt cells. The LEF
views of a cell's SLVT, LVT and RVT masters differ only in their Vt implant
layers, so a swap moves no pin and no wire. Logic cells that are neither
sequential, clock gates, memories nor on a clock net step from SLVT to LVT
and from LVT to RVT in rounds, first those whose outputs keep 150 ps above
the setup floor, then 100, 70, 50, 35, 25, 15 and 8 ps. The floor is 5 ps
(``power_recovery_guard``) above the slack of the first endpoint after the
ten worst, which the route stage balanced, or 30 ps
(``power_recovery_margin``) where that is more; an endpoint below the floor
keeps its own slack, so the worst slack and the ten worst paths stay as
routed. The guard covers what the ten gain when swapped cells beside them
load their nets less, up to 1.4 ps in run r20, where a path left at a floor
without it took the tenth place. After each round every endpoint is timed again,
and a swap that took an endpoint below its floor, hold below the route
stage's 12 ps or its own slack, or a pin over a slew or load limit is undone:
first the swapped cells on the endpoint's worst path and the loads of its
nets, and where none is there, those of its fan-in cone, since a pin takes
the worst slew of all its arcs and a side input moves the path's delays. The
fillers are then placed again, each taking the implant of the cell beside
it. Flops and clock cells keep their Vt, because their clock pins set the
tree's balance. Nothing is swapped when the stage repaired violations,
since the repaired nets' router patches do not survive another extraction.
``grep '^power' build/ltm/logs/11_eco.log`` gives the floor, each round's
swaps and undone swaps, whether the ten worst endpoints after the swaps are
those before, and the count of each step. In run r21 the stage swapped
7,543 of 14,316 candidate cells in 359 s and kept the ten.

Last, the stage speeds up the worst paths that the tree still leans
against. The clock moves above cannot always set a pipeline upright: where
the stages before and after a path are as tight as the path itself, any
move of its clocks takes the margin from a neighbour. Each round takes the
worst endpoints at SS (``balance_paths``) and, for each whose capture clock
comes more than 4 ps before its launch clock after the reconvergence credit
(``skew_vt_limit``, 2 ps inside the budget of 6 ps), steps every logic cell
on its paths within 10 ps of its slack (``skew_vt_window``) to the next
faster Vt, LVT to SLVT or RVT to LVT. The endpoint then leaves the worst
paths, and the next round takes those that come up in its place, until
none of the worst leans on the tree or 60 rounds have run
(``skew_vt_rounds``). A swap is undone where it takes a hold endpoint below
the route stage's margin and its own slack, a setup endpoint below the
round's worst slack and its own, or a pin over a slew or load limit. The
swaps move no pin and no wire, and the fillers are placed again after them.
Like the power recovery, the step runs only when the stage repaired
nothing.
``grep '^skew vt' build/ltm/logs/11_eco.log`` lists each path, its skew and
the cells stepped in each round.

The GDS stage streams ``final.def`` with ``scripts/gds_merge.py``. The script
reads the DEF with the platform's KLayout technology and every LEF named in
full, fills the cells by name from the kit's GDS of each Vt, and keeps them
as instances. The SRAMs and register files have no layout and stay empty
cells. Port shapes are copied from the pin datatype (251) to the drawn one
(0), which the DRC deck reads. The picture ``final.png`` is drawn from the
DEF.

Checking the floorplan
----------------------

``scripts/check_floorplan.py`` reads ``flow/settings.tcl``,
``2_floorplan.def`` and ``7_place.def`` from the results folder and checks
the floorplan and scan targets. Its limits are these:

* utilization at the floorplan within 2 points of 53% (65% for
  ``ltm_compact``),
* core wider than high, at 1.5 +- 0.05,
* the six macros fixed in the core, in the orientations, columns and
  channel widths above, with their pins on M4 tracks, and each register file
  on the east SRAM of its pair against the north core edge (for
  ``ltm_compact``, the arrangement of section Compact derivative),
* a halo of at least 1.08 um round every macro, with no cell or row in it,
  and every row at least 14 um wide,
* exactly the pixel buses on the north edge, in the neighbours' order and
  within the middle 40%, all other ports on the west edge, on M5 and M4,
* signal routing on M2 to M7 at most, and only VDD and VSS on M8 and M9, with
  the supply pins on M9,
* every flip-flop scanned, SE reaching ``scan_en``, nine chains from
  ``scan_in[i]`` to ``scan_out[i]`` in the right domains, the eight ``clk``
  chains within one flip-flop of each other, every scan flip-flop in one
  chain, and no chain ending on a synchronizer's first stage.

It prints each result and ends with ``N passed, N failed``, and exits with 1
on any failure or on an input that it cannot read. Use ``--def`` and
``--floorplan`` to point it at other files.

To see it fail, swap two north pins with the sed script kept in
``tests/cases``::

    sed -f tests/cases/floorplan_pins_swapped.sed build/ltm/7_place.def > build/ltm/7_place_swapped.def
    python3 scripts/check_floorplan.py --def build/ltm/7_place_swapped.def

The pin order check then fails with ``pix_in_sof where pix_in_valid
belongs``.

Trial run
---------

The flow was run to the GDS on the synthesis at ``GRID_COLS`` 56. Up to
detailed placement it times the slow corner (SS, 0.63 V, 100 C) with ideal
clocks.

================================  ==========================
Figure                            Value
================================  ==========================
Global placement overflow         0.099 at a density of 0.60
Routing estimate, top 1%          0.83 of capacity
Utilization after placement       57.1%, taps included
Worst setup slack                 -1.8 ps
Total negative slack              -1.8 ps
Global route overflow             0, 10.4% of tracks used
IR drop, average and worst        0.5% and 5.8%
================================  ==========================

The worst drop lies at the clock gate ``u_cdc.u_copy_gate``, which drives its
whole gated clock until the tree is built. From the clock tree on, the worst
slack is that of every scene: the slow and fast corners of the functional
mode and of the shift mode.

================================  =========  =========  ==========
Stage                             Setup ps   Hold ps    Utilization
================================  =========  =========  ==========
Clock tree, placement estimate    +24.5      +5.3       59%
Global route, route estimate      +20.9      +12.0      60%
Detailed route, extracted         +24.3      +9.8       60%
================================  =========  =========  ==========

No stage has negative slack in any scene, global routing has no overflow and
detailed routing leaves no violation. The sign-off's timing, layout and deck
checks pass on this layout, with 33.6 ps of setup slack and 5.6 ps of hold
slack. The register tree of ``clk`` has a
latency of 235 to 247 ps at the slow corner and 12.8 ps of skew. Hold repair
adds about 5,100 buffers, most of them on the scan paths of the shift mode.
The routed design has 44,696 cells, of which 9.6% are SLVT. With the chains
ordered by clock branch and the memories clocked at the register mean, run
r08 needs 1,885 hold buffers and has 41,376 cells, of which 12.8% are SLVT,
with 45.3 ps of setup slack and 9.8 ps of hold slack at sign-off. With the
memory clocks gated and clocked ahead of the registers, run r10 needs 1,268
hold buffers and has 41,085 cells, of which 11.4% are SLVT, with 32.8 ps of
setup slack and 2.3 ps of hold slack at sign-off. Closed at 800 ps, run r17
needs 1,233 hold buffers and has 42,239 cells, of which 21.2% are SLVT,
with 44.3 ps of setup slack at 800 ps, 133.3 ps at 889 ps and 2.9 ps of
hold slack at sign-off.

The worst setup paths of the routed design run through the weight and
product stages of ``u_pixel``, from its input registers into the luma of
``u_stats``, through the weight stage of ``u_vinterp`` and through the
multiplier of ``u_stats``. The global route is tightest over the south end of
``u_grid1``, where only M5 to M7 are free, at 119% of what detailed routing
can fill, and about 1% of the die is above 100%.

Compact derivative
------------------

``ltm_compact`` is the same design in a smaller outline. It has ``ltm``'s
RTL, constraints, ports, pin order and pin edges, and is synthesized and
closed at 889 ps. ``flow/blocks/ltm_compact.tcl`` holds every setting in
which it differs, on top of ``flow/settings.tcl``. Give ``BLOCK=ltm_compact``
to any make target to build or check it. Its build folder is
``build/ltm_compact`` and its configuration ``signoff/ltm_compact.toml``.
``make signoff`` builds and signs off both blocks.

At 889 ps synthesis gives 37,084 cells with 5,696.3 um2 of standard cells.
With the macros' 6,132.9 um2 the floorplan stage sized the core for 65% at
1.5:1, and the settings file holds that outline frozen.

=============================  =====================  ==========================
Item                           ``ltm_compact``        ``ltm``
=============================  =====================  ==========================
Core                           165.240 x 110.160 um   182.844 x 122.040 um
Sites and rows                 3,060 and 408          3,386 and 452
Die                            169.560 x 114.480 um   187.164 x 126.360 um
Die area                       19,411 um2             23,650 um2
Utilization at the floorplan   65.0%                  53.3% (release 1.4)
=============================  =====================  ==========================

A memory stack is 119.76 um high, taller than this core, so the register
files cannot stand on the SRAMs. The pairs keep their form, facing across
an 18.36 um channel from the south edge, but stand at the two ends of the
core (``macro_arrangement split``). The statistics pair is flush with the
west edge and the grid pair with the east edge. Each register file stands
against the north edge beside the inner SRAM of its pair, with only the
two halos between them, unmirrored so that its pins face west. ``u_sums``
then faces the rows over the statistics pair, where the statistics
pipeline and the register logic lie. ``u_lbuf`` faces the middle of the
north edge, where the pixel pipeline folds under its pins. The middle of the
core, 38.4 um of rows between the register files and 59.5 um between the
pairs below them, holds the solver between the memories that it reads and
writes. Over each pair lie 25.1 um of rows.

==========  ===========  ==================  ================================
Macro       Orientation  Place               Lower left to upper right (um)
==========  ===========  ==================  ================================
u_mean      MY           west edge           (2.160, 2.160) (18.880, 86.160)
u_var       R0           channel east        (37.240, 2.160) (53.960, 86.160)
u_sums      R0           beside ``u_var``    (56.120, 84.288) (64.480, 112.288)
u_lbuf      R0           beside ``u_grid0``  (105.080, 78.720) (113.440, 112.320)
u_grid0     MY           channel west        (115.600, 2.160) (132.320, 86.160)
u_grid1     R0           east edge           (150.680, 2.160) (167.400, 86.160)
==========  ===========  ==================  ================================

The units' registers settle round their memories. The table gives the mean
place of each unit's flip-flops on the routed layouts of run r29 and of
release 1.4.

==========  ==========  ==================  ==================
Unit        Registers   ``ltm_compact``     ``ltm``
==========  ==========  ==================  ==================
u_solver    2,566       (88.0, 19.4)        (137.2, 26.5)
u_stats     2,329       (54.3, 83.3)        (57.6, 96.5)
u_vinterp   1,309       (122.0, 51.9)       (130.8, 50.1)
u_pixel     967         (122.5, 95.1)       (140.1, 100.5)
u_cdc       864         (69.3, 45.0)        (69.1, 51.4)
u_regs      814         (64.4, 45.1)        (61.2, 52.4)
u_frame     538         (58.9, 74.9)        (91.5, 88.2)
==========  ==========  ==================  ==================

A register file's pins are 0.024 um squares on M4 at its edge, and the
memory's own M4 supply rails begin 0.048 um inside it. Where an M5 track
falls on the pins, as it does at ``u_lbuf``'s place here, the router lands
on them from M5 and adds an M4 patch that reaches the rails: the first
layout of run r29 had 73 shorts there, and LVS found them too. The
floorplan therefore obstructs M5 within 0.1 um of each register file's pin
edge (``regfile_pin_m5_keepout``), so that every pin is reached along M4
from the west, as in ``ltm``.

The pins follow the same rules as in ``ltm``. Their spans are:

==============================  =====  ========  ======================
Group                           Layer  Pitch     Span (um)
==============================  =====  ========  ======================
Pixel input and output buses    M5     0.864 um  x 51.516 to 118.044
Register port and irq           M4     0.48 um   y 73.692 to 111.612
clk, rst_n, cfg_clk, cfg_rst_n  M4     0.96 um   y 67.452 to 70.332
scan_en, scan_in, scan_out      M4     0.96 um   y 46.332 to 63.612
==============================  =====  ========  ======================

The power grid has ``ltm``'s straps at ``ltm``'s pitches, so the narrower
die carries 7 VDD and 8 VSS straps on M9. The block draws nearly the same
power in 82% of the area. With ``ltm``'s M6 offset the last VSS strap on M6
stands 10.26 um under the north core edge (VDD's 4.86 um), so the north
rows beside ``u_lbuf`` reached VSS over M5 alone, and sign-off found a
static drop of 0.99% on VDD and 1.40% on VSS there (run r29), the reverse
of ``ltm``'s 0.86% and 0.75%. One more VSS strap on M6, its centre 0.54 um
under the north core edge as in ``ltm`` (``added_m6_straps``), is laid
after detailed placement, so that the placement and the tree stay as they
were; it brought the drop to 0.98% on VDD and 0.87% on VSS (run r35), and
release 1.8's layout drops 0.92% and 0.85% (run r37).

Global placement packs to a density of 0.70. At the flow's 0.60 the cells
spread over almost every free row, 57% of which they fill, and the routed
layout needed 1,388 hold buffers and 497 clock buffers, over the budgets of
1,364 and 466. At 0.70 the placement had 6% less wire and met the clock,
and the routed layout took 1,032 hold buffers and 466 clock buffers, with a
register spread of 43.2 ps at SS against 54.5 ps (run r29). Global routing
ended without overflow, its tightest gcell over ``u_lbuf``.

Port paths keep 16 ps of hold at the route stage (``port_hold_margin``),
twice the route stage's margin, because detailed routing took 12 ps from
``scan_in[0]``'s path and left 1.1 ps at sign-off. The clock tree, the
memory taps and the early gates use ``ltm``'s settings. The balance on the
global routes and the ECO stage's clock tuning take the twelve worst
endpoints, as in ``ltm_wide``: the strap takes tracks from the routes, and
the pair ``u_vinterp.u_weights.w0 -> u_vinterp.b_p0``, eleventh with
-19.0 ps of skew in release 1.5, came sixth with -16.6 ps when only ten
were balanced (runs r34 and r35).

Run ``make check-floorplan BLOCK=ltm_compact``. The check holds the
derivative to 65% within 2 points, the grid pair to the east core edge and
each register file to its place beside the inner SRAM of its pair, with
the same pin, keep-out, layer and chain checks as ``ltm``.

Wide-memory derivative
----------------------

``ltm_wide`` is the same design with the block means and variances in one
256x256 SRAM, ``u_mv`` (*Concarneau-LTM specification*, section
Statistics). It keeps ``ltm``'s outline, pins and supply straps, so a chip
places it where ``ltm`` was, and is synthesized and closed at 889 ps.
``design_wide.json`` sets the define that selects the memory, and
``flow/blocks/ltm_wide.tcl`` holds every setting in which the layout
differs. Give ``BLOCK=ltm_wide`` to any make target to build or check it
(``build/ltm_wide``, ``signoff/ltm_wide.toml``).

The SRAM is 33.25 x 84 um with all 523 signal pins on one long side, on
M4, 0.144 um apart, which is every third track and twice as dense as a
256x128 SRAM. Synthesis gives 37,099 cells with 5,697.3 um2 of standard
cells, and the five macros take 6,116.9 um2, so ``ltm``'s core holds them
at 52.9%. The check holds the derivative to 53% within 2 points.

==========  ===========  =====================  ================================
Macro       Orientation  Place                  Lower left to upper right (um)
==========  ===========  =====================  ================================
u_mv        MY           south-west corner      (2.160, 2.160) (35.410, 86.160)
u_sums      MY           on ``u_mv``, north     (27.050, 96.192) (35.410, 124.192)
u_grid0     MY           grid pair, west        (86.400, 2.160) (103.120, 86.160)
u_grid1     R0           grid pair, east        (121.480, 2.160) (138.200, 86.160)
u_lbuf      R0           on ``u_grid1``, north  (121.480, 90.576) (129.840, 124.176)
==========  ===========  =====================  ================================

``u_mv`` is mirrored so that its pins face east, into the rows where the
statistics unit writes it and the solver reads it. ``u_sums`` stands on it
against the north edge, also mirrored, with its pins in line with the
SRAM's. M5 is kept 0.1 um off that edge, as in ``ltm_compact``, because an
M5 track falls on the register file's pins there. The rows west of
``u_sums`` and over the SRAM hold the register logic beside the west pins.

The grid pair and ``u_lbuf`` keep ``ltm``'s form, and the width that the
memory frees went to the grid pair's place, which was chosen at placement
(``macro_arrangement wide``, ``grid_pair_x 86.4``). Centred, as in
``ltm``, the pixel weights missed the clock by 1.7 ps. East of 86.4 um the
solver's multiply-accumulate was split by ``u_grid0`` or pushed west of it,
and west of the centre the pixel pipeline's input stage failed. At 86.4 um
the multiply-accumulate sits whole in the channel between the grid SRAMs,
the solver's registers lie between ``u_mv`` and the grid pair, and the
pixel pipeline keeps 64 um of rows east of the pair (run r32).

The tree's leaves aim at a slew of 47 ps at the registers
(``clock_leaf_slew``). The derivative's rows have room beside every cluster,
so the tree builder otherwise holds the leaves to the libraries' 37.5 ps,
which took 622 clock buffers for release 1.8's placement, over the budget
of 466, while ``ltm``'s and ``ltm_compact``'s leaves ease to about 45 ps
for want of room. The count does not fall evenly with the aim: 42, 44, 45,
47 and 50 ps gave 478, 537, 483, 463 and 597 buffers at the tree stage, and
47 ps ends at 462 (run r37). A new placement must be judged again.

Global routing ended without overflow, its tightest gcell beside
``u_lbuf``. Along the wide SRAM's pin edge the route guides are as dense as
along ``ltm``'s SRAM edges, and detailed routing left no violation there.
The power grid is ``ltm``'s, the memory grid's M5 straps cover the wide
SRAM as they cover the others, and the drop takes 6.0 mW for it.

Port paths keep 16 ps of hold at the route stage, as in ``ltm_compact``,
because the first layout kept only 2.8 ps at ``scan_in[0]`` after
detailed routing. The clock balance covers the twelve worst endpoints
(``balance_paths``), two more than the budget counts, because sign-off's
extraction reorders endpoints within a picosecond of the tenth, and a path
just outside the flow's ten came tenth with -16.3 ps of skew against it.

Run ``make check-floorplan BLOCK=ltm_wide``. The check holds ``u_mv`` to
the south-west corner facing east, ``u_sums`` to its place on it, the grid
pair to ``grid_pair_x``, and the same pin, keep-out, layer and chain checks
as ``ltm``.
