Concarneau-LTM specification
============================

Concarneau-LTM is the local tone-mapping engine of the phone ISP. It measures
the mean and variance of luma in a grid of blocks over each frame, solves a
grid of gains from those statistics once the frame has ended, and applies the
grid to the following frames by bicubic (Catmull-Rom) interpolation, one RGB
pixel per clock at 1.125 GHz. It is one flat ASAP7 macro, ``ltm``, with four
256x128 SRAMs and two 1R1W register files. The application processor carries
two instances, one per ISP pipe.

This document is the specification that the RTL, the reference model
(``model/ltm_model.py``) and the testbench are written from. Ports, the pixel
and register protocols and the register map are in *Concarneau-LTM interface*
(``doc/interface.rst``). Where the statement of work, *Statement of work:
Concarneau-LTM*, gives a limit, this document names it as the specification's
limit.

Units
-----

=====================  ============  ==========================================  ==============================
Unit                   Module        Job                                         Memory
=====================  ============  ==========================================  ==============================
Statistics             ltm_stats     Luma, block sums, block mean and variance   ``u_sums``, ``u_mean``, ``u_var``
Solver                 ltm_solver    Gain grid from the statistics               ``u_grid0``, ``u_grid1``
Vertical interpolator  ltm_vinterp   One line of column gains per line           writes ``u_lbuf``
Pixel pipeline         ltm_pixel     Horizontal interpolation, clamp, gain       reads ``u_lbuf``
Frame control          ltm_frame     Counters, frame kinds, sequencer, derive    none
Registers              ltm_regs      Register port, settings, events, ``irq``    flip-flops
Settings crossing      ltm_cfg_cdc   Handshakes between ``cfg_clk`` and ``clk``  flip-flops
=====================  ============  ==========================================  ==============================

Every technology cell stands behind a wrapper: ``ltm_sram_256x128``
(fakeram_256x128), ``ltm_rf_64x64`` (fakeregfile_64x64), ``ltm_rf_128x64``
(fakeregfile_128x64), ``ltm_clock_gate`` (ICG), ``ltm_sync`` (two-flop
synchronizer) and ``ltm_reset_sync``. The SRAMs and register files have one
cycle of read latency and no write mask in use, so words are assembled in
staging registers and written whole. Read data is valid only in the cycle
after a read.

Each memory is clocked only in the cycles that access it. Its wrapper holds
a clock gate for each clock pin: an SRAM's gate opens with ``ce``, a register
file's read gate with ``ren`` and its write gate with ``wen``. The gates'
test enable is ``scan_en``, as for every other gate, so in scan shift the
memories are clocked on every edge, exactly as before they were gated. While
a memory's clock is stopped its read port holds the word of its last clocked
edge, which the design never uses.

Sizes
-----

============================  =====================================================
Item                          Value
============================  =====================================================
``GRID_COLS``                 56 (top-level parameter, accepted range 40 to 56)
Grid rows                     at most 32
Words per grid row (``WPR``)  ceil(GRID_COLS / 8), 7 at 56 columns
Line width                    1 to 4,096 pixels
Frame height                  1 to 4,096 lines
Block width and height        8 to 128 pixels, programmed
Pixel latency ``L``           8 cycles, constant
Planned size                  about 37,000 cells (see below)
============================  =====================================================

The statement of work estimated about 50,000 cells. Synthesis of the whole
RTL gave 35,732 cells at 48 grid columns (run r01) and 37,105 at 56 (run r03),
the end of the accepted range, so ``GRID_COLS`` is 56 and the planned size is
corrected to about 37,000 cells. No logic is added to reach the estimate.

Formats
-------

All rounding is half up: a value x narrowed by k bits becomes
``(x + 2^(k-1)) >> k`` with an arithmetic shift for signed values.

====================  ==========================  ===================================
Quantity              Format                      Notes
====================  ==========================  ===================================
Pixel channel         u12                         0 to 4,095
Luma                  u12                         (1225R + 2404G + 467B + 2048) >> 12
Gain                  u4.12                       4096 is unity, 65,535 the largest
Tone table point      u4.12                       33 points
Strength point        u1.8                        17 points, 0 to 256
Interpolation weight  s1.10                       -76 to 1,024
Vertical result       s5.12                       18 bits, two's complement
Block mean            u12 in a 16-bit cell        0 to 4,095
Block variance        u12.4 in a 16-bit cell      saturated at 65,535
Margin                u4.12
====================  ==========================  ===================================

Derived geometry
----------------

When the core takes a copy of the settings (see *Settings copy*), it derives
the grid geometry from ``WIDTH``, ``HEIGHT``, ``BLOCK_W`` and ``BLOCK_H``:

==================  ==============================================================
Derived value       Definition
==================  ==============================================================
``cols``            ceil(WIDTH / BLOCK_W)
``rows``            ceil(HEIGHT / BLOCK_H)
``last_w``          WIDTH - (cols - 1) * BLOCK_W, the width of the last block column
``last_h``          HEIGHT - (rows - 1) * BLOCK_H, the height of the last block row
``hstep``           round(65536 / BLOCK_W)
``hstart``          round(32768 / BLOCK_W)
``vstep``           round(65536 / BLOCK_H)
``vstart``          round(32768 / BLOCK_H)
``recip(n)``        round(2^40 / n) for the four block pixel counts
                    n = {BLOCK_W, last_w} x {BLOCK_H, last_h}
==================  ==============================================================

The geometry is valid when 1 <= WIDTH <= 4096, 1 <= HEIGHT <= 4096,
8 <= BLOCK_W <= 128, 8 <= BLOCK_H <= 128, cols <= GRID_COLS and rows <= 32.
A copy with an invalid geometry sets the GEOMETRY event and leaves the core
disabled until the next valid copy.

The geometry settings are ``WIDTH``, ``HEIGHT``, ``BLOCK_W`` and ``BLOCK_H``.
A copy that changes any of them, or that changes ``ENABLE``, is a geometry
change. ``FREEZE`` is not compared, so a copy that changes ``FREEZE`` alone
keeps the grid valid.

Statistics
----------

Each pixel that a statistics frame counts (see *Frames*) contributes its luma
``Y`` and ``q = Y >> 2``, the top ten bits. Pixel ``(x, y)`` belongs to block
``(bc, br) = (x / BLOCK_W, y / BLOCK_H)``. Pixels with ``x >= WIDTH`` are not
counted. For each block the unit forms

* ``S``, the sum of ``Y`` (at most 26 bits),
* ``Q2``, the sum of ``q * q`` (at most 34 bits),
* ``L2``, the sum of ``Y & 3`` (at most 16 bits).

``S`` and ``Q2`` of the current block row live in ``u_sums``, one 64-bit word
per block column (``S`` in bits 25:0, ``Q2`` in bits 59:26). ``L2`` lives in
flip-flops, one 16-bit counter per block column. In the first line of a block
row each run of pixels is written without reading the old word, so nothing
from power-up, a reset or an earlier frame survives. In the other lines the
run is added to the word read back.

In the last line of a block row each finished block gives, with
``n`` its pixel count and ``R = recip(n)``:

* ``Sq = (S - L2) >> 2``, the exact sum of ``q``,
* ``mean = (S * R + 2^39) >> 40``,
* ``m1 = (Sq * R + 2^23) >> 24``, the mean of ``q`` in u10.16,
* ``m2 = (Q2 * R + 2^35) >> 36``, the mean of ``q * q`` in u20.4,
* ``var = clamp(m2 - ((m1 * m1 + 2^27) >> 28), 0, 65535)``, the variance of
  ``q`` in u12.4.

A flat block gives ``var = 0`` and its exact mean for every value and size.
The mean of ``q`` keeps 16 fractional bits because its square is subtracted
from ``m2``: with 8 bits the variance of a block at luma 3,300 would be off by
up to 3.2 (in units of ``q`` squared), against a true 4 for a noise of sigma 8.
Means and variances are written to ``u_mean`` and ``u_var`` at word
``br * WPR + bc / 8``, cell ``bc % 8`` in bits ``16 * (bc % 8) + 15 : 16 * (bc % 8)``.
Eight cells are assembled in a staging word and written whole; the last word
of a row is written with its unused cells at zero. Two blocks can finish in
consecutive cycles when the last block column is one pixel wide, so a
two-entry queue stands ahead of the reciprocal multiplier. The statistics are
drained when that queue and the staging word are empty.

The derivative ``ltm_wide`` holds the means and variances in one 256x256
SRAM, ``u_mv`` (``ltm_sram_256x256``, fakeram7_256x256), which its design
description selects with the define ``LTM_WIDE_STATS``. The statistics unit
writes the mean and the variance of a word's blocks in the same cycle at the
same address, and the solver reads both at one address, so the pair shares
one port: word ``br * WPR + bc / 8`` holds the means in bits 127:0 and the
variances in bits 255:128, cell ``bc % 8`` of each half at
``16 * (bc % 8) + 15 : 16 * (bc % 8)`` of that half, that is the mean in bits
``16 * (bc % 8) + 15 : 16 * (bc % 8)`` and the variance in bits
``128 + 16 * (bc % 8) + 15 : 128 + 16 * (bc % 8)`` of the word. Its clock
gate opens with ``ce``, as those of ``u_mean`` and ``u_var`` do. The grid
SRAMs stay two memories in every block: in the blend sweep the solver reads
the front grid and writes the back grid at another address in the same
cycle (see *Solver* and *Clock gates*), which one single-port memory cannot
do.

Solver
------

The solver runs in the end-of-frame sequence. It reads the statistics of the
frame that has just ended, writes the new grid into the back grid (the grid
SRAM that is not the front grid), and the sequence then swaps the two. Cell
``(r, c)`` of a grid is at word ``r * WPR + c / 8``, bits
``16 * (c % 8) + 15 : 16 * (c % 8)``. Only cells with ``r < rows`` and
``c < cols`` are defined; other cells of a written word are zero.

Target gain, for each cell, from its ``mean`` and ``var``::

    seg    = mean >> 7            f  = mean & 127
    target = TONE[seg] + (((TONE[seg+1] - TONE[seg]) * f + 64) >> 7)
    sseg   = var >> 12            sf = var & 4095
    s      = STRENGTH[sseg] + (((STRENGTH[sseg+1] - STRENGTH[sseg]) * sf + 2048) >> 12)
    g0     = 4096 + (((target - 4096) * s + 128) >> 8)

Differences are signed and shifts are arithmetic. ``g0`` lies between 4096 and
``target``, so it is always a valid u4.12 gain.

Smoothing, ``PASSES`` times (1 to 8). Each pass computes every cell from the
values of the previous pass, with edges replicated (a neighbour outside the
grid is the cell itself)::

    avg = (N + S + W + E + 2) >> 2
    g   = g + (((avg - g) * SMOOTH + 128) >> 8)

Temporal blend, when the front grid is valid for the same geometry (see
*Frames*), against the same cell ``p`` of the front grid::

    g = p + (((g - p) * TEMPORAL + 128) >> 8)

Otherwise the blend is skipped and ``g`` is written as it is. ``SMOOTH``,
``TEMPORAL`` and the strength points range from 0 to 256, so a weight of 256
takes the new value whole.

The solver has one pipelined multiplier shared by all products and a fixed
schedule. The smoothing pass holds the previous pass's values of rows ``r-1``
and ``r`` in flip-flops (2 x GRID_COLS x 16 bits), because row ``r-1`` is
already overwritten in the SRAM. Its duration in cycles is a function of
``rows``, ``cols`` and ``PASSES`` alone, given in *Sequence timing*. At
``GRID_COLS`` x 32 cells and 8 passes it stays within the specification's
limit of 100,000 cycles.

Vertical interpolator
---------------------

For line ``k`` the vertical position, in units of 1/65536 of a grid row, is
``py = vstart - 32768 + k * vstep``. It is rounded to 10 fractional bits,
``p10 = (py + 32) >> 6``, and split into ``iy = p10 >> 10`` (which can be -1)
and ``ty = p10 & 1023``. The four rows are ``iy - 1 + j`` for ``j = 0..3``,
each clamped to ``0 .. rows - 1``.

The Catmull-Rom weights of a fraction ``t`` (0 to 1,023) are::

    w0 = (-t^3 + 2048 t^2 - 1048576 t + 2^20) >> 21
    w2 = (-3 t^3 + 4096 t^2 + 1048576 t + 2^20) >> 21
    w3 = (t^3 - 1024 t^2 + 2^20) >> 21
    w1 = 1024 - w0 - w2 - w3

with arithmetic shifts. Three weights are rounded and ``w1`` makes their sum
exactly 1,024, so a flat grid gives exactly its own gain.

For every column ``c < cols`` the pass computes from the front grid ``G``:

* ``V = (sum_j w_j * G[row_j][c] + 512) >> 10``, an s5.12 value,
* ``lo = max(0, min(G[iy0][c], G[iy1][c]) - MARGIN)``,
* ``hi = min(65535, max(G[iy0][c], G[iy1][c]) + MARGIN)``,

where ``iy0`` and ``iy1`` are ``iy`` and ``iy + 1`` clamped to
``0 .. rows - 1``. The entry is written to ``u_lbuf`` at ``64 * (k & 1) + c``
as ``{14'b0, hi, lo, V}`` (``V`` in bits 17:0, ``lo`` in 33:18, ``hi`` in
49:34). Because the bounds are saturated before they are stored, the clamp in
the pixel pipeline can never produce a gain outside u4.12.

The pass for line ``k + 1`` starts with the first pixel of line ``k`` of a
frame that applies the grid, for every line ``k`` of such a frame but its
last, and the pass for line 0 runs at the end of every sequence that leaves
the grid valid. A pass takes at most 128 cycles (see *Sequence timing*), so
the minimum line period, from the first pixel of one line to the first pixel
of the next, is 128 cycles.

Pixel pipeline
--------------

For pixel ``x`` of a line the horizontal position is
``px = hstart - 32768 + x * hstep``, rounded and split like the vertical one
into ``ix`` and ``tx``. The window columns are ``ix - 1 + j``, clamped to
``0 .. cols - 1``, and the weights ``w_j`` are those of ``tx``. With ``V_j``,
``lo_j`` and ``hi_j`` the entries of the window columns for the pixel's line::

    h    = (sum_j w_j * V_j + 512) >> 10            signed, before any clamp
    gain = clamp(h, min(lo_1, lo_2), max(hi_1, hi_2))
    out  = min(4095, (in * gain + 2048) >> 12)      for each channel

``lo_1``, ``lo_2``, ``hi_1`` and ``hi_2`` belong to columns ``ix`` and
``ix + 1`` (clamped), so the bounds span the nearest 2x2 grid gains widened by
the margin. The sum is clamped before it is narrowed to u4.12. Pixels that
are passed at unity gain leave with ``gain = 4096`` and so equal their input.

The pipeline is a fixed shift of ``L`` = 8 stages with a valid bit in each. A
pixel sampled at the input port on rising edge ``t`` is presented on the
output port after edge ``t + L - 1``, so the next stage samples it at edge
``t + L``. Latency never depends on data, mode, settings or gaps in the
stream. Every arithmetic stage is cut by synthesized delay to hold 510 to 720
ps of logic at the slow corner. The stage table is in *Pipeline stages*.

Frames
------

The stream carries ``pix_in_sof`` on the first pixel of a frame and
``pix_in_eol`` on the last pixel of each line. The start-of-frame pixel is
pixel 0 of line 0 wherever it comes, also inside a line. After it, line ``y``
counts up at each end of line, and pixel ``x`` counts from 0 at the first
pixel after an end of line. The end of a frame is the end of line
``HEIGHT - 1``. Lines that follow it, before the next start of frame,
are outside any frame and are passed at unity gain.

Each start of frame begins one of these kinds of frame:

===========  ==============================================  ======================  ==========
Kind         When                                            Gain                    Statistics
===========  ==============================================  ======================  ==========
disabled     the core is disabled                            unity                   no
overrun      a sequence is running, or the start of frame    unity                   no
             cuts short a statistics frame
statistics   otherwise                                       the grid if valid,      yes
                                                             otherwise unity
===========  ==============================================  ======================  ==========

The kind is decided in the cycle of the start of frame, in the order of the
table, so a disabled core gives a disabled frame even while a short sequence
runs. The applied ``ENABLE`` (STATUS.ENABLED) decides the kind and OVERRUN,
and it changes at the end of the derive. An overrun sets the OVERRUN event.
A statistics frame that is cut short by a start of frame is dropped: its
statistics are not solved, and the short sequence runs (see below) so that
line 0 of the line buffer is right for the next frame.

A line of a statistics frame that ends (``pix_in_eol``) at ``x != WIDTH - 1``
sets the LINE_LENGTH event, and the frame's statistics are not solved. A line
of a frame that applies the grid whose first pixel arrives while its
vertical pass is still running sets the SHORT_LINE event. That line and the
rest of the frame are passed at unity gain and start no vertical pass.
Statistics are unaffected.

After a core reset, pixels are ignored, with no output, until the next start
of frame.

Sequences
---------

The end of a statistics frame starts the end-of-frame sequence:

1. Drain: wait until the statistics are drained.
2. Copy: take a pending settings copy, if there is one.
3. Derive: after a copy, derive the geometry (at most 600 cycles).
4. Solve: if the frame's statistics are valid, the copy (if any) was not a
   geometry change and the applied ``FREEZE`` is 0, run the solver. Otherwise
   skip to 6.
5. Swap: the back grid becomes the front grid. The grid is now valid, and the
   next solve blends against it. The FRAME_DONE event is set.
6. Line 0: if the grid is valid, run the vertical pass for line 0.

The short sequence is steps 2, 3 and 6. It runs when a statistics frame is
cut short, and whenever the core is idle with a settings copy pending. The
core is idle when no sequence is running and no statistics frame is in
progress, that is between frames, during an overrun or disabled frame, and
while the core is disabled. The short sequence of a cut frame starts in the
cycle after the cutting start of frame is in the input registers, and its
line-0 step waits while a vertical pass runs.

A geometry change, an invalid geometry, or a copy that disables the core
makes the grid invalid. The next statistics frame is then passed at unity
gain while it collects statistics, and its solve skips the temporal blend.

Freeze
~~~~~~

Camera software sets CTRL.FREEZE to hold the applied grid while frames keep
flowing, for example for an exposure lock, a capture or a mode switch. The
core applies ``FREEZE`` with a settings copy, as it applies ``ENABLE``, and
STATUS.FROZEN shows the applied value. While the applied ``FREEZE`` is 1, an
end-of-frame sequence drains, takes a pending copy, derives after a copy,
skips the solve and the swap, and runs the line-0 pass if the grid is valid.
It sets no FRAME_DONE event, and SEQ_CYCLES is loaded with its length as for
any end-of-frame sequence (see *Sequence timing*). ``FREEZE`` does not enter
the frame kinds, so statistics frames still collect statistics, and the
sequence drops them.

A copy taken at step 2 applies to step 4 of the same sequence. A copy that
sets ``FREEZE`` therefore skips the solve of the frame that has just ended,
and a copy that clears it lets that frame be solved. When ``FREEZE`` returns
to 0, the next solve blends against the front grid, which stayed applied
through the frozen frames.

A geometry change copied while frozen makes the grid invalid, as at any
other time. Frames are then passed at unity gain while they collect
statistics, until a solve runs again after ``FREEZE`` has returned to 0, and
that solve skips the temporal blend.

The sequencer makes the decision of step 4 in two places. At the copy step,
when no copy was taken, the solve starts if the frame's statistics are valid
and the applied ``FREEZE`` is 0. After a copy, at the end of the derive, the
solve starts if the statistics are valid, the copy was not a geometry change,
the geometry is valid, ``ENABLE`` is 1 and the ``FREEZE`` just copied is 0.
Otherwise the sequence goes to line 0.

Settings copy
-------------

Software writes settings in the configuration domain and then sets
CTRL.UPDATE. The settings are CTRL.ENABLE, CTRL.FREEZE and the registers
from IMAGE on (*Concarneau-LTM interface*, Settings). The core takes a copy
of all settings only at step 2 of a sequence, or when idle. While
CTRL.UPDATE reads 1 the settings are held stable: a settings write in that
time is acknowledged, discarded, and sets the DISCARDED event. A CTRL write
in that time is discarded whole, ``ENABLE`` and ``FREEZE`` included. Register
writes are never stalled. The copy is a four-phase handshake on stable data,
so it is a qualified crossing. When the core has taken the copy, CTRL.UPDATE
reads 0 and the UPDATE_DONE event is set.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``cfg_rst_n`` for ``cfg_clk``. Each is asserted asynchronously at the pin
and released through a two-flop reset synchronizer. All other flip-flops
reset synchronously. The enable of every clock gate in front of registers
that reset includes its domain's reset, so synchronous resets reach gated
registers. The memories hold no reset state, and their gates stay shut in
reset, as does the status snapshot's gate (see *Clock gates*).

A core reset alone (``rst_n`` low, ``cfg_rst_n`` high):

* drops ``pix_out_valid`` from the first ``clk`` edge after ``rst_n`` falls,
  and flushes the pipeline,
* clears the core's copy of the settings, so the core is disabled, not
  frozen (STATUS.FROZEN reads 0 once the core has left reset), and the grid
  invalid, and aborts any sequence,
* sets the CORE_RESET event in the configuration domain when ``rst_n``
  falls after the configuration domain is out of reset (*Concarneau-LTM
  interface*, Resets),
* leaves the registers, including a pending CTRL.UPDATE, as they are. A
  pending update is taken as soon as the core is out of reset and idle.
  Otherwise the core stays disabled until the next CTRL.UPDATE.

The core leaves reset at the third rising ``clk`` edge after ``rst_n``
rises. The first pixel that it can accept is a start of frame sampled at
that edge.

A configuration reset alone (``cfg_rst_n`` low, ``rst_n`` high):

* holds ``reg_ack`` low, so the register port accepts no transfer,
* drops the settings handshake at once and clears the settings registers,
  CTRL.ENABLE and CTRL.FREEZE included, two ``cfg_clk`` cycles later, so a
  copy in progress is either taken whole before the request drops or not at
  all,
* leaves the core running with its applied settings and grid, so a frozen
  core stays frozen while CTRL.FREEZE reads 0,
* clears EVENTS, IRQ_ENABLE and ``irq``.

The first request that the register port can take after a configuration
reset is sampled at the fifth rising ``cfg_clk`` edge after ``cfg_rst_n``
rises. Each side of every handshake drops its half while a synchronized copy
of the other domain's reset is asserted, so a reset of one domain alone never
creates, completes or loses a transfer.

Clocks and modes
----------------

=========  ========  ========  ==================================================
Clock      Port      Period    Notes
=========  ========  ========  ==================================================
Core       clk       0.889 ns  pixel, statistics, solver, interpolation, SRAMs;
                               0.800 ns in the 1.25 GHz grade
Config     cfg_clk   5.0 ns    asynchronous to clk; register port and irq
Shift      both      10 ns     mode ``shift``, driven by the tester
=========  ========  ========  ==================================================

The block has two speed grades on one layout: 1.125 GHz, the
specification's, and 1.25 GHz. They differ only in the period of ``clk``.
Function, ports, latency, sequence timing, port budgets, uncertainty and
derates are the same, and one GDS serves both (see *Freeze and sign-off*).

The modes are ``func`` and ``shift``. Clock gates (``ltm_clock_gate``, test
enable on ``scan_en``) gate every register group that has an enable, and
every memory clock pin. Full
scan uses nine chains: eight balanced chains in the ``clk`` domain and one in
the ``cfg_clk`` domain, with no chain crossing domains. No chain ends on a
synchronizer's first stage.

Clock gates
-----------

Each ``ltm_clock_gate`` holds the kit's ICG cell (``u_icg``), which latches
its enable while the clock is low and passes the next rising edge when the
latched enable or ``scan_en`` is high. A gate opens at an edge when it passes
that edge. In mode ``func`` the gates open as stated below, and every rule
can be checked from the pins of the gates and memories and from the ports.
In scan shift every gate is open.

A memory is clocked only in the cycles that access it:

==================================================  ================  =============================
Memories and port                                   Gate              Their clock pin rises only if
==================================================  ================  =============================
``u_mean``, ``u_var``, ``u_grid0``, ``u_grid1``     ``u_clock_gate``  ``ce_in`` is high
``u_mv`` (``ltm_wide`` only)                        ``u_clock_gate``  ``ce_in`` is high
``u_sums``, ``u_lbuf``, read port                   ``u_read_gate``   ``ren_in`` is high
``u_sums``, ``u_lbuf``, write port                  ``u_write_gate``  ``wen_in`` is high
==================================================  ================  =============================

While its clock is stopped, a memory's read port holds the word of its last
clocked edge. Read data is still used only in the cycle after a read.

The grid SRAMs are accessed by two units only. The vertical interpolator
reads four rows of ``ceil(cols / 8)`` words from the front grid in each
pass, and the solver reads the front grid in its blend sweep and reads and
writes the back grid. Each access is made a fixed number of cycles from an
edge at which a gate of its unit opens, so the clock pin of ``u_grid0`` or
``u_grid1`` rises at an edge ``t`` only if one of these gates opens:

=============================  =========  ====================================
Gate                           Edge       Access at ``t``
=============================  =========  ====================================
``u_vinterp.u_read_gate``      ``t - 1``  interpolator read of the front grid
``u_solver.u_staging_gate``    ``t - 1``  solver write of the back grid
``u_solver.u_front_gate``      ``t + 1``  solver read of the front grid
``u_solver.u_south_gate``      ``t + 1``  solver read of the back grid
=============================  =========  ====================================

The rule also holds in the core reset, where all four gates open at every
edge.

The core reset holds from the first rising ``clk`` edge with ``rst_n`` low
through the second edge after ``rst_n`` rises. At every one of these edges
every gate of the ``clk`` domain opens, so that synchronous resets reach the
gated registers, with two exceptions that have no reset term: the memory
gates above, and ``u_cdc.u_snapshot_gate``, whose snapshot must not change
while the configuration side may sample it. The gates of the ``cfg_clk``
domain (in ``u_regs``, and ``u_cdc.u_status_gate``) open at every
``cfg_clk`` edge from the third edge of a configuration reset until
``cfg_rst_n`` rises, because the settings registers take that reset two
cycles late.

Outside the core reset, the pipelines fix the order of their gates. A gate
in the first column of this table opens at an edge exactly when the gate of
the same unit in the second column opened at the edge before, provided the
core reset holds at neither edge:

=========================================  ===========================
Gate                                       Follows
=========================================  ===========================
``u_stats.u_multiplier.u_partial_gate``    ``u_operand_gate``
``u_stats.u_multiplier.u_product_gate``    ``u_partial_gate``
``u_solver.u_mac.u_partial_gate``          ``u_operand_gate``
``u_solver.u_mac.u_result_gate``           ``u_partial_gate``
=========================================  ===========================

The solver's row buffers shift only in the steps of a smoothing pass, which
also shift the south word. Outside the core reset, a word gate
``u_solver.u_rows.g_word[k].u_gate`` therefore opens only at an edge at which
``u_solver.u_south_gate`` opens, and for ``k > 0`` only where word 0 opens.
Word 0 opens at every edge after one at which ``u_solver.u_partial_gate``
(the smoothing sum) opened.

Clock tree taps
---------------

The register tree of ``clk`` is balanced by the tree builder, with two kinds
of taps chosen on purpose afterwards. The memories' gates are clocked about
50 ps ahead of the registers' mean, because their inputs need 50 ps of hold
and their setup has over 100 ps to spare (*Concarneau-LTM floorplan*, Clock
tree and routing). And two gated groups that launch critical stages at
800 ps are clocked one buffer higher, which lends time to the stage that
they launch and takes it from the stage that ends at them:

==========================================  ===========  ==========================================
Gate                                        Tap          Reason and figure (run r17, 800 ps)
==========================================  ===========  ==========================================
``u_frame.u_geom_gate``                     one buffer   the geometry launches the pixel position
                                            higher       (stage pixel s1), which had 23.9 ps and
                                                         45.3 ps of skew against it untapped
                                                         (run r14); now 82.7 ps. The stage ending
                                                         at the geometry keeps 106.2 ps.
``u_stats.u_multiplier.u_operand_gate``     one buffer   the operands launch the partial products
                                            higher       (stats partial), which had 25.7 ps and
                                                         34.8 ps of skew against it; now 37.7 ps
                                                         with 1.6 ps. The stage ending at the
                                                         operands keeps 163.5 ps.
==========================================  ===========  ==========================================

Release 1.1 also clocked ``u_stats.u_m1_gate`` three buffers higher, to
bring the round stage inside its window at 889 ps. Synthesized for 800 ps,
the stage has 106.3 ps at 800 ps without that tap (run r14), inside both
grades' windows, so the tap was dropped.

The route stage then balances the worst paths on the global routes. A
launching gate taps the tree one buffer higher, or a capturing gate drives
its registers through one more buffer, only while every path that pays for
the move keeps the tenth worst endpoint's slack, no hold path that it
shortens goes below zero, the moved registers stay within 60 ps of both
ends of ``clk``'s latency range at SS and the clock buffers stay within
466. Single registers of the worst paths can move as well
(*Concarneau-LTM floorplan*, Clock tree and routing). On release 1.8's
layout of ``ltm`` (run r37, 800 ps) these moves were taken:

============================================  ===================================  ==========================================
Cell                                          Move                                 Path it was taken for, and its skew
============================================  ===================================  ==========================================
``u_pixel.u_s3_gate``                         taps one buffer higher, 24.5 ps      ``u_pixel.s3_d3[3]`` to ``s4_p3[25]``,
                                                                                   -27.2 ps
``u_vinterp.u_a_gate``                        taps one buffer higher, 25.5 ps      ``u_vinterp.a_d2[1]`` to ``b_p2[21]``,
                                                                                   -47.3 ps
``u_pixel.position[7]``, ``[8]``, ``[9]``,    each taps its leaf buffer's input,   ``u_pixel.position`` to
``[10]``, ``[12]``                            29 to 31 ps earlier                  ``u_weights.t_square`` and ``u_square``,
                                                                                   -30.2 to -33.0 ps
``u_pixel.s5_rgb[18]``                        taps its leaf buffer's input, 31 ps  ``s5_rgb[18]`` to ``s6_pixel[15]``, -7.7 ps
``u_vinterp.line_offset[26]``, ``[27]``       each behind a BUFx4, 16 ps later     ``u_vinterp.line[1]`` to ``line_offset``,
                                                                                   -58.2 ps
============================================  ===================================  ==========================================

The ECO stage then tunes the tree on the extracted wires by threshold
voltage, which moves a cell's registers by 5 to 15 ps and changes no wire.
On the same layout it took 37 steps in ten rounds, 17 cells faster on a
launch's side and 20 slower on a capture's, which set the pixel pipeline,
the interpolator and the statistics stages upright where the paths that
pay could afford it. The register spread at SS stayed within its budget
(53.8 ps before the steps, 53.9 ps after), so no early gate stepped. Last, the stage stepped 288
logic cells of the worst paths that still leaned on the tree to a faster Vt
in three rounds, until none of the ten worst had more than 4 ps against it.
``grep '^clock vt'`` and ``grep '^skew vt'`` on
``build/ltm/logs/11_eco.log`` list each step with its path and skew, which
is the capture clock less the launch clock plus the reconvergence credit
at the slow corner, before the step.

In run r37 the ten worst paths at 800 and 889 ps have -0.9 to +6.1 ps of
skew, and paths beyond them keep the tree's skew. The stage tables also
list the pairs that release 1.2.1's balance moved (``runs/balance_paths.txt``).

Sequence timing
---------------

The end-of-frame sequence starts in the cycle after the frame's last pixel
is in the input registers. Its steps take:

=============  ==============================================================
Step           Cycles
=============  ==============================================================
Drain          15. With two or more block columns, 17 when the last one is
               one pixel wide, and 16 when it is two pixels wide and the
               frame's last three pixels come on consecutive cycles
Copy           2
Derive         352 after a copy (eight divisions of 44 cycles), else none
Solve          ``D + 1`` (``D`` below, and one cycle to see it done)
Swap           1
Line 0         ``cols + 15``
End            1
=============  ==============================================================

The drain also waits for the last line's own vertical pass, which the line
before it started. If a last line that set SHORT_LINE (see *Frames*) ends
before that pass, the drain lasts until the pass has ended. The pass starts
in the cycle after the first pixel of the line before the last is in the
input registers, and the drain ends in the first cycle after the pass. When that first pixel comes ``n`` cycles before the
frame's last pixel, the drain therefore takes ``cols + 15 - n`` cycles
wherever that is more than the table gives.
SEQ_CYCLES reports the length of the last end-of-frame sequence, counted from
its first cycle through its end. Without a solve the sequence skips the solve
and swap rows, and without a valid grid the line-0 row. With
``W8 = 8 * ceil(cols / 8)`` and ``P`` passes, a solve started on clock edge
``t`` reports done on edge ``t + D``::

    D = W8 * (4 * rows + P * (rows + 1)) + 6 * P + 19

The target sweep takes three cycles a cell, each smoothing pass one cycle a
cell plus one row to fill the row buffers, and the blend sweep one cycle a
cell, whether it blends or not. D does not depend on the data. At 56 x 32
cells and 8 passes D is 22,019 cycles. The longest sequence at that size
takes a settings copy that keeps the geometry, and its last block column is
one pixel wide. It lasts 17 + 2 + 352 + 22,020 + 1 + 71 + 1 = 22,464 cycles
(about 20 us), well inside the specification's limit of 100,000. The
vertical blanking, from the last pixel of a frame to the next start of
frame, must be longer than the sequence, or the next frame is an overrun
frame.

A vertical pass keeps ``vi_busy`` high for ``cols + 13`` cycles after its
start, so it takes ``cols + 14`` cycles: 62 at 48 columns and 70 at 56, well
inside the minimum line period of 128 cycles. The first three columns of the
pass are also held in head registers, from which the pixel pipeline loads its
window at the first pixel of a line. A line may apply the grid only if its
pass has ended when its first pixel is in the input registers. The short
sequence takes 3 cycles, plus 352 after a copy, plus the line-0 pass.

Pipeline stages
---------------

A register is arithmetic when its input cone holds an adder, a multiplier or
a magnitude compare on data, that is on pixel values, luma, block sums and
statistics, gains, weights and the derived geometry. Counters, addresses,
sequence state and settings are control, and a register that only selects,
holds or shifts a value is storage. A stage is the group of registers that
one edge loads at the same depth of a unit's pipeline, with its valid bits
and tags, and it is arithmetic when any of its registers is. The worst setup
slack of every arithmetic stage must lie between 0 and 222 ps at the slow
corner, a quarter of the period, so that no stage is short of time and none
is left nearly empty.

``scripts/stage_slack.tcl`` places every register of the design in a stage by
its instance name, as the tables below give, and fails when a pattern
matches no register or a register has no stage. ``make stage-slack`` runs it
on the routed database and holds the arithmetic stages to the window.

The pixel pipeline's arithmetic is cut into six stages. Edge ``En`` is the
register that ends stage ``n``; the pixel is sampled into the input registers
at edge 0 and leaves the output registers after edge 7. The delays are from
trial synthesis of the unit alone at the slow corner with a speed goal (clock
to output included); they are estimates until the routed table replaces them.

======  ===============================================================  ===========
Edge    Logic                                                            Arrival ps
======  ===============================================================  ===========
E0      input registers                                                  none
E1      24-bit position accumulator, line-start select, window step      666
E2      squares of ``t`` and ``1024 - t``, ``4096 - 3t``                 582
E3      weights ``w0``, ``w2``, ``w3``; window differences, bounds       623
E4      three weight products, bounds less ``V1``                        607
E5      sum, rounding constant, shift, clamp, unity select               556
E6      three 12 x 16 gain products, rounding, saturation                617
E7      output registers, zero when not valid                            none
======  ===============================================================  ===========

The statistics take luma from the pixel input registers, so their stage 1
ends at the same edge as the pixel pipeline's:

=============  ===========================================  ==========================================
Stage          Registers                                    Logic
=============  ===========================================  ==========================================
s1             ``luma``                                     weighted sum of R, G and B, rounding
s2             ``square2``, ``luma2``, position             square of the top ten bits of luma
s3             run sums, ``low_read``, forwarding selects   run accumulation, column compares
s4             ``total4``, ``base_held``                    forwarded base select, base plus run
s5             ``total5``, low sums, block queue            ``S - L2`` for the queue entry
issue          multiplier operands                          operand select (control)
partial        three partial products                       34 x 41-bit multiply, first half
product        ``product``                                  sum of the partial products
round          ``m1_held``, ``mean_held``                   rounding of m1 and of the mean
square         six part squares of m1                       8 and 9-bit products
stage b        ``m2_b``, upper and carry words              rounding of m2, sums of the parts
stage c        ``m1_square_c``                              carry into the upper parts
stage d        ``var_d``                                    subtraction and clamp of the variance
word           staging words, ``mv_addr``                   word assembly (storage)
=============  ===========================================  ==========================================

The solver's stages follow one request of its sequencer:

=============  ===========================================  ==========================================
Stage          Registers                                    Logic
=============  ===========================================  ==========================================
run            latched run settings                         control
sequencer      sweep, pass, cell and gain queue             control
request        memory requests                              control
fetch          ``fetch``                                    control
read           cell picks, ``step``, ``smooth_partial``     three taps less four times the centre
rows           row buffers                                  storage
operand        table points, ``fraction``, MAC operands     table index, differences, smoothing sum
partial        three carry-save words, ``partial_tag``      22 x 10-bit products, base, four levels
result         ``result``, ``write_tag``                    last carry-save level, 28-bit sum
store          held target and strength, staging word       storage
=============  ===========================================  ==========================================

The vertical interpolator loads its setup registers in every cycle of the
first part of a pass, and each settles one cycle after the one before:

=============  ===========================================  ==========================================
Stage          Registers                                    Logic
=============  ===========================================  ==========================================
setup 1        ``line_offset``                              line times ``vstep``
setup 2        ``iy``, ``ty``                               start offset, rounding
setup 3        row numbers, squares of ``t`` and ``u``      row plus offset and clamps, squares
setup 4        row base addresses, ``w0``, ``w2``, ``w3``   rows times WPR, cubic weights
read           grid address and row                         control
rows           four row shift registers                     storage
a              differences to row 1, ``a_min``, ``a_max``   subtractions, compares
b              three products, bounds                       weight products, margin, saturation
write          line buffer entry                            sum, rounding, entry word
head           line head registers                          storage
=============  ===========================================  ==========================================

Frame control holds two arithmetic stages: the divider, which takes one
quotient bit a cycle by a trial subtraction, and the derived geometry, which
adds the rounding bit to each quotient and counts the blocks. Its
counters, sequencer and event registers are control. The settings crossing,
the register block and the reset synchronizers hold no arithmetic.

The sum is formed as ``V1 + sum_j w_j * (V_j - V1)`` over ``j = 0, 2, 3``,
which equals the specification's sum because the weights add up to 1,024, so
``w1`` is never formed. The clamp compares the sum against ``lo - V1`` and
``hi - V1`` in the same way.

Verification
------------

The reference model (``model/ltm_model.py``) follows this specification bit
for bit and generates every test case; the testbench (``tb/ltm_tb.sv``)
replays a case against the design and compares every output pixel, every
register read and the latency with the model's prediction. Release 1.2.1
has twelve runs, which cover the review findings as
``doc/design_review.rst`` says and reach 99.8% of the RTL's lines and 98.6%
of its branches (run r03), and release 1.3 adds the ``freeze`` case, with
``freeze_update`` and ``freeze_resets`` after it. The sign-off bench takes
twelve runs at most, so two runs of ``design.json`` replay several cases one
after the other: ``variance_overshoot`` replays ``variance`` and then
``overshoot``, and ``freeze_all`` replays the three freeze cases. Each case
keeps its own reset of both domains, and the generator writes a merged case
only when it expects exactly what its cases expect alone. The phase case runs
at both cfg_clk phases, 1300 ps and 3700 ps. The twelve runs took 21.1 s and
26.5 s of simulation in two runs of the sign-off bench, within its limit of
40 s.

The ``freeze`` run uses frames of 64 x 32 pixels in 8 x 8 blocks, so it
replays in about a second. A copy at the end of a frame sets FREEZE, and the
grid solved before it then stays applied over a dark, a bright and a mixed
frame. STATUS reads FROZEN, no FRAME_DONE is set, and SEQ_CYCLES reads 393
after the sequence with the copy and 41 after each of the others. A copy at
the end of the next frame clears FREEZE, and that frame's solve blends
against the held grid with a temporal weight of 160. A block width of 16 is
then copied while frozen, which makes the grid invalid. The next frames pass
at unity gain and SEQ_CYCLES reads 18, and the first solve after FREEZE is
cleared skips the blend. A configuration reset and a core reset follow, each
alone in mid-frame while frozen and each with a CTRL access in the first
cycle after it. After the configuration reset the core stays frozen while
CTRL.FREEZE reads 0. After the core reset FROZEN reads 0 and CTRL.FREEZE
reads 1, and the next UPDATE applies FREEZE again. Every CTRL write that the
run makes while UPDATE reads 1 would flip FREEZE if it were taken.

The ``freeze_update`` run writes UPDATE with FREEZE while sequences run. Its
frames of 96 x 64 pixels in 8 x 8 blocks with 8 passes make a solve of 1,731
cycles, long enough to place a request inside it with the model's timing
margins. The drain before the copy step lasts 15 cycles, which is too short
for that, so the first request is written in the last lines of a bright
frame and is pending when the sequence starts. The copy step takes it, the
sequence skips the solve (SEQ_CYCLES 397), and the next frame still shows the
grid solved from a dark frame. The second request is written 500 cycles
after the end of a bright frame, with a temporal weight of 32 just before
it. CTRL reads UPDATE and STATUS reads BUSY without FROZEN, the sequence
swaps in the grid of the bright frame with the old weight (FRAME_DONE,
SEQ_CYCLES 1,778), and the copy follows. The dark frame after it shows that
grid and is not solved, and neither is the next.

The ``freeze_resets`` run judges each reset alone while frozen by the frames
after it, on frames of 64 x 32 pixels. A configuration reset in a bright
frame leaves CTRL.FREEZE at 0 and the core frozen, so the bright frame is not
solved and the next frame shows the grid held from a dark frame. The
settings are then written again, a copy with FREEZE at 0 unfreezes the core,
and the next bright frame's solve changes the grid of the frame after it. A
core reset alone while frozen leaves CTRL.FREEZE at 1 and the core disabled
and unfrozen. The next frame passes at unity gain, and after a copy without
FREEZE the next frame is solved without a blend and the frame after it shows
the new grid. Last, a copy that keeps FREEZE is requested in a frame that a
core reset cuts. It stays pending through the reset and is taken after it,
so the core comes back enabled and frozen with no valid grid. The frames
after it pass at unity gain and are not solved (SEQ_CYCLES 18) until a copy
clears FREEZE.

``tests/freeze_mutants.sh`` applies each change ``tests/cases/freeze_*.sed``
to a copy of the RTL, replays the ``freeze``, ``freeze_update`` and
``freeze_resets`` runs, and requires at least one of them to fail and the
unchanged copy to pass all three. The runs go on after a mismatch, so the
script also counts the pixels and register reads that differ. Each of these
changes fails:

======================================================  ======================  ==================================
Change                                                  Runs that fail          First failing check
======================================================  ======================  ==================================
CTRL.FREEZE never written, or written in every cycle    all three               CTRL read after the write that
                                                                                freezes
CTRL.FREEZE written while UPDATE reads 1                ``freeze``              CTRL read after the discarded
                                                                                write
CTRL.FREEZE kept through a configuration reset          ``freeze``,             CTRL read after the reset, and no
                                                        ``freeze_resets``       pixel differs
CTRL.FREEZE read as 0, or as 1                          all three               CTRL reads
STATUS.FROZEN read as 0 or 1, from the next bit of the  all three               STATUS reads
snapshot, or from the applied ENABLE
Copy step: FREEZE term dropped                          all three               SEQ_CYCLES, EVENTS, or pixels of
                                                                                the frame after a configuration
                                                                                reset
Copy step: FREEZE term inverted                         all three               pixels of the second frame, or
                                                                                STATUS
Copy offered only between sequences                     ``freeze``,             SEQ_CYCLES after a request made
                                                        ``freeze_update``       inside a frame
Copy offered during a solve as well                     ``freeze_update``       STATUS read during the solve, then
                                                                                pixels of the next frame
After the derive: FREEZE term dropped or inverted       ``freeze``,             SEQ_CYCLES after the copies at a
                                                        ``freeze_update``       frame's end
FREEZE copied into the core as 0, or as 1               all three               STATUS reads
Applied FREEZE kept through a core reset                ``freeze``,             STATUS read after the core reset,
                                                        ``freeze_resets``       and no pixel differs
Core settings loaded during a configuration reset       ``freeze``,             pixels from the reset on
                                                        ``freeze_resets``
ID revision 3, or 0                                     ``freeze``              ID read
======================================================  ======================  ==================================

The two reset changes are seen by register reads only, and no stimulus of
the testbench can show them in the pixels. CTRL.FREEZE kept through a
configuration reset is overwritten by the CTRL write that requests the next
copy, because every such write also writes FREEZE. Only a CTRL read before
that write shows the kept bit, or software that writes CTRL back as it read
it, which the testbench cannot do with the fixed write data of a case. The
applied FREEZE kept through a core reset is overwritten by the copy that
enables the core again, and no end-of-frame sequence runs before that copy,
so only STATUS.FROZEN shows it.

The ``errors`` run checks SEQ_CYCLES after two frames of two lines that end
while the vertical pass of their short last line runs. After lines of 16
pixels the drain waits 36 cycles for the pass, and SEQ_CYCLES reads 110.
After lines of 30 pixels the pass has ended by drain cycle 10, and the drain
lasts the 15 cycles of the table, so SEQ_CYCLES reads 89.

A second bench file, ``tb/ltm_gate_checks.sv``, holds every run to *Clock
gates*. It binds a probe to each ICG cell and each memory macro by module
name, and one to ``ltm`` for the ports, so the same file runs on the RTL, on
a flat netlist as the sign-off command's mutants are written, and on the
routed netlist. A gate counts as open at an edge when its own output rises.
The sign-off command's bench may only drive and read the ports, and its
design check refuses a ``bind``, so this file is the project's own:
``make test`` adds it to every run (``BENCH_EXTRA`` of
``scripts/run_bench.sh``), and the latency check adds it to its runs on the
routed netlist. The sign-off command's mutant check runs without it and
still counts the mutants below as survivors, within its bars. The checks start
at the first core reset and stop the run at the first rule broken, naming the
gate or memory and the ``clk`` edge. They catch five mutants of the
sign-off command's draw that no port shows (three change only when a clock
gate opens, and two clock a grid SRAM for reads whose data is never used),
and a memory gate held open:

* ``ltm_stats_multiplier``, the operand-valid term of the partial-product
  gate stuck at 1: at the first edge after the core reset, the gate opens
  without its operand gate at the edge before.
* ``ltm_solver``, the reset term of the staging-word gate stuck at 0: the
  gate stays closed at the first edge of the core reset.
* ``ltm_solver_rows``, the reset term of word 0's row-buffer gate stuck at 1:
  at the first edge after the core reset, word 0 opens without the south
  word.
* ``ltm``, the front grid's access enable ``front_ce`` stuck at 1: at the
  second edge after the core reset, the front grid's clock pin rises with
  none of the gates of a grid access open around it.
* ``ltm_solver``, the front grid read request ``front_re`` stuck at 1: the
  same happens at the first edge of the first solve.
* any of the eight memory gates (seven in ``ltm_wide``) held open: during
  the core reset, the memory's clock pin rises with its access pin low.

Each of these fails all twelve runs of release 1.2.1. ``tests/gate_checks_mutants.sh``
repeats the evidence: it applies each change (``tests/cases/gate_*.sed``) to
a copy of the RTL and requires one short run, with the checks added, to
fail with the message of the expected gate or memory. Four more changes close a gate that must open (the
solver multiplier's result gate, row-buffer word 0, every row-buffer word,
and the MARGIN register's gate in a configuration reset), so that every rule
is seen to fail once, and the unchanged RTL must pass the same run. In the
sign-off command's gate-level simulation the ICG cells are flattened into
latches, so only the rule of the memory access pins would apply there.
The project's latency check replays the bench on the routed netlist with
this file, and there the resized ICG cells keep their instance names, so
every rule applies.

Under the define ``LTM_WIDE_STATS``, which ``design_wide.json`` sets, the
checks expect five memories and hold ``u_mv`` and its gate to the memory
rule in place of ``u_mean`` and ``u_var``. With ``BLOCK=ltm_wide`` the
project's runs, ``make gate-checks`` and ``make freeze-mutants`` use that
description and folders of their own, and ``gate_mv_open`` (``u_mv``'s gate
held open) replaces the changes of ``u_mean`` and ``u_var``.

The checks also count the cycles in which a solve reads one grid SRAM and
writes the other at another address, which one single-port memory could
not serve (*Statistics*), and print each solve's count and the total
(``grid_pair_cycles``). In the ``workload`` run every solve after the first,
which has no front grid to blend against, must show such cycles. The
workload shows 223 in each of its two blending solves (all but one of the
blend sweep's 224 word writes) on both blocks, and ``gate_front_re_closed``,
which stops the solver's front reads, fails it.

The checks have known gaps. The grid rule covers both grid SRAMs together
and cannot tell a front read from a back read, and the south gate opens at
every step of the smoothing and blend sweeps, so a stray grid read inside
those sweeps passes. A memory gate stuck closed is left to the pixel and
register checks. Outside the core reset only the multipliers', the row
buffer's and the grid memories' gates are checked, so another gate held
open outside reset passes.

Freeze and sign-off
-------------------

The RTL is frozen at commit ``5dbb15a``. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
Four changes have followed:

======================================  ==============================================
Reason                                  Change
======================================  ==============================================
The stage table of every unit showed    The last carry-save level of the
the solver's result stage 235.2 ps      multiply-accumulate moved into the result
short of filling the period (run r05)   stage
Sign-off's power table of release 1.0   Each memory wrapper gates its memory's clock
gave 25.0 of the 31.9 mW of the cells   pins by their accesses (release 1.1)
and memories to the six memories'
clock pins, clocked in every cycle
(run r09)
The ``errors`` run read SEQ_CYCLES 84   The drain lasts at least its table length
for the table's 89 after a last line    (release 1.1)
that stopped inside a block
Camera software must hold the applied   CTRL.FREEZE and STATUS.FROZEN; a frozen
grid steady (release 1.3)               sequence skips the solve and swap; ID
                                        revision 2
======================================  ==============================================

None of them changed the pixel latency or the throughput. The first three
left the sequences and their cycle counts as they were, and with FREEZE at 0
so does the fourth. Release 1.3 makes its change as a functional ECO on
release 1.2.1's routed layout.

The outline is frozen with it: a core of 182.844 x 122.040 um (aspect
1.498, long side north) inside a die of 187.164 x 126.360 um, with a margin
of 2.16 um on every side. The floorplan stage sized it for 53% starting
utilization from the synthesis of run r03 (37,105 cells with 5,680 um2 of
standard cells, and 6,133 um2 of macros; 52.9% at the floorplan).
``flow/settings.tcl`` holds the two core sizes. The specification's limits
hold the die area of 23,650 um2 and a ceiling of 74,000 cells, and the
sign-off configuration adds the core and die sizes as goals.

The block is signed off at one level, ``ltm``, by two configurations of the
sign-off command on one routed layout: ``signoff/ltm.toml``, which includes
the specification's limits at 889 ps, and ``signoff/ltm_1250.toml``, which
includes the limits of the 1.25 GHz grade at 800 ps with its own design
description (``design_1250.json``) and functional constraints
(``constraints/func_1250.sdc``). The layout is closed at 800 ps. There is no
hierarchy, so flat timing across levels does not apply. Both
configurations judge the whole flow's layout (``build/ltm``), with its own
synthesis as the equivalence check's reference, and hold its ports, pins,
pin order and outline to release 1.3's with a ``[frozen]`` table
(``signoff/ltm_release_1_3.def``).
The project's own checks cover what the command does not measure: the
starting utilization, pin sides and order, macro orientation and chains
(``scripts/check_floorplan.py``), the SLVT share (``scripts/vt_share.py``),
a scan shift through every chain, a four-state reset simulation, the latency
on the routed netlist, and the per-stage slack table of every unit at each
grade's clock, with every arithmetic stage at 0 to 222 ps at 889 ps and at 0
to 200 ps at 800 ps (``make own-checks``). Since a stage's slack at 889 ps is
its slack at 800 ps plus 89 ps, both windows together hold every arithmetic
stage at 0 to 133 ps at 800 ps.

Zero-delay simulation cannot show a reset that one flip-flop sees at an
edge and another misses. ``make reset-race`` synthesizes the configuration
domain and the crossing, gives every gate 5 ps and every flip-flop 20 ps,
and lets a reset fall 1 to 60 ps before a clock edge in three cases: a core
reset must set CORE_RESET and ``irq``, a core reset at the edge that
completes a copy must leave exactly one of CTRL.UPDATE and UPDATE_DONE, and
a configuration reset must drop a FRAME_DONE that the core has gathered but
not sent. Each case must pass at every offset, and must fail on a copy of
the crossing patched to use the raw reset copies
(``tests/cases/reset_race_unregistered.patch``).

A second block, ``ltm_compact``, is the same design in a smaller outline
for a processor with less room for the ISP. It has the same RTL,
constraints, ports, pin order and pin edges, and is synthesized and closed
at 889 ps only. Its outline is sized for 65% starting utilization of its
own synthesis (5,696 um2 of standard cells and 6,133 um2 of macros), a core
of 165.240 x 110.160 um inside a die of 169.560 x 114.480 um (19,411 um2),
and is frozen in its settings file. The specification's limits for it
(``signoff/ltm_compact.limits.toml``) are the 1.125 GHz limits with a die
of at most 19,550 um2, and ``signoff/ltm_compact.toml`` holds its ports and
pin order to release 1.3's. *Concarneau-LTM floorplan*, section Compact
derivative, describes its macro arrangement. The project's own checks run
on it as on ``ltm``, with the floorplan check held to its 65%.

A third block, ``ltm_wide``, is the same design with the block means and
variances in one 256x256 SRAM (*Statistics*), for a chip whose memory
library offers the wider macro. It keeps release 1.3's abstract: the same
ports, pins, pin order and outline (die 187.164 x 126.360 um), so a chip
places it where ``ltm`` was, and ``signoff/ltm_wide.toml`` holds all four to
release 1.3's. It is synthesized and closed at 889 ps only, from
``design_wide.json`` with its own settings file. The specification's limits
for it (``signoff/ltm_wide.limits.toml``) are the 1.125 GHz limits with ltm's
die and 6.0 mW assumed for the 256x256 SRAM in the static drop. The
project's own checks run on it as on ``ltm``.
