================================
Semmering-SPU Interface
================================

.. sectnum::

Semmering-SPU overlays one run-length coded graphics object on 10-bit YCbCr 4:4:4 video. This document specifies what is
seen at the ports and registers of the block ``spu``. It is complete enough to verify the block from, and it gives the
outcome wherever two requests can meet on one address or resource.

Ports
=====

Clocks, resets and test
-----------------------

The block has three clocks. ``clk_axil`` is the pixel clock divided by two in the SoC's clock controller, with its
rising edges aligned to every other rising edge of ``clk_pix`` at the block boundary. ``clk_fab`` is asynchronous to both.

The clock, reset and test ports are given in the following table.

=============== ===== ======= =====================================================================
Port            Dir   Width   Description
=============== ===== ======= =====================================================================
clk_pix         in    1       Pixel clock, 1,075 MHz (930 ps)
clk_axil        in    1       Register clock, 537.5 MHz (1,860 ps), clk_pix divided by two
clk_fab         in    1       Fabric clock, 800 MHz (1,250 ps), asynchronous
rst_pix_n       in    1       Pixel-domain reset, active low, asynchronous assertion
rst_axil_n      in    1       Register-domain reset, active low, asynchronous assertion
rst_fab_n       in    1       Fabric-domain reset, active low, asynchronous assertion
test_mode       in    1       Test mode: bypasses the reset synchronizers; 0 in functional use
scan_en         in    1       Scan shift enable, also the test enable of every clock gate; 0 in functional use
scan_in         in    16      Scan chain inputs
scan_out        out   16      Scan chain outputs
=============== ===== ======= =====================================================================

Video
-----

Video enters and leaves as one pixel per ``clk_pix`` cycle with no back-pressure. ``vid_in_sof`` marks the first active
pixel of a frame and ``vid_in_eol`` the last active pixel of each line. Both are qualified by ``vid_in_valid``. The
output markers travel with their pixel.

The video ports are given in the following table.

=============== ===== ======= =====================================================================
Port            Dir   Width   Description
=============== ===== ======= =====================================================================
vid_in_valid    in    1       Pixel valid
vid_in_sof      in    1       First active pixel of a frame
vid_in_eol      in    1       Last active pixel of a line
vid_in_y        in    10      Luma, 0 to 1023
vid_in_cb       in    10      Blue-difference chroma, offset 512
vid_in_cr       in    10      Red-difference chroma, offset 512
vid_out_valid   out   1       Pixel valid
vid_out_sof     out   1       First active pixel of a frame
vid_out_eol     out   1       Last active pixel of a line
vid_out_y       out   10      Blended luma
vid_out_cb      out   10      Blended blue-difference chroma
vid_out_cr      out   10      Blended red-difference chroma
=============== ===== ======= =====================================================================

Every input pixel appears at the output exactly 6 ``clk_pix`` cycles later, counting the input and output port
registers as two of the six stages. A pixel sampled on the input ports at rising edge *k* is driven on the output ports
from rising edge *k* + 5. The output is valid and carries the video from the first ``vid_in_valid`` after the pixel
reset ends. Cycles without ``vid_in_valid`` give ``vid_out_valid`` low, and the other video outputs then hold an
unspecified value.

Object stream
-------------

Coded objects arrive on an AXI4-Stream slave in ``clk_fab``. Byte 0 of a beat is ``s_axis_tdata[7:0]`` and comes first in
the code. ``s_axis_tlast`` marks the last beat of an object. The last beat is padded with zero bytes.
``s_axis_tready`` changes only at ``clk_fab`` edges, except that ``rst_fab_n`` lowers it at once (section 7).

The stream ports are given in the following table.

=============== ===== ======= =====================================================================
Port            Dir   Width   Description
=============== ===== ======= =====================================================================
s_axis_tvalid   in    1       Beat valid
s_axis_tready   out   1       Beat accepted when both are high at a rising edge of clk_fab
s_axis_tdata    in    128     Sixteen bytes of coded object, byte 0 in bits 7:0
s_axis_tlast    in    1       Last beat of an object
=============== ===== ======= =====================================================================

Register interface
------------------

The registers are reached through an AXI4-Lite slave in ``clk_axil`` with 12-bit byte addresses and 32-bit data.
``s_axil_awprot`` and ``s_axil_arprot`` are ignored.

The register interface ports are given in the following table.

=============== ===== ======= =====================================================================
Port            Dir   Width   Description
=============== ===== ======= =====================================================================
s_axil_awvalid  in    1       Write address valid
s_axil_awready  out   1       Write address ready
s_axil_awaddr   in    12      Write byte address; bits 1:0 are ignored
s_axil_awprot   in    3       Ignored
s_axil_wvalid   in    1       Write data valid
s_axil_wready   out   1       Write data ready
s_axil_wdata    in    32      Write data
s_axil_wstrb    in    4       Byte strobes
s_axil_bvalid   out   1       Write response valid
s_axil_bready   in    1       Write response ready
s_axil_bresp    out   2       OKAY (00) or SLVERR (10)
s_axil_arvalid  in    1       Read address valid
s_axil_arready  out   1       Read address ready
s_axil_araddr   in    12      Read byte address; bits 1:0 are ignored
s_axil_arprot   in    3       Ignored
s_axil_rvalid   out   1       Read data valid
s_axil_rready   in    1       Read data ready
s_axil_rdata    out   32      Read data
s_axil_rresp    out   2       Always OKAY (00)
irq             out   1       Interrupt, level, active high
=============== ===== ======= =====================================================================

Register interface transfers
============================

The slave handles one write and one read at a time, independently of each other.

A write is accepted at the second ``clk_axil`` edge after the later of the first edge at which ``s_axil_awvalid`` and
``s_axil_wvalid`` are both high and the edge that took the previous write response. ``s_axil_awready`` and
``s_axil_wready`` are high together in the cycle that ends with that edge, and in no other. A palette write can wait
longer (section 3.4). The slave never accepts the address and the data of a write in different cycles.
``s_axil_bvalid`` rises in the next cycle, except for a palette write, whose response waits until the entry is written
in the pixel domain. ``s_axil_bvalid`` stays high until ``s_axil_bready`` is high.

A read is accepted at the second ``clk_axil`` edge after the later of the first edge at which ``s_axil_arvalid`` is
high and the edge that took the previous read data, with ``s_axil_arready`` high in the cycle that ends with that edge
alone. A coefficient read can wait for a coefficient write, and is then accepted at the second edge after the edge
that accepts the write. ``s_axil_rvalid`` rises in the next cycle with the data, and stays high until
``s_axil_rready`` is high.

A read accepted in the same cycle as a write to the same register returns the value from before the write. Writes with
partial byte strobes update only the strobed bytes of a register, except in the palette, where a write with any strobe
low is answered SLVERR and writes nothing. Addresses without a register read as zero, and writes to them are answered
OKAY and have no effect.

While the register domain is in reset, every ready and valid output of the slave is low. They fall as soon as
``rst_axil_n`` is asserted, not at the next ``clk_axil`` edge, so no transfer completes once the reset has begun.

Registers
=========

Register map
------------

The registers are given in the following table. Access types are RW (read and write), RO (read only), W1S (write 1
to set), W1C (write 1 to clear) and WO (write only, reads as zero). Fields marked staged take effect only at a commit
point (section 5.3).

======== ============= ====== =========== ================================================================
Offset   Name          Access Reset       Description
======== ============= ====== =========== ================================================================
0x000    ID            RO     see below   Block identifier and revision
0x004    CTRL          RW     0x0000_0000 Graphics enable (staged) and commit request
0x008    STATUS        RO     see below   Domain and commit state
0x00C    IRQ_STATUS    W1C    0x0000_0000 Interrupt events
0x010    IRQ_ENABLE    RW     0x0000_0000 Interrupt enables
0x014    VIDEO_SIZE    RW     0x0870_0F00 Active width and height of the video
0x018    OBJ_POS       RW     0x0000_0000 Object window position (staged)
0x01C    OBJ_SRC       RW     0x0000_0000 Source size of the coded object (staged)
0x020    OBJ_OUT       RW     0x0000_0000 Output size of the object window (staged)
0x024    HSTEP         RW     0x0001_0000 Horizontal step (staged)
0x028    VSTEP         RW     0x0001_0000 Vertical step (staged)
0x02C    PHASE         RW     0x0000_0000 Initial horizontal and vertical phase (staged)
0x030    CONFIG        RO     H_TAPS      Number of horizontal filter taps
0x034    DECODE_MAX    RW     0x0000_0000 Longest line decode time
0x038    UNDERFLOW_POS RO     0x0000_0000 First underflowed line and underflow count (release 1.1)
0x200    COEF          RW     see below   Horizontal filter coefficients, 32 phases of 8 slots
0x800    PALETTE       WO     none        Colour palette, 256 entries
======== ============= ====== =========== ================================================================

Register fields
---------------

The fields are given in the following table. Bits not listed read as zero and ignore writes.

============= ======= ============= ==========================================================================
Register      Bits    Field         Description
============= ======= ============= ==========================================================================
ID            7:0     REVISION      0x01 in release 1.0, 0x02 in releases 1.1 and 1.2
ID            31:8    BLOCK         0x53_5055
CTRL          0       ENABLE        Show the object (staged). 0 shows video alone and consumes no object.
CTRL          1       COMMIT        Write 1 to request a commit. Reads 1 until the commit point takes the
                                    staged fields, then 0. Writing 0 has no effect.
STATUS        0       COMMIT        Same as CTRL.COMMIT
STATUS        1       PIX_RESET     1 from the first clk_axil edge after rst_pix_n falls to the third after
                                    it rises
STATUS        2       FAB_RESET     1 from the first clk_axil edge after rst_fab_n falls to the third after
                                    it rises
STATUS        3       PAL_BUSY      1 while a palette write is waiting for the pixel domain
STATUS        4       ACTIVE        1 while the active settings show the object (ENABLE taken and sizes
                                    nonzero)
IRQ_STATUS    0       COMMIT_DONE   A commit point took the staged fields at a CTRL.COMMIT request
IRQ_STATUS    1       FRAME         A commit point was reached (every frame, requested or not)
IRQ_STATUS    2       UNDERFLOW     A window line showed video alone because its samples were late
IRQ_STATUS    3       OBJ_ERROR     A malformed object was bounded (section 4.3)
IRQ_ENABLE    3:0     ENABLE        One enable per IRQ_STATUS bit
VIDEO_SIZE    11:0    WIDTH         Active pixels per line, 1 to 4095
VIDEO_SIZE    27:16   HEIGHT        Active lines per frame, 1 to 4095
OBJ_POS       11:0    X0            Output column of the object's first pixel
OBJ_POS       27:16   Y0            Output line of the object's first line
OBJ_SRC       11:0    SRC_WIDTH     Source pixels per line, 0 to 4095 (0: no object)
OBJ_SRC       27:16   SRC_HEIGHT    Source lines, 0 to 4095 (0: no object)
OBJ_OUT       11:0    OUT_WIDTH     Output pixels per line of the window
OBJ_OUT       27:16   OUT_HEIGHT    Output lines of the window
HSTEP         16:0    STEP          Source pixels per output pixel, unsigned with 16 fraction bits
VSTEP         16:0    STEP          Source lines per output line, unsigned with 16 fraction bits
PHASE         15:0    HPHASE        Source column of output pixel 0, fraction only
PHASE         31:16   VPHASE        Source line of output line 0, fraction only
CONFIG        3:0     H_TAPS        Horizontal taps of this build (2 to 6)
DECODE_MAX    15:0    CYCLES        Longest line decode time since the last write, in clk_pix cycles
                                    (section 4.4). Any write clears it, whatever its byte strobes. Saturates
                                    at 0xFFFF.
UNDERFLOW_POS 11:0    LINE          Output line (section 5.1) of the first window line that underflowed since
                                    IRQ_STATUS.UNDERFLOW was last cleared. From release 1.1 on.
UNDERFLOW_POS 27:16   COUNT         Window lines that underflowed since then. Saturates at 4095. From release
                                    1.1 on.
UNDERFLOW_POS 31      VALID         Set with the first such line. From release 1.1 on.
============= ======= ============= ==========================================================================

IRQ_STATUS bits are set by their events and cleared by writing 1. An event in the same cycle as the clearing write sets
the bit again. ``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set, and is driven from a register.

A read accepted 8 or more ``clk_pix`` cycles after the edge that samples an event's pixel at the input ports (for
UNDERFLOW the line's first late pixel) finds the event in IRQ_STATUS and UNDERFLOW_POS, and finds CTRL.COMMIT,
STATUS.COMMIT and STATUS.ACTIVE changed by a commit point.

UNDERFLOW_POS follows the UNDERFLOW event of IRQ_STATUS. It changes in the same ``clk_axil`` cycle as IRQ_STATUS.UNDERFLOW
is set by an event, so a read that returns UNDERFLOW set finds VALID set and COUNT at least 1. Each event adds 1 to
COUNT, and the first after a clear also loads LINE and sets VALID. Writing 1 to IRQ_STATUS bit 2 clears the whole
register. An underflow whose event arrives in the cycle of that write is kept, as for IRQ_STATUS, so the register then
holds that line with COUNT 1 and VALID set. Underflows of lines that start less than two ``clk_pix`` cycles apart can
merge into one event, which never happens with a window at least two pixels wide. In release 1.0 the offset reads zero.

The steps are clamped to the supported range of ratios when they are taken at a commit point. A value below 0x0_8000
(0.5) is taken as 0x0_8000, and a value above 0x1_0000 (1.0) as 0x1_0000.

Coefficients
------------

The horizontal filter has ``H_TAPS`` taps in each of 32 phases. The coefficient of phase *p* and tap *t* is at offset
0x200 + 32 *p* + 4 *t*, as a signed 10-bit value in bits 9:0, with unity gain at 256. Slots with *t* of ``H_TAPS`` or more
read as zero and ignore writes. Bits 31:10 read as zero.

After a register-domain reset every phase holds a linear interpolation between the two middle taps. With
*left* = (``H_TAPS`` - 1) / 2 rounded down, tap *left* holds 256 - 8 *p*, tap *left* + 1 holds 8 *p*, and every
other tap holds 0.

Palette
-------

The palette has 256 entries at offsets 0x800 + 4 *i*. A write gives the straight colour of entry *i* as luma in bits
7:0, blue-difference chroma in bits 15:8 (offset 128), red-difference chroma in bits 23:16 (offset 128) and alpha in bits
31:24, with 255 fully opaque. The write path stores the colour premultiplied by alpha (section 6.5). The palette is write
only, and reads return zero.

Both vertical taps read their own copy of the palette, and a write updates both copies in the same pixel cycle. That
cycle is the first one in which neither tap window reads the palette, so a write waits at most until the end of the
current output line's graphics. The write response is returned after the entry is written. Every lookup issued after
that cycle uses the new entry, and every lookup issued before it uses the old one. Inside the window, samples already
looked up, including those waiting in the graphics FIFO, keep their colours.

Between a commit point and the first window line of the frame, the graphics of that line are built ahead of the video.
A palette write in that interval discards them, and the line is looked up again with the new entry. A write whose
response is returned at least 64 ``clk_pix`` cycles before the first pixel of the window's first line therefore applies
to the whole frame. A later write in that interval can leave the first line's samples late, and the line then shows
video alone from its first late pixel, as section Lines and realignment gives; no sample looked up before the write is
shown. The interval ends when the first window pixel is blended, or at the end of the window's first line if that line
has no window pixel. A write after that changes only later lookups. Software changes the colours of a frame by writing
the palette after the FRAME event (section 5.3).

Palette writes are refused from the third ``clk_axil`` edge after ``rst_pix_n`` falls, and a waiting palette write is
accepted again at the fifth ``clk_axil`` edge after it rises. A palette write that is waiting when ``rst_pix_n`` falls,
or is accepted at the first or second edge after the fall, stays waiting, and is written at the fourth ``clk_pix``
edge after the rise and then answered. A palette write whose ``clk_pix`` cycle began before the fall is written whole,
and written again after the reset. A register-domain reset cancels a waiting palette write. The entry is then either
written or left as it was.

Order of requests on shared resources
-------------------------------------

The outcome wherever two requests can meet is given in the following table.

=============================================== =====================================================================
Requests                                        Outcome
=============================================== =====================================================================
Read and write of one register in one cycle     The read returns the value before the write
Palette write and a palette lookup              The lookup wins the cycle; the write waits for a free cycle
Coefficient write and a filter lookup           Order free: samples filtered in the cycles around the write use the
                                                old or the new coefficient
Staged register write and a commit point        Order free: a field written in the cycle of the commit point, the
                                                cycle that ends with the clk_pix edge that samples its pixel at the
                                                input ports, is taken old or new; write staged fields before setting
                                                CTRL.COMMIT
VIDEO_SIZE write and the video                  HEIGHT moves the commit point from the next pixel, and the window is
                                                clipped anew only at the next commit point that takes the staged
                                                fields; change it only while video is idle
Stream beat and a ping-pong swap                No interaction; a beat is written into the buffer that is filling
                                                and never lost, and a swap costs the parser no cycle
vid_in_sof or vid_in_eol and a commit point     Section 5.3
Clearing write and an event on IRQ_STATUS       The event wins; the bit stays set
Clearing write and an underflow event           UNDERFLOW_POS holds that line, with COUNT 1 and VALID 1
CTRL.COMMIT write and a commit point            A write accepted at or before the edge that samples the commit point's
                                                pixel is taken by that commit point; one accepted later stays set and
                                                is taken at the next
Write to DECODE_MAX and a read of it            Reads return the longest decode time recorded since the write. A line
                                                whose end-of-line code was taken up to 5 clk_pix edges before the
                                                write is accepted (6 if it was taken in the cycle after the previous
                                                line's) can be recorded after the write
=============================================== =====================================================================

Coded object
============

Code
----

An object is a sequence of lines, each a sequence of codes ending with an end-of-line code. A code is one to four bytes.
The code lengths follow from the first two bytes, as given in the following table. C is a palette index, N the run
length, and L the low six bits of the second byte.

============================ ======= ========================================
Bytes                        Length  Meaning
============================ ======= ========================================
C (C not 0)                  1       One pixel of index C
0, 0                         2       End of line
0, 00LLLLLL                  2       N = L pixels of index 0
0, 01LLLLLL, M               3       N = 256 L + M pixels of index 0
0, 10LLLLLL, C               3       N = L pixels of index C
0, 11LLLLLL, M, C            4       N = 256 L + M pixels of index C
============================ ======= ========================================

A run of length 0 draws nothing. The longest run is 16,383 pixels.

Object and frame
----------------

The fabric sends one object for every commit point that takes one, starting with line 0. An object ends with the beat
that has ``s_axis_tlast`` high. The object is decoded while the frame before it is shown, so the stream must deliver it
ahead of the lines that need it. The block takes the next object from the stream at each commit point at which
CTRL.ENABLE is taken as 1 with a nonzero source size, whatever the window, and takes none otherwise.

Malformed objects
-----------------

Malformed objects are bounded as given in the following table.

=============================================== =====================================================================
Case                                            Outcome
=============================================== =====================================================================
A run crosses the source width                  The run is cut at the width
A line has more pixels than the source width    The line ends at the width; codes up to its end-of-line code are
                                                skipped
A line has fewer pixels than the source width   The pixels after its last code are transparent
The object ends inside a line                   The pixels decoded on that line are shown
The object ends before SRC_HEIGHT lines         The missing lines are transparent
Codes after line SRC_HEIGHT - 1                 Dropped up to the end of the object; zero padding is not an error
The next commit point comes before the object's Lines not yet decoded are not shown; the rest of the object is
end                                             discarded up to its last beat
A code is cut off by the object's last beat     The code is dropped
No object arrives for a frame                   At the next commit point the object is taken as late, and the first
                                                object to arrive after it is discarded. Each late frame discards one
                                                object, so after several late frames in a row as many objects are
                                                discarded (255 at most)
=============================================== =====================================================================

Zero padding after a short object decodes as end-of-line codes, so it gives empty lines, which are transparent as
well. OBJ_ERROR is raised once for each line that is cut at the width, once if a nonzero byte follows the last line,
once when the object ends before SRC_HEIGHT lines, and once when a fabric reset or a commit point ends an object before
its last beat, a late object included.

Decode time
-----------

The decode time of a line counts the ``clk_pix`` cycles from the one in which its first code is taken to the one in
which its end-of-line code is taken, both included, less the cycles in which the line waits for a free line buffer.
The block takes up to two codes in a cycle, together with an end-of-line code that directly follows them. A line of
3,840 one-pixel codes and its end-of-line code therefore take 1,920 cycles, whatever the form of each code, provided
the stream has delivered the bytes. The object buffers hand the parser only complete buffers of 4,096 bytes, or the
buffer that holds the object's end, so decoding of an object starts once its first 4,096 bytes have arrived.
DECODE_MAX records the longest decode time of a line ended by its own end-of-line code. Lines ended by the object's end
or by a commit point are not measured.

Frame timing and settings
=========================

Position
--------

Output positions are counted on the input video. ``vid_in_sof`` sets the line to 0 and the column to 0. Each valid pixel
advances the column, and ``vid_in_eol`` starts the next line at column 0. Until the first ``vid_in_sof`` after a pixel
reset the position is unknown, and no graphics are shown.

Window
------

The object window covers the output columns X0 to X0 + OUT_WIDTH - 1 and the lines Y0 to Y0 + OUT_HEIGHT - 1, clipped
to VIDEO_SIZE as it stands at the commit point that takes the window's settings. Pixels outside the window pass through
unchanged.

Commit point
------------

A commit point is the end of the last active line of a frame, that is the valid pixel with ``vid_in_eol`` on line
HEIGHT - 1. At a commit point the block takes the staged fields if CTRL.COMMIT is set, clears CTRL.COMMIT and raises
COMMIT_DONE. It raises FRAME at every commit point. The settings in force from a commit point are called the active
settings, and they apply to the frame that follows. The graphics of that frame are built from the commit point on.
Commit points must be at least 8 ``clk_pix`` cycles apart. The outcome of closer ones is not defined.

If ``vid_in_sof`` arrives with the position known and no commit point since the previous ``vid_in_sof`` (a frame shorter
than HEIGHT lines), the block makes a commit point at that ``vid_in_sof``. Its first window lines can then show video
alone.

At a commit point the block discards the lines decoded for the previous frame. If the previous object has not ended, the
rest of it is discarded up to its last beat before the next object is taken.

Lines and realignment
---------------------

A window line is shown only if all its samples are ready in time. They are ready in time if the end-of-line code of the
line's last source line is taken at least 21 ``clk_pix`` cycles before the edge that samples its first window pixel at
the input ports. The expander writes at most 16 pixels a cycle, so runs that it has not yet written when that code is
taken add one cycle for every 16 of their pixels. A line whose first sample is not ready when its first window pixel
arrives, or whose samples run out within the window, shows video alone from that pixel to the end of the line, and
raises UNDERFLOW. At each ``vid_in_eol`` the block abandons graphics of lines that the video has passed, so a short
line, an early marker, a late stream or an underflow costs at most the lines concerned. The following lines are shown
again as soon as their source lines are decoded.

Graphics
========

Scaling
-------

Output pixel *ox* of window line *oy* takes its colour from the source position (*px*, *py*), in units of 1/65,536 of a
source pixel, with

*px* = HPHASE + *ox* × HSTEP, and *py* = VPHASE + *oy* × VSTEP.

The integer parts are *ix* = *px* >> 16 and *iy* = *py* >> 16. The filter phase is *ph* = bits 15:11 of *px*, and the
vertical weight is *w* = bits 15:10 of *py*.

Source pixels beyond the source edges repeat the edge pixel. A source pixel past the last pixel decoded on its line is
transparent, as is every pixel of a line that is missing.

Horizontal filter
-----------------

With *left* = (``H_TAPS`` - 1) / 2 rounded down, tap *t* (0 to ``H_TAPS`` - 1) reads the source pixel
*ix* - *left* + *t*, clamped to 0 to SRC_WIDTH - 1. For each of the four premultiplied components *c* of the palette
entries (section 6.5), the filter forms

*h* = (Σ *coef*\ [*ph*][*t*] × *c*\ [*t*] + 32) >> 6,

with an arithmetic shift. Luma and alpha are then clamped to 0 to 1023, and the chroma components to -512 to 511. A
transparent source pixel gives 0 in every component.

Vertical filter
---------------

The filter forms *A* from source line *iy* and *B* from source line *iy* + 1, both clamped to 0 to SRC_HEIGHT - 1, and
gives

*g* = (*A* × (64 - *w*) + *B* × *w* + 32) >> 6

for each component, with an arithmetic shift.

Blend
-----

With the graphics sample (*gy*, *gcb*, *gcr*, *ga*) and the video pixel (*vy*, *vcb*, *vcr*), the blender forms
*a* = min(1023, *ga* + (*ga* >> 8)) and *k* = 1024 - *a*, and gives

* out_y = clamp(((*vy* × *k* + 512) >> 10) + *gy*),
* out_cb = clamp((((*vcb* - 512) × *k* + 512) >> 10) + *gcb* + 512),
* out_cr = clamp((((*vcr* - 512) × *k* + 512) >> 10) + *gcr* + 512),

with arithmetic shifts and clamping to 0 to 1023. A pixel outside the window, or one that shows video alone, uses the
sample (0, 0, 0, 0) and so passes unchanged.

Premultiplied palette
---------------------

A palette write of luma *Y*, chroma *Cb* and *Cr* and alpha *α* stores

* *Yp* = (*Y* × *α* × 257 + 32768) >> 16,
* *Cbp* = ((*Cb* - 128) × *α* × 257 + 32768) >> 16, signed,
* *Crp* = ((*Cr* - 128) × *α* × 257 + 32768) >> 16, signed,
* *αp* = *α*,

with arithmetic shifts. These are the components *c* of the horizontal filter. Fully transparent entries therefore hold
zero in every component.

Resets
======

Each reset is asserted asynchronously and released on its own clock after two rising edges. Its effect alone is given in
the following table. Each reset must be held low for at least 3.72 ns (two ``clk_axil`` periods), with all three clocks
running. That length asserts every reset synchronizer, including those that carry the reset into the other domains, and
every register behind them is reset on its clock's next edge.

================ ====================================================================================================
Reset            Effect alone
================ ====================================================================================================
rst_pix_n        The video path, the object buffers, the parser, the line buffers, the scaler and the blender are
                 reset. ``vid_out_valid`` falls at the first rising edge of ``clk_pix`` after the reset is asserted,
                 so the pixel already on the outputs is still delivered, and it stays low during the reset. The video
                 passes through again from the first valid pixel after the reset. The active settings return to their
                 reset values, so graphics are off. The position is unknown until the next ``vid_in_sof``, and the
                 first commit point after that takes the staged fields whether or not CTRL.COMMIT is set, so graphics
                 return from then on.
                 ``s_axis_tready`` falls at the first ``clk_fab`` edge after the reset is asserted and is still high
                 at that edge, so a beat presented there is accepted (a reset asserted inside that edge's setup
                 window moves the fall one edge later). That beat counts as accepted before the reset. If the fabric
                 was in the middle of an object after that edge, the beats after the reset are accepted and
                 discarded up to and including the next beat with ``s_axis_tlast``. If it was between objects, the
                 next beat starts a new object. A waiting palette write stays waiting (section 3.4). The register
                 domain keeps its contents and its active transfers, UNDERFLOW_POS and DECODE_MAX included, and
                 counts no underflow during the reset. An underflow whose first late pixel was sampled fewer than 5
                 ``clk_pix`` cycles before the reset is asserted may be lost. A line whose end-of-line code is taken
                 fewer than 3 ``clk_pix`` cycles before the reset is asserted (4 if it was taken in the cycle after
                 the previous line's) may be missing from DECODE_MAX.
rst_axil_n       The registers, the coefficients and the interrupt return to their reset values, UNDERFLOW_POS to
                 zero, and a waiting palette write is cancelled. The AXI4-Lite slave holds every ready and valid low
                 during the reset. The active settings in the pixel domain are kept. The new coefficients take effect
                 at once.
rst_fab_n        The stream slave and the stream FIFO are reset, and ``s_axis_tready`` falls as soon as the reset
                 is asserted. The object that the parser is decoding, waiting for or discarding ends as if its last
                 beat had arrived, so the missing lines of an object being decoded or waited for are transparent.
                 The object buffers are emptied, and the first beat after the reset starts a new object, which is the
                 next one taken. UNDERFLOW_POS keeps its value.
================ ====================================================================================================

``s_axis_tready`` rises at the third ``clk_fab`` edge after the later of ``rst_pix_n`` and ``rst_fab_n`` rises.
