Concarneau-LTM interface
========================

This document gives everything that is seen at the ports and registers of
``ltm``. The behaviour behind it is in *Concarneau-LTM specification*.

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
reg_rdata          out    32      cfg_clk    read data with the acknowledge of a read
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
cycles. Accesses are always 32 bits. ``reg_rdata`` carries the read data
only in the cycle in which ``reg_ack`` acknowledges a read, and is zero in
every other cycle, including the acknowledge of a write.

The port never stalls a transfer for the core: a transfer is acknowledged on
the edge after it is sampled, whatever the core does. While the configuration
reset is asserted, and until the fifth rising ``cfg_clk`` edge after
``cfg_rst_n`` rises, no request is taken and ``reg_ack`` stays low. A request
that is held through that time is taken at that edge.

Register map
------------

Every register is 32 bits wide, and reads have no side effects. Bits outside
a register's fields read as zero and ignore writes. An unused address reads as
zero. A write to a read-only register or to an unused address is acknowledged
and ignored, and it never sets DISCARDED.

==========  ============  =======  ==========  ========================================
Address     Name          Access   Reset       Description
==========  ============  =======  ==========  ========================================
0x000       ID            RO       0x4C544D02  identification and revision
0x004       CTRL          RW, W1S  0x00000000  enable, freeze and settings update
0x008       STATUS        RO       0x00000000  state of the core
0x00C       EVENTS        W1C      0x00000000  sticky events
0x010       IRQ_ENABLE    RW       0x00000000  interrupt enable of each event
0x014       SEQ_CYCLES    RO       0x00000000  length of the last end-of-frame sequence
0x018       PARAMS        RO       0x00082038  build parameters
0x020       IMAGE         RW       0x04380780  image size
0x024       BLOCK         RW       0x00400040  block size
0x028       SMOOTH        RW       0x00800000  smoothing passes and weight
0x02C       TEMPORAL      RW       0x00000100  temporal blend weight
0x030       MARGIN        RW       0x00000000  clamp margin
0x100+4i    TONE[i]       RW       0x00001000  tone point i, for i = 0 to 32
0x200+4i    STRENGTH[i]   RW       0x00000100  strength point i, for i = 0 to 16
==========  ============  =======  ==========  ========================================

All other addresses are unused, including 0x184 to 0x1FC after the tone
table and 0x244 to 0x2FC after the strength table. PARAMS is a constant, and
its value is given for ``GRID_COLS`` = 56.

Resets
~~~~~~

The reset values in the table are those after a configuration reset.
CTRL.UPDATE, EVENTS, IRQ_ENABLE, STATUS, SEQ_CYCLES and ``irq`` are cleared
at the first rising ``cfg_clk`` edge after ``cfg_rst_n`` falls.
CTRL.ENABLE, CTRL.FREEZE and the settings are cleared two cycles later, so
that a copy in progress is taken whole or not at all. An event of the core
that occurred before the configuration reset is lost with it, even if it had
not yet reached EVENTS. The configuration domain is out of reset from the
third rising ``cfg_clk`` edge after ``cfg_rst_n`` rises, and STATUS and
SEQ_CYCLES show the core's state again within the delay given in *Core
state*, counted from that edge. The core keeps the settings that it has
applied, so a frozen core stays frozen and STATUS.FROZEN reads 1 again, while
CTRL.FREEZE reads 0.

A core reset leaves every register as it is and sets CORE_RESET. While
``rst_n`` is low, STATUS and SEQ_CYCLES keep the last state that reached
them. A pending CTRL.UPDATE stays pending, unless the core took its copy
before the reset, in which case it can still clear, with UPDATE_DONE, at the
first rising ``cfg_clk`` edge after ``rst_n`` falls. An event of the core
that has not reached EVENTS when ``rst_n`` falls may be lost. Once the core
has left reset, STATUS and SEQ_CYCLES follow it again, starting from its
reset state, in which every field is zero. The core's applied FREEZE is
cleared with the rest of its copy of the settings, so STATUS.FROZEN reads 0
until a copy applies FREEZE again, while CTRL.FREEZE keeps the value written.

Core state
~~~~~~~~~~

STATUS, SEQ_CYCLES and EVENTS bits 4:0 are copied from the core as one
snapshot. Each snapshot is captured at one ``clk`` edge, so the fields of one
read always belong together, and the next snapshot is captured as soon as the
last has crossed. EVENTS bits 4:0 are set from a snapshot one ``cfg_clk``
cycle after STATUS and SEQ_CYCLES take it. While both domains are out of
reset, a change in the core reaches these registers within 40 ``cfg_clk``
cycles. The same bound applies to CTRL.UPDATE, which clears after the core
has taken a copy. No snapshot crosses while either domain is in reset.

ID
~~

=====  ========  =========  ===================================================
Bits   Field     Value      Meaning
=====  ========  =========  ===================================================
31:8   NAME      0x4C544D   ``LTM`` in ASCII, the same in every release
7:0    REVISION  0x02       revision of the register map
=====  ========  =========  ===================================================

REVISION is 1 in releases 1.0 to 1.2.1 and 2 from release 1.3, which adds
CTRL.FREEZE and STATUS.FROZEN. Software can read it to find out whether
FREEZE exists.

CTRL
~~~~

=====  ======  ======  ===========================================================
Bits   Field   Access  Meaning
=====  ======  ======  ===========================================================
0      ENABLE  RW      enable of the core, applied with the next settings copy
1      UPDATE  W1S     a settings copy is requested and not yet taken
2      FREEZE  RW      hold the applied grid, applied with the next settings copy
=====  ======  ======  ===========================================================

ENABLE and FREEZE read back the values written. The core applies them only
with a copy, and STATUS.ENABLED and STATUS.FROZEN show the applied values.
Writing 1 to UPDATE requests a copy of all settings, and writing 0 to it has
no effect. UPDATE reads 1 from that write until the core has taken the copy.
It then clears itself at the ``cfg_clk`` edge that sets UPDATE_DONE. A write
that sets UPDATE also writes ENABLE and FREEZE, and the copy carries the new
values.

While the applied FREEZE is 1, every end-of-frame sequence skips the solve
and the swap, so the front grid stays as it is and no FRAME_DONE is set.
Statistics frames still collect statistics, and SEQ_CYCLES still gives each
sequence's length. A copy taken at the copy step of an end-of-frame sequence
applies to the solve of the same sequence. When FREEZE returns to 0 the next
solve blends against the grid that stayed applied (*Concarneau-LTM
specification*, Freeze).

STATUS
~~~~~~

======  ==========  ==============================================================
Bits    Field       Meaning
======  ==========  ==============================================================
0       ENABLED     the core's applied ENABLE, with a valid geometry
1       GRID_VALID  the front grid is valid for the applied geometry
2       BUSY        an end-of-frame or short sequence is running
3       FROZEN      the core's applied FREEZE
13:8    COLS        derived ``cols``, low six bits
21:16   ROWS        derived ``rows``, low six bits
======  ==========  ==============================================================

Every copy updates COLS and ROWS during its derive step and ENABLED at the
end of it, whether or not the copy enables the core. GRID_VALID changes with
ENABLED at the end of the derive step, and at the swap. FROZEN changes no
later than ENABLED. After a copy with an invalid geometry,
COLS and ROWS hold the low six bits of ceil(WIDTH / BLOCK_W) and
ceil(HEIGHT / BLOCK_H), so 64 block columns read as 0. They are undefined
when one of the four geometry settings is zero.

EVENTS
~~~~~~

Each bit is set by its event and cleared by writing 1 to it. An event that
arrives in the same cycle as the clearing write sets the bit again, so no
event is lost. A read returns the bits as they were before that cycle's
update. Bits 4:0 come from the core with the delay given in *Core state*.
Bits 9:8 are set at the ``cfg_clk`` edge of their cause, and CORE_RESET at
the second rising ``cfg_clk`` edge after ``rst_n`` falls.

=====  ===========  ======================================================================
Bit    Name         Set when
=====  ===========  ======================================================================
0      FRAME_DONE   a sequence swapped in a new grid
1      OVERRUN      a start of frame began an overrun frame
2      SHORT_LINE   a line that applies the grid started before its vertical pass ended
3      LINE_LENGTH  a line of a statistics frame ended at x != WIDTH - 1
4      GEOMETRY     a settings copy had an invalid geometry
8      UPDATE_DONE  the core took a settings copy
9      DISCARDED    a write to CTRL or to a setting was discarded while UPDATE read 1
10     CORE_RESET   ``rst_n`` fell while the configuration domain was out of reset
=====  ===========  ======================================================================

IRQ_ENABLE
~~~~~~~~~~

IRQ_ENABLE holds one enable for each EVENTS bit, at the same position (bits
4:0 and 10:8). ``irq`` is registered. It is high while a bit is set in both
EVENTS and IRQ_ENABLE, and it follows a change of either register one
``cfg_clk`` cycle later.

SEQ_CYCLES
~~~~~~~~~~

SEQ_CYCLES (bits 16:0) gives the length, in ``clk`` cycles, of the last
end-of-frame sequence, counted as *Concarneau-LTM specification*, section
Sequence timing, defines it. It is loaded at the end of each end-of-frame
sequence, and a short sequence leaves it unchanged. A core reset clears it,
so after a core reset it reads 0 until the next end-of-frame sequence has
ended. BUSY and SEQ_CYCLES change at the same ``clk`` edge and cross in one
snapshot. A SEQ_CYCLES read that follows a STATUS read in which BUSY has
returned to 0 therefore gives the length of the sequence that has just ended.

PARAMS
~~~~~~

=======  =========  =====  ==========================================
Bits     Field      Value  Meaning
=======  =========  =====  ==========================================
5:0      GRID_COLS  56     largest number of grid columns
13:8     GRID_ROWS  32     largest number of grid rows
20:16    LATENCY    8      pixel latency in ``clk`` cycles
=======  =========  =====  ==========================================

Settings
~~~~~~~~

The settings are CTRL.ENABLE, CTRL.FREEZE and every RW register from 0x020
on. They reach the core only through a copy that CTRL.UPDATE requests. Each
field reads back the value that was written, except that SMOOTH, TEMPORAL and
STRENGTH[i] store a written value above 256 as 256.

============  =======  =========  =====  =======================================
Register      Bits     Field      Reset  Meaning
============  =======  =========  =====  =======================================
IMAGE         12:0     WIDTH      1920   line width in pixels
IMAGE         28:16    HEIGHT     1080   frame height in lines
BLOCK         7:0      BLOCK_W    64     block width in pixels
BLOCK         23:16    BLOCK_H    64     block height in lines
SMOOTH        2:0      PASSES_M1  0      number of smoothing passes minus one
SMOOTH        24:16    SMOOTH     128    smoothing weight, 0 to 256
TEMPORAL      8:0      TEMPORAL   256    temporal blend weight, 0 to 256
MARGIN        15:0     MARGIN     0      clamp margin, u4.12
TONE[i]       15:0     TONE       4096   tone point, u4.12
STRENGTH[i]   8:0      STRENGTH   256    strength point, u1.8, 0 to 256
============  =======  =========  =====  =======================================

Requests that meet
------------------

=================================================  ============================================================
Case                                               Outcome
=================================================  ============================================================
CTRL or settings write while UPDATE reads 1        acknowledged and discarded, DISCARDED set
CTRL write with FREEZE while UPDATE reads 1        discarded whole: ENABLE and FREEZE keep their values, the
                                                   pending copy carries them, and DISCARDED is set
FREEZE set with UPDATE while a sequence runs       taken at the sequence's copy step if the sequence has not
                                                   passed it, and then that sequence does not solve.
                                                   Otherwise the sequence ends as it began, and the copy is
                                                   taken once the core is idle. An UPDATE that the register
                                                   port performs before the frame's last pixel is sampled is
                                                   taken at the copy step of that frame's sequence. A request
                                                   written during the drain, the first step of the sequence,
                                                   can meet either side.
FREEZE written without UPDATE                      reads back at once, and the core keeps its applied FREEZE
Geometry change copied while frozen                the grid becomes invalid, and frames pass at unity gain
                                                   until a solve runs after FREEZE returns to 0. That solve
                                                   skips the temporal blend.
EVENTS or IRQ_ENABLE write while UPDATE reads 1    performed as usual
Settings write during a copy                       cannot happen, because UPDATE reads 1 until the copy is
                                                   taken
EVENTS read in the cycle an event sets a bit       the read returns the old value, and the bit is set after it
EVENTS clear in the cycle an event sets a bit      the bit stays set
STATUS or SEQ_CYCLES read as the core changes      the state before or after the change, never a mix of the
                                                   two
Register access during a core reset                served normally, and a pending UPDATE waits for the core
Core reset while frozen                            FROZEN reads 0 once the core has left reset. CTRL.FREEZE
                                                   keeps its value, and the next copy applies it.
Configuration reset while frozen                   the core stays frozen, and CTRL.FREEZE reads 0
Configuration reset while CTRL.UPDATE reads 1      the request is dropped at the first edge of the reset. The
                                                   core has taken either the whole copy or none of it, and no
                                                   UPDATE_DONE follows.
Core event during a configuration reset            kept, and set in EVENTS within the delay of *Core state*
                                                   after the configuration domain is out of reset
Register access during a configuration reset       not taken, and reg_ack stays low
First cycle after the configuration reset          not taken until the fifth rising cfg_clk edge
First pixel after the core reset                   ignored until a start of frame sampled at or after the
                                                   third rising clk edge after rst_n rises
Start of frame during a sequence                   overrun frame, OVERRUN set
Start of frame before the frame's last line        the cut frame's statistics are dropped, overrun frame
Settings copy during a solve                       impossible, because the copy is taken when the sequence
                                                   ends
=================================================  ============================================================
