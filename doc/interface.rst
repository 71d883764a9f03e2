Concarneau-LTM interface
========================

This document gives everything that is seen at the ports and registers of
``ltm``. The behaviour behind it is in *Concarneau-LTM specification*
(``doc/plan.rst``).

Ports
-----

=================  =====  ======  =========  ===========================================
Port               Dir    Width   Clock      Description
=================  =====  ======  =========  ===========================================
clk                in     1                  core clock, 0.889 ns
rst_n              in     1       async      core reset, active low
cfg_clk            in     1                  configuration clock, 5.0 ns, asynchronous
cfg_rst_n          in     1       async      configuration reset, active low
pix_in_valid       in     1       clk        input pixel valid
pix_in_sof         in     1       clk        first pixel of a frame
pix_in_eol         in     1       clk        last pixel of a line
pix_in_r/g/b       in     12 x 3  clk        input channels
pix_out_valid      out    1       clk        output pixel valid
pix_out_sof        out    1       clk        first pixel of a frame
pix_out_eol        out    1       clk        last pixel of a line
pix_out_r/g/b      out    12 x 3  clk        output channels
reg_req            in     1       cfg_clk    register request, held until acknowledged
reg_write          in     1       cfg_clk    1 for a write, 0 for a read
reg_addr           in     12      cfg_clk    byte address; bits 1:0 are ignored
reg_wdata          in     32      cfg_clk    write data
reg_ack            out    1       cfg_clk    one-cycle acknowledge
reg_rdata          out    32      cfg_clk    read data, valid with reg_ack, else zero
irq                out    1       cfg_clk    interrupt, active high, level
scan_en            in     1       shift      scan enable; 0 in functional mode
scan_in            in     9       shift      scan chain inputs, chains 0 to 8
scan_out           out    9       shift      scan chain outputs, chains 0 to 8
=================  =====  ======  =========  ===========================================

Chains 0 to 7 are in the ``clk`` domain and chain 8 in the ``cfg_clk``
domain. In the RTL ``scan_out`` is tied low; the chains are stitched in the
layout.

Pin placement
-------------

Both pixel buses lie on the north edge, side by side in the middle 40% of it,
in the order that the neighbouring ISP stages use. From west to east the
input bus is ``pix_in_valid``, ``pix_in_sof``, ``pix_in_eol``, then the
channel bits interleaved from the top bit down: ``pix_in_r[11]``,
``pix_in_g[11]``, ``pix_in_b[11]``, ``pix_in_r[10]``, and so on to
``pix_in_b[0]``. The output bus follows east of it as the mirror image:
``pix_out_b[0]``, ``pix_out_g[0]``, ``pix_out_r[0]``, ... ``pix_out_r[11]``,
``pix_out_eol``, ``pix_out_sof``, ``pix_out_valid``, so ``pix_out_valid`` is
the easternmost pin. All other ports lie on the west edge.

Pixel bus
---------

A pixel is transferred in every cycle in which ``pix_in_valid`` is high.
There is no backpressure. ``pix_in_sof`` and ``pix_in_eol`` are read only
with ``pix_in_valid``. Lines have 1 to 4,096 pixels, and the line period,
from the first pixel of one line to the first pixel of the next, must be at
least 128 cycles for lines that apply the grid (see SHORT_LINE).

Every input pixel that is accepted leaves exactly 8 cycles later, in order,
with its ``sof`` and ``eol`` flags: a pixel sampled on rising edge ``t``
is sampled by the next stage on edge ``t + 8``. When ``pix_out_valid`` is
low, ``pix_out_sof``, ``pix_out_eol`` and the channels are zero. After a core
reset, input pixels are not accepted, and produce no output, until the next
``pix_in_sof``.

Register port
-------------

A transfer starts when ``reg_req`` is high. ``reg_write``, ``reg_addr`` and
``reg_wdata`` must stay stable until ``reg_ack``. The block samples the
request on a rising edge, performs it on that edge, and drives ``reg_ack``
high for exactly one cycle after it, with the read data on ``reg_rdata``. The
requester samples ``reg_ack`` on the next edge and then either drops
``reg_req`` or presents the next request. The block ignores ``reg_req`` on
the edge at which ``reg_ack`` is high, so a transfer takes at least two
cycles. Accesses are always 32 bits. A read of an unused address returns
zero and a write to it is acknowledged and ignored. Bits outside a register's
fields read as zero and ignore writes.

The port never stalls a transfer for the core: a transfer is acknowledged on
the edge after it is sampled, whatever the core does. While the configuration
reset is asserted, and until the fifth rising ``cfg_clk`` edge after
``cfg_rst_n`` rises, no request is taken and ``reg_ack`` stays low. A request
that is held through that time is taken at that edge.

Register map
------------

==========  ============  ======  ====================================================
Address     Name          Access  Description
==========  ============  ======  ====================================================
0x000       ID            RO      0x4C544D01
0x004       CTRL          RW      bit 0 ENABLE; bit 1 UPDATE
0x008       STATUS        RO      state of the core
0x00C       EVENTS        W1C     sticky events
0x010       IRQ_ENABLE    RW      one enable for each EVENTS bit
0x014       SEQ_CYCLES    RO      bits 16:0, length of the last end-of-frame sequence
0x018       PARAMS        RO      bits 5:0 GRID_COLS; bits 13:8 rows (32); bits 20:16 latency (8)
0x020       IMAGE         RW      bits 12:0 WIDTH; bits 28:16 HEIGHT
0x024       BLOCK         RW      bits 7:0 BLOCK_W; bits 23:16 BLOCK_H
0x028       SMOOTH        RW      bits 2:0 PASSES minus one; bits 24:16 SMOOTH
0x02C       TEMPORAL      RW      bits 8:0 TEMPORAL
0x030       MARGIN        RW      bits 15:0 MARGIN, u4.12
0x100+4i    TONE[i]       RW      bits 15:0, tone point i = 0 to 32, u4.12
0x200+4i    STRENGTH[i]   RW      bits 8:0, strength point i = 0 to 16, u1.8
==========  ============  ======  ====================================================

Settings are ENABLE and every RW register from 0x020 on. They reach the core
only through CTRL.UPDATE.

Reset values
~~~~~~~~~~~~

===========  ==========================================================
Register     Reset value
===========  ==========================================================
CTRL         0 (disabled, no update pending)
SEQ_CYCLES   0
IRQ_ENABLE   0
EVENTS       0
IMAGE        WIDTH 1920, HEIGHT 1080
BLOCK        BLOCK_W 64, BLOCK_H 64
SMOOTH       PASSES 1 (field 0), SMOOTH 128
TEMPORAL     256
MARGIN       0
TONE[i]      4096 (unity)
STRENGTH[i]  256
===========  ==========================================================

SMOOTH, TEMPORAL and STRENGTH[i] saturate at 256 when written: a larger
value is stored as 256.

CTRL
~~~~

ENABLE is a setting. Writing 1 to UPDATE requests a settings copy; writing 0
to it has no effect. UPDATE reads 1 from the write that sets it until the
core has taken the copy, and reads 0 within 40 ``cfg_clk`` cycles after that. A write to CTRL while UPDATE reads 1 changes nothing
and sets DISCARDED.

STATUS
~~~~~~

STATUS is a copy of the core's state, refreshed at least every 40 ``cfg_clk``
cycles while both domains are out of reset.

======  ==========  ==============================================================
Bits    Field       Meaning
======  ==========  ==============================================================
0       ENABLED     the core's applied ENABLE, with a valid geometry
1       GRID_VALID  the front grid is valid for the applied geometry
2       BUSY        a sequence is running
13:8    COLS        derived ``cols``
21:16   ROWS        derived ``rows``
======  ==========  ==============================================================

EVENTS
~~~~~~

Each bit is set by its event and cleared by writing 1 to it. An event that
arrives in the same cycle as the clearing write sets the bit again, so no
event is lost. A read returns the bits as they were before that cycle's
update. ``irq`` is high while any bit of EVENTS and IRQ_ENABLE is set in
both, one ``cfg_clk`` cycle after the bits change.

=====  ===========  ======================================================================
Bit    Name         Set when
=====  ===========  ======================================================================
0      FRAME_DONE   a sequence swapped in a new grid
1      OVERRUN      a start of frame began an overrun frame
2      SHORT_LINE   a line that applies the grid started before its vertical pass ended
3      LINE_LENGTH  a line of a statistics frame ended at x != WIDTH - 1
4      GEOMETRY     a settings copy had an invalid geometry
8      UPDATE_DONE  the core took a settings copy
9      DISCARDED    a settings write arrived while CTRL.UPDATE read 1
10     CORE_RESET   the core reset was asserted
=====  ===========  ======================================================================

Events of the core domain reach EVENTS within 40 ``cfg_clk`` cycles.

Requests that meet
------------------

==============================================  ===========================================================
Case                                            Outcome
==============================================  ===========================================================
Settings write while CTRL.UPDATE reads 1        acknowledged, discarded, DISCARDED set
CTRL write while UPDATE reads 1                 discarded, DISCARDED set
Settings write during a copy                    cannot happen: UPDATE reads 1 until the copy is taken
EVENTS read in the cycle an event sets a bit    the read returns the old value; the bit is set after it
EVENTS clear in the cycle an event sets a bit   the bit stays set
Register access during a core reset             served normally; a pending UPDATE waits for the core
Register access during a configuration reset    not taken; reg_ack stays low
First cycle after the configuration reset       not taken until the fifth rising cfg_clk edge
First pixel after the core reset                ignored until a start of frame sampled at or after the
                                                third rising clk edge after rst_n rises
Start of frame during a sequence                overrun frame, OVERRUN set
Start of frame before the frame's last line     the cut frame's statistics are dropped; overrun frame
Settings copy during a solve                    impossible: the copy is taken when the sequence ends
==============================================  ===========================================================
