=====================================
Semmering-SPU Specification
=====================================

.. sectnum::

Semmering-SPU is the subpicture overlay unit of the UHD disc-player SoC. It decodes one run-length coded graphics
object per frame, scales it by 1x to 2x with a polyphase filter, and blends it into 3840x2160 video at 120 Hz. The block
``spu`` is implemented flat on ASAP7 with the metal stack cut at M7. Its ports, registers and behaviour are given in
the Semmering-SPU Interface document. This document gives the implementation: clocks, units, memories, pipeline,
floorplan, power grid and test.

Clocks and resets
=================

Clocks
------

The clocks are given in the following table.

=========== ========= =========================================================================================
Clock       Period    Contents
=========== ========= =========================================================================================
clk_pix     930 ps    Video path, stream FIFO read side, object buffers, parser, expander, line buffers, scaler,
                      palettes, filters, graphics FIFO, blender, position
clk_axil    1,860 ps  AXI4-Lite slave, register file, coefficient table, palette request, interrupt
clk_fab     1,250 ps  AXI4-Stream slave, stream FIFO write side
=========== ========= =========================================================================================

The pixel clock follows from the format. 3840x2160 at 120 Hz with reduced blanking has 3,920 clocks per line and
2,285 lines per frame, which gives 1,074.9 MHz. ``clk_axil`` is ``clk_pix`` divided by two in the SoC's clock
controller, and both arrive aligned at the block boundary. Both SDC clocks start at time 0, so every path between them
is timed as a synchronous path of one pixel period. ``clk_fab`` is asynchronous to both, and its only crossings are the
stream FIFO and the reset carries.

Between ``clk_axil`` and ``clk_pix`` the design uses only levels, four-phase handshakes and toggles. A ``clk_axil``
register is sampled by ``clk_pix`` logic on any edge, and a ``clk_pix`` event reaches ``clk_axil`` as a toggle that
changes at most once in two pixel cycles. No single-cycle strobe crosses in either direction, so no event depends on
the phase of ``clk_axil`` after reset.

Resets
------

Each domain has a reset synchronizer (``spu_reset_sync``) of two flip-flops with asynchronous clear, released on the
domain's clock. Every other control flip-flop has a synchronous reset from a synchronizer output. ``test_mode`` bypasses the
synchronizers, so that the tester controls each domain's reset directly and every functional flip-flop can be a scan
flip-flop (ASAP7's scan flip-flop has no asynchronous reset). Data registers that are never read before a reset control
bit qualifies them (the AXI4-Lite input data, the FIFO entries and the blender's datapath) have no reset.

A reset is carried into another domain by a synchronizer of that domain whose asynchronous clear is the raw reset
port. The reset synchronizers are given in the following table.

=================== =========== ============ ==============================================================
Instance            Clock       Clear        Use
=================== =========== ============ ==============================================================
u_pix_reset         clk_pix     rst_pix_n    Pixel domain
u_axil_reset        clk_axil    rst_axil_n   Register domain
u_fab_reset         clk_fab     rst_fab_n    Fabric domain
u_fab_reset_pix     clk_pix     rst_fab_n    Stream FIFO read side and object buffers
u_pix_reset_fab     clk_fab     rst_pix_n    Stream FIFO write side and ``s_axis_tready``
u_pix_reset_axil    clk_axil    rst_pix_n    STATUS.PIX_RESET and the palette write gate
u_fab_reset_axil    clk_axil    rst_fab_n    STATUS.FAB_RESET
=================== =========== ============ ==============================================================

The stream FIFO's write side is reset while either ``u_fab_reset`` or ``u_pix_reset_fab`` is asserted, and its read
side while either ``u_pix_reset`` or ``u_fab_reset_pix`` is asserted, so the FIFO is emptied as a whole by either reset.

A synchronizer output falls at any point of its clock's cycle. Registers that it resets settle at the next edge, but
logic that keeps running takes it into one register alone (``pix_in_reset`` in ``spu_regs`` and ``spu_axis_rx``,
``fab_in_reset``, ``pix_running`` in ``spu_palette``, ``flush_sampled`` in ``spu_obj_buf``), and everything else takes
that register. ``make check-reset-crossings`` (``scripts/check_reset_crossings.py``) reads the RTL in functional mode
and fails on every other register, SRAM input or output port that a synchronizer output reaches through logic, unless
``constraints/reset_crossings.txt`` gives a reason. The reasons cover the AXI4-Lite readies and valids and
``s_axis_tready``, which fall with the reset of their own manager, and ``u_parser.remaining``, which settles within
the reset. The check runs in CI and in ``make signoff``.

Units
=====

Data flow
---------

Object data flows through the stream slave, the stream FIFO, the object buffers, the parser and the expander into the
line buffers. The scaler sequencer reads two source lines from the line buffers into two tap windows, which look up the
palettes. Two horizontal filters and the vertical filter then form one graphics sample per cycle, which waits in the
graphics FIFO until the blender mixes it into the video.

The units are given in the following table, with the planned cell counts at ``H_TAPS`` = 4.

====================== ========== =========================================================================== =========
Module                 Clock      Function                                                                    Cells
====================== ========== =========================================================================== =========
spu_axis_rx            clk_fab    AXI4-Stream slave, object tracking, discard after a pixel reset             300
spu_stream_fifo        both       Eight words of 129 bits, Gray pointers, into clk_pix                        2,700
spu_obj_buf            clk_pix    Two 256x128 object buffers in ping-pong, word stream to the parser          800
spu_parser             clk_pix    32-byte window, two codes per cycle, line and object bounds                 3,500
spu_expander           clk_pix    Codes into 16-index words, one word per cycle                               2,500
spu_line_buf           clk_pix    Three 256x128 line buffers rotating by source line                          800
spu_scale_ctrl         clk_pix    Output line and sample sequencer, realignment, FIFO credit                  1,000
spu_tap_window (x2)    clk_pix    Word register, index select, palette address, H_TAPS window                 2,400
spu_palette            both       Two 256x32 palettes, premultiplying write path, write handshake             600
spu_coef               clk_axil   32 phases x H_TAPS coefficients of 10 bits in flip-flops                    3,000
spu_hscale (x2)        clk_pix    H_TAPS x 4 products of 8 by 10 bits, pipelined sum                          10,000
spu_vscale             clk_pix    Two-tap filter with 6-bit weight per component                              1,200
spu_gfx_fifo           clk_pix    16 tagged samples between scaler and blender                                1,200
spu_blend              clk_pix    Video pipeline, sample pop and realignment, blend, port registers           2,500
spu_position           clk_pix    Video position, commit point, active settings, event toggles                1,500
spu_regs               both       AXI4-Lite slave, register file, staged settings, interrupt                  2,500
====================== ========== =========================================================================== =========

Horizontal taps
---------------

The plan leaves ``H_TAPS`` between 2 and 6 until the first synthesis gives the area. The first synthesis of the full
RTL gave the counts in the following table, before scan, clock tree and repair.

======== ========= ============
H_TAPS   Cells     Cell area
======== ========= ============
2        44,568    5,813 um2
3        50,373    6,557 um2
4        57,631    7,445 um2
======== ========= ============

Each tap adds about 6,500 cells, mostly in the horizontal filters and the coefficient table. ``H_TAPS`` is 3, which
comes nearest the planned 50,000 instances. The unit cell counts in the table above are the plan's estimates at 4
taps.

Memories and wrappers
---------------------

Every SRAM, clock gate and synchronizer stands behind a wrapper. The wrappers are given in the following table.

==================== ================================ ======================================================
Wrapper              Contents                         Used by
==================== ================================ ======================================================
spu_sram_256x128     fakeram_256x128                  Object buffers (2), line buffers (3)
spu_sram_256x32      fakeram7_256x32                  Palettes (2)
spu_clock_gate       ICGx1_ASAP7_75t_L                Every register bank with a load enable
spu_sync             Two flip-flops                   Gray pointers and level signals into clk_fab or clk_pix
spu_reset_sync       Two flip-flops, asynchronous     Reset synchronizers
                     clear, test-mode bypass
==================== ================================ ======================================================

The SRAM read data is valid in the cycle after a read with ``enable`` high, and is undefined in the cycle after a cycle
with ``enable`` low, so every user registers the read word when it needs it for longer.

Unit interfaces
===============

Every signal between units is driven from a register unless the table says otherwise. The pixel-domain units restart
their frame state on ``frame_start``. Widths are in bits.

Frame control from spu_position
-------------------------------

``spu_position`` holds the active settings and gives them to every pixel-domain unit. They change only in a cycle in
which ``frame_start`` is high, and are already valid in that cycle. The signals are given in the following table.

========================= ===== ==========================================================================
Signal                    Width Meaning
========================= ===== ==========================================================================
frame_start               1     One-cycle pulse at each commit point
frame_parity              1     Toggles at each frame_start; tags the frame's samples
active_enable             1     The frame shows an object: ENABLE taken as 1 and every size nonzero after
                                clipping
active_take               1     The commit point takes an object: ENABLE taken as 1 and both source sizes
                                nonzero, whatever the window
active_x0, active_y0      12    Window position
active_out_width          12    Window width, clipped to the active width
active_out_height         12    Window height, clipped to the active height
active_src_width          12    Source width
active_src_height         12    Source height
active_hstep              17    Horizontal step, clamped to 0x0_8000 to 0x1_0000
active_vstep              17    Vertical step, clamped likewise
active_hphase             16    Initial horizontal phase
active_vphase             16    Initial vertical phase
realign                   1     Pulse when the video starts a line, at each vid_in_eol and vid_in_sof
realign_line              13    Signed window line that the video needs next: next video line - Y0
========================= ===== ==========================================================================

Stream side
-----------

``spu_axis_rx`` writes 129-bit words (``s_axis_tlast`` in bit 128) into ``spu_stream_fifo`` with ``fifo_write`` and
``fifo_write_data``, and takes back ``fifo_write_level``, the entries counted after this cycle's write. ``spu_obj_buf``
reads the FIFO with ``fifo_read_valid``, ``fifo_read_data`` and a combinational ``fifo_read``, fills the two buffers,
and gives the parser a word stream that runs at one word per cycle across a ping-pong swap. ``s_axis_tready``, the
beat clock gate and the slave's accept register take one ready register, which ``u_pix_reset_fab`` clears at a
``clk_fab`` edge, so the fabric and the block see one value at each edge. ``u_fab_reset`` also gates the port, which
therefore falls as soon as ``rst_fab_n`` asserts. The discard that follows a pixel reset in mid-object starts from a
register of ``u_pix_reset_fab``. ``spu_obj_buf`` registers the fabric reset as ``flush_sampled``, which drives the abort
and the fill and read gates of both SRAMs.

The stream FIFO's crossing registers are given in the following table. The low pointer bits are held apart from the
Gray codes as ``write_address`` and ``read_address``, so that synthesis cannot merge a Gray bit into a binary register.

===================================== ========== ======================================================
Register                              Clock      Use
===================================== ========== ======================================================
write_gray[3:0]                       clk_fab    Synchronized by u_write_gray_sync into clk_pix
read_gray[3:0]                        clk_pix    Synchronized by u_read_gray_sync into clk_fab
g_entry[0..7].entry_word[128:0]       clk_fab    Storage, each word behind its own clock gate
fifo_read_data[128:0]                 clk_pix    Capture of the word that the synchronized write pointer
                                                 qualifies, behind clock gate u_read_gate
===================================== ========== ======================================================

The interface to the parser is given in the following table.

========================= ===== ========== ============================================================
Signal                    Width Direction  Meaning
========================= ===== ========== ============================================================
word_valid                1     to parser  A word is offered
word_data                 128   to parser  Sixteen object bytes, byte 0 in bits 7:0
word_last                 1     to parser  The word is the last of its object
word_ready                1     to buffer  The parser takes the word (may depend on word_valid)
object_abort              1     to parser  Pulse: a fabric reset ended the object that the parser is
                                           decoding, waiting for or discarding
========================= ===== ========== ============================================================

The parser starts an object at ``frame_start`` when ``active_take`` is 1, and sends the expander no bundle while
``active_enable`` is 0, so an object whose window is empty is decoded and shown nowhere. It counts the objects still
to discard, saturating at 255. A commit point that finds the object unfinished sets the count to 1, each later commit
point that finds the discard unfinished adds the object that the commit point before took, and each object's last
word takes one off.

Parser to expander
------------------

The parser passes up to two codes per cycle, each already cut at the remaining source width, and an end-of-line
marker. The expander answers with a registered almost-full flag, which leaves room for every bundle in flight. The
signals are given in the following table.

========================= ===== ========== ============================================================
Signal                    Width Direction  Meaning
========================= ===== ========== ============================================================
code_valid                2     to expand  Code 0 and code 1 of this cycle are valid (code 1 only with
                                           code 0)
code_index                16    to expand  Palette index of each code, code 0 in bits 7:0
code_count                24    to expand  Pixels of each code, 1 to 4095, code 0 in bits 11:0
code_line_end             1     to expand  The line ends after this cycle's codes
expand_almost_full        1     to parser  Registered; the parser sends no bundle while it is high
========================= ===== ========== ============================================================

A missing line at the end of an object is passed as a bundle with ``code_line_end`` alone. ``word_ready`` comes from
parser registers only. ``expand_almost_full`` rises at six of the expander's eight bundle entries, which leaves room
for the three bundles that can be in flight. The expander writes nothing in the cycle after ``line_done``. The parser
also pulses ``object_error`` for each bounded fault, and gives each line's decode time as ``decode_time`` (16 bits)
with ``decode_toggle``, which changes at most once in two cycles. A line that ends in the cycle after a report waits
one cycle and is merged with a line that ends then. The decode time leaves out the cycles of a hold by the expander
that begins or goes on while ``line_write_ready`` is low, which is the wait for a free line buffer.

Expander to line buffers
------------------------

The signals are given in the following table.

========================= ===== ========== ============================================================
Signal                    Width Direction  Meaning
========================= ===== ========== ============================================================
line_write_ready          1     to expand  A buffer is allocated to the line being written (also to the
                                           parser)
line_write                1     to buffer  Write one word (only while ready)
line_write_address        8     to buffer  Word address, 16 indices a word
line_write_data           128   to buffer  Index of pixel 16 a + j in bits 8 j + 7 to 8 j
line_done                 1     to buffer  The line is complete (only while ready; may come with its
                                           last write)
line_length               12    to buffer  Pixels decoded on the line, 0 to SRC_WIDTH
========================= ===== ========== ============================================================

Lines are numbered from 0 at ``frame_start`` in the order in which they are written.

Scaler to graphics FIFO and blender
-----------------------------------

``spu_vscale`` writes one sample per cycle at most into ``spu_gfx_fifo``. The scaler sequencer reserves a FIFO entry for
every sample it issues, and gets the entry back when the blender pops or drops it. The signals are given in the
following table.

========================= ===== ========== ============================================================
Signal                    Width Direction  Meaning
========================= ===== ========== ============================================================
sample_valid              1     to FIFO    A sample is written
sample_y, sample_alpha    10    to FIFO    Premultiplied luma and alpha, 0 to 1023
sample_cb, sample_cr      10    to FIFO    Premultiplied chroma, signed
sample_parity             1     to FIFO    frame_parity of the sample's frame
sample_line               12    to FIFO    Window line oy of the sample
sample_first              1     to FIFO    First sample of its line
sample_release            1     to scaler  An entry was popped or dropped
sample_taken              1     to scaler  An entry is popped or dropped in this cycle (combinational)
gfx_flush                 1     to FIFO    Empty the FIFO; the scaler takes its 16 credits back
gfx_drop                  1     to FIFO    Write no sample: the samples in flight belong to a discarded line
========================= ===== ========== ============================================================

The blender drops the head entry in any cycle in which it is stale, that is of another parity or of a window line
before the one the video is on.

``gfx_flush`` is a one-cycle pulse after which the FIFO is empty. The scaler writes no sample in the flush cycle, takes
its 16 credits back in that cycle, and ignores ``sample_release`` for the two cycles after it, since a release lags its
pop or drop by up to two cycles. A sample is readable at the FIFO head in the cycle after its write. From a release to
the write of the sample issued on that credit takes 12 cycles, so at 1x the FIFO holds four entries at every pop.

A palette write between a commit point and the first window pixel, or the end of the first window line if that line
has none, restarts the first window line (Semmering-SPU Interface, section Palette). In the cycle of the write the
scaler sends ``gfx_flush``, takes the sequence back to window line 0 and its source lines, and holds ``gfx_drop`` for
the 12 cycles in which the samples of tokens issued before the write still arrive; then it flushes once more and builds
the line again. The first ``sample_taken`` of the frame's own samples closes that interval in the cycle in which the
blender takes the sample, so a write in that cycle or later restarts nothing. The sequencer's abandon of window line 0
closes it as well. A line lost while the restart drains underflows as window line 0, and the sequencer leaves it at
once for line 1.

The FIFO head reaches the blender combinationally, and the blender's pop or drop returns combinationally, because
together they form the one-cycle pop loop. The signals are given in the following table.

========================= ===== ========== ============================================================
Signal                    Width Direction  Meaning
========================= ===== ========== ============================================================
head_valid                1     to blender The FIFO holds an entry
head_y, head_alpha        10    to blender Head entry's luma and alpha
head_cb, head_cr          10    to blender Head entry's chroma
head_parity, head_line    1, 12 to blender Head entry's tag
head_first                1     to blender Head entry is the first of its line
head_remove               1     to FIFO    Pop or drop the head entry (combinational)
========================= ===== ========== ============================================================

Blender and position
--------------------

``spu_blend`` holds the input port registers, so it passes the registered markers to ``spu_position``, which returns
the window state of the pixel one stage behind the input registers. The signals are given in the following table.

========================= ===== ============ ==========================================================
Signal                    Width Direction    Meaning
========================= ===== ============ ==========================================================
video_valid               1     to position  Registered vid_in_valid
video_sof, video_eol      1     to position  Registered markers
window_pixel              1     to blender   The pixel lies inside the window of an active frame
window_first              1     to blender   The pixel is the first of its window line
window_line               12    to blender   Window line of the pixel
window_parity             1     to blender   Parity of the pixel's frame
underflow                 1     to position  Pulse: a window line lost its graphics
========================= ===== ============ ==========================================================

Scaler pipeline
---------------

``spu_scale_ctrl`` issues one token per cycle, which carries a line buffer word load, a source pixel fetch with its
word offset and transparency for each tap, a coefficient lookup, and a sample emit with its vertical weight and tag.
The token stages are given in the following table, counted from the token register.

======= ========================================================================================
Stage   Step
======= ========================================================================================
0       Token register; line buffer read address
2       Line buffer word registered beside the SRAM
3       Index select and palette address
5       Coefficient lookup registered; palette entry read
6       Tap window shifted
9       Horizontal filter results
11      Vertical filter result written to the graphics FIFO
======= ========================================================================================

The blender's ``underflow`` pulse also reaches the sequencer. A window line that underflows is lost to its end, so
the sequencer leaves it at once, if it is still building it, and uses the rest of the line to build the next one.

``spu_palette`` pulses ``palette_written`` when it writes an entry, which lets the scaler rebuild a line that was
looked up ahead of the video. Its write takes the pixel reset through a register (``pix_running``), so the palette
SRAMs' enable, write and address change only at clock edges. A write in the cycle in which the reset asserts completes,
and the request, still high, is written again after the reset. ``spu_line_buf`` keeps ``line_write_ready`` high across
``line_done`` when another buffer is free, and holds it low for at least one cycle after ``frame_start``. Its read data
are a buffer select of the registered read words and reach the tap windows without a further register.

Register domain to pixel domain
-------------------------------

``spu_regs`` holds the staged settings in ``clk_axil`` registers, which ``spu_position`` copies at a commit point when
``commit_request`` is high. The signals are given in the following table.

========================= ===== ============ ==========================================================
Signal                    Width Direction    Meaning
========================= ===== ============ ==========================================================
staged_*                  -     to position  CTRL.ENABLE, OBJ_POS, OBJ_SRC, OBJ_OUT, HSTEP, VSTEP, PHASE
video_width, video_height 12    to position  VIDEO_SIZE, used directly
commit_request            1     to position  CTRL.COMMIT
commit_toggle             1     to regs      Toggles when a commit point takes the staged settings at a
                                               CTRL.COMMIT request
frame_toggle              1     to regs      Toggles at each commit point
underflow_toggle          1     to regs      Toggles for an underflow event
object_error_toggle       1     to regs      Toggles for an object_error event
decode_time               16    to regs      Decode time of the line last reported, changed with its
                                               toggle
decode_toggle             1     to regs      Toggles for each report of decode_time
palette_request           1     to palette   Four-phase request, held until acknowledged
palette_index             8     to palette   Entry, stable while palette_request is high
palette_data              32    to palette   Straight colour, stable while palette_request is high
palette_ack               1     to regs      Four-phase acknowledge from clk_pix
coef_write                1     to coef      One-cycle clk_axil write strobe
coef_phase, coef_tap      5, 3  to coef      Coefficient address
coef_write_data           10    to coef      Signed coefficient
coef_read_data            10    to regs      Coefficient at coef_phase and coef_tap (combinational)
========================= ===== ============ ==========================================================

``spu_regs`` accepts a new palette write only when ``palette_request`` and ``palette_ack`` are both low, and not
while ``pix_in_reset`` is set. ``pix_in_reset`` and ``fab_in_reset`` are the ``clk_axil`` registers that carry
``u_pix_reset_axil`` and ``u_fab_reset_axil`` into the write channel and STATUS. ``spu_regs`` also takes
``active_enable`` for STATUS.ACTIVE, and keeps DECODE_MAX, the largest ``decode_time`` sampled at a toggle since the
last write, reset by ``rst_axil_n`` alone. Each CTRL.COMMIT write flips a sequence bit. A ``clk_pix`` register keeps
the bit that the commit point sampled with ``commit_request``, and the commit event clears CTRL.COMMIT only if no
COMMIT write has come since, so a request accepted after the commit point's edge stays set for the next.

``spu_coef`` gives the pixel domain the ``H_TAPS`` coefficients of one phase, selected by a pixel-domain phase, and the
selection is registered in ``clk_pix``. Its register port has one address for reads and writes. A coefficient write is
strobed in the cycle after its AXI4-Lite handshake, and a read of the same coefficient accepted with the write returns
the old value.

Floorplan
=========

Outline
-------

The block is L-shaped. Its bounding box is one wide by two high, and the upper-right quarter is notched for the HDMI
transmitter's link layer. The long arm is the left column at full height, and the short arm the lower-right quarter.
The die is the bounding box. The notch is covered by hard placement blockages and routing blockages on every layer, and
holds no row, strap or pin. A box laid wide would leave an arm about 67 um high, in which an 84 um SRAM stands only if
turned by 90 degrees, which is not done, because the SRAM's poly would then run across the cells' poly.

The size follows from the starting utilization of 53%. With a bounding box of *W* by 2 *W*, a core inset of *m* =
1.08 um from the die edges and *g* = 0.54 um from the notch, the L-shaped core has the area of the box less the
notch and the insets. Until RTL freeze the floorplan script solved that area against (cell area + SRAM area) / 0.53
and rounded *W* up to the 0.54 um grid.

RTL freeze fixes the outline at the figures of run 011, the full pass on the frozen RTL that the sign-off judges,
given in the following table. *W* is set to 139.32 um in the flow settings, and a netlist that would need a wider die
at the 53% target stops the floorplan. The die area of 38,820 um2 (29,115 um2 without the notch) bounds the block
from here on.

=============================== ===========================
Quantity                        Value (run 011)
=============================== ===========================
Standard cells, scan netlist    7,243 um2
SRAM, five 256x128, two 256x32  7,725 um2
L-shaped core needed at 53%     28,240 um2, *W* = 139.10 um
Die                             0 0 to 139.32 278.64 um
Notch                           x 69.66 to 139.32 um,
                                y 139.32 to 278.64 um
Core (L-shaped)                 x 1.08 to 138.24 um, y 1.08 to 138.78 um,
                                and x 1.08 to 69.12 um, y 138.78 to 277.56 um
L-shaped core                   28,330 um2
Starting utilization            52.8%
=============================== ===========================

SRAM placement
--------------

The seven SRAMs stand upright in two columns along the left edge of the long arm, mirrored (MY) so that their pins,
which lie on the LEF's left edge, face east towards the logic. The outer column holds OBUF0, OBUF1 and LBUF2 from the
bottom up, 252 um of SRAM with 2 um gaps, and needs a box at least 260 um high. The box is 278.64 um high, so OBUF0
stays in the column. The inner column holds PAL0 and PAL1 at the bottom and LBUF0 and LBUF1 above them, 4 um east of
the outer column. The SRAMs are found by their masters and instance names, and every SRAM has a 2 um halo.

The logic fills one connected L, the channel east of the SRAMs and the short arm. The stream FIFO's read side, the
object buffer control, the parser and the expander sit low in the channel, the tap windows beside the line buffers, and
the filters, the coefficient table and the register file in the short arm. The blender, the graphics FIFO and the video
port registers sit near the video pins.

Pins
----

The video pins (66) are on the left edge and cross the SRAM columns on M6. The stream, register and interrupt pins are
on the bottom edge under the channel and the short arm, with the clocks, resets and test pins between them, 284 pins
on the bottom edge in all. The notch edges carry no pin.

Power grid
==========

The grid has M1 and M2 rails under the rows, M5 straps above them, M6 horizontal straps and M7 vertical straps. The SoC
lands each rail on the M7 straps at points 50 um apart in both directions, outside the notch, and these points are the
sources of the IR analysis. The M5 straps were added to the plan's grid because a via stack from the M2 rails straight
to M6 and M7 could not be dropped under every M6 strap, which left rails unconnected. The strap settings are given in
the following table.

========= ========= =========== ======================================================
Layer     Width     Pitch       Note
========= ========= =========== ======================================================
M5        0.120 um  2.7 um      Standard-cell area; 0.216 um every 4.8 um over SRAMs
M6        0.544 um  5.4 um      Horizontal, 23.0% of the core's tracks
M7        0.544 um  5.4 um      Vertical, carries the SoC's feed, 23.7% of the core's tracks
========= ========= =========== ======================================================

The track shares are those that the grid report (``make check-grid``) gave on the final layouts of runs 012 and 014,
over the L-shaped core.

The first grid had M6 straps of 0.288 um and M7 straps of 0.544 um every 10.8 um. On the routed layout of run 006 the
sign-off's static analysis at the landing points gave 4.16% of drop on VDD and 4.51% on VSS, against the limit of 3%,
about 25 mV over the whole SRAM column, which draws 33 of the block's 41 mW, and the channel beside it. The drop grew
with the distance from the landing points, so the mesh's spreading resistance between them set it. The kit allows no
M6 or M7 strap wider than 0.544 um, so the pitch of both was halved, which lowers the mesh's resistance a square to a
third on M6 and to a half on M7.

The vias between M6 and M7 use a cut pitch of 0.078 um, since the deck's V6 spacing is wider than the grid tool's
default array. The SRAMs' M4 supply pins are reached by the M5 straps of a macro grid.

The drop depends on how densely the SoC feeds the straps, so the sign-off's IR check was also run with two sparser
feeds on the same layout and power (``make ir-bounds``). The 100 um lattice keeps every other point of the sign-off
lattice in both directions. The edge feed lands each rail on the lower end of every M7 strap, on the upper end of
every strap that reaches the top of the long arm, and every 5.4 um along the rail's leftmost strap, and leaves the
right edge of the short arm and the notch edges unfed. The figures for the final layout of run 014 are given in the
following table. The check judges the drop against the typical corner's 0.7 V, at the workload's power (42.4 mW in the
sign-off of run 014). The share
of 0.63 V divides the same drop by the slow corner's supply, and the slow corner itself was not analysed.

==================== ==== ====== ======= ======== ========= =========
Feed                 Rail Points Drop    Of 0.7 V Of 0.63 V Within 3%
==================== ==== ====== ======= ======== ========= =========
50 um lattice        VDD  12     15.5 mV 2.21%    2.46%     Yes
50 um lattice        VSS  12     14.8 mV 2.11%    2.34%     Yes
100 um lattice       VDD  5      30.4 mV 4.34%    4.82%     No
100 um lattice       VSS  5      30.6 mV 4.37%    4.85%     No
Edge                 VDD  87     24.7 mV 3.53%    3.92%     No
Edge                 VSS  89     23.9 mV 3.42%    3.80%     No
==================== ==== ====== ======= ======== ========= =========

The 50 um lattice is the sign-off feed. With either lattice the worst drop lies at the SRAMs, and with the edge feed
at the upper right corner of the short arm, which is farthest from the fed edges.

Clock trees
===========

Each clock has its own tree from its bottom-edge pin, built at the slow corner with M5 wire parasitics for clock nets.
Clock gates (ICG) cover every register bank with a load enable, with ``scan_en`` on their test enable. Vt is LVT,
with SLVT only where timing repair needs it, at most 28% of cells.

The tree builder balances the branches behind the clock gates against the free tree only coarsely. On the layout of
run 011 the register groups of ``clk_pix`` behind one gate or on one free leaf spread over 130 ps at the slow corner,
and the register skew was 124 ps. The clock-tree stage therefore works in three steps after the build.

1. Each clock gate takes the size, from ICGx1 to ICGx5, that gives its registers the earliest arrival. Synthesis maps
   every gate to ICGx1, which drives a gated subtree of up to 16 buffers. Any tree buffer or gate whose loads then
   see more than 65 ps in the placement estimate takes the next larger size, here and again once the SRAMs have
   joined the tree. A gated tree's root BUFx12f with 16 BUFx12f loads had shown 75 ps in the estimate and 84 ps on the
   routed layout of run 012.
2. Each register group (the registers behind one gate, or on one free leaf net) that arrives early gets BUFx2 stages
   ahead of its gate or leaf buffer, up to the arrival of the 80th percentile of its clock's registers. Late groups
   are left as they are. Three rounds are run, each on fresh estimates.
3. Because paths between ``clk_pix`` and ``clk_axil`` are synchronous, the earlier of the two trees gets BUFx12f
   stages at its root until their registers meet on average.
4. The last stage of each reset synchronizer drives the synchronous reset of its whole domain through the reset
   gating and a buffer tree, and these are the longest paths of ``clk_pix``: on the layout of run 012 every worst
   setup path started at ``u_pix_reset.stage2``, launched 58 to 61 ps after its capture registers because its leaf
   had been padded in step 2. Each of the seven last stages is taken off its leaf and hung on the tree net above the
   leaf buffer and its balancing stages, so that it launches ahead of its loads (``u_pix_reset.stage2`` 112 ps
   earlier in the placement estimate of run 013's placement). Only its own paths move: every path from it passes the
   reset gating and a buffer tree, and its input comes from the synchronizer's first stage on the later leaf. The
   project's clock-tree report lists these stages on lines of their own and leaves them out of the register skew.

The SRAM clock pins are disconnected before the build and hung on the register tree afterwards. Each SRAM gets a copy
of the leaf buffer nearest its clock pin, placed at the pin, and a head buffer beside the tree buffer that feeds it,
so that neither the tree's net nor the copy drives a long branch. The SRAM inputs need 50 ps of hold, which took most
of the hold buffers of earlier layouts. The head is therefore moved up the tree until the SRAM is clocked 100 ps
ahead of the registers of its leaf, and BUFx2 stages take back any lead beyond that. An SRAM whose inputs then have
less than 30 ps of setup slack gives lead back in steps, down to 40 ps. Clock wires longer than 80 um get a buffer.

The clock-path slew limit is 80 ps in both modes (``set_max_transition -clock_path``). It is the sign-off's
typical-corner bar of 60 ps at the clock pins, scaled by the slow-to-typical delay ratio of the clock trees, which was
1.32 to 1.33 for the insertion delay of all three trees on the layout of run 011. The limit holds at every pin of
every tree at the slow corner, and the project's clock-tree report reads the slew at each of those pins in every mode
and corner on the final layout and fails where one is over.

Repair and ECO
==============

After global placement, the slew, capacitance and wire-length repair works to 20% inside the limits, since placement
estimates wires short of their routes: on run 013 a data net that the repair had left with 128 loads on one BUFx24
passed at placement and reached 336 ps of slew once routed, over the 320 ps limit at SS. With the margin, no data
net on run 013's placement kept more than 64 loads. The setup repair that follows works with ideal clocks, the tree
stage repairs setup and hold at both corners with the built trees, and global routing repairs once more on its
estimates.

The ECO stage times the routed and filled block on the kit's extraction, each corner reading the same SPEF, and
repairs slew, load, setup and hold where they miss. The nets whose pins a repair adds, resizes or moves are routed
again. So is every net of the block whose wires end on a routing-cell edge, touched by the repair or not, because the
router stops on such a net's pins (DRT-1231). The round is then extracted and timed again in the stage. A round is
kept if it leaves no more slew and load misses and a worst slack, over both corners and both checks, that is either
no lower than before or not below zero. The rule therefore keeps a round that takes the worst slack from +9.3 ps to
+0.2 ps with the same misses, which leaves the block worse without a miss. A round that fails the rule, or whose
repair stops on an error, is rolled back, and the stage ends on the database that the round started from. Release
1.0 was built with this rule, and its stage stays as it is. The functional ECO of release 1.1 judges its rounds by a
stricter rule (section Functional ECO 1). Run 013's rounds had left the
block worse than they found it (setup +9.3 ps before the ECO, -22.7 ps after round 1 and -42.5 ps after round 2),
since the resizer judges its changes on its own estimate of the new wires. At most three rounds run.

Functional ECO 1
================

Release 1.1 adds the UNDERFLOW_POS register and ID revision 0x02 (Semmering-SPU Interface, Register map) as a
functional ECO on release 1.0's routed database, which ``make`` rebuilds unchanged. The patched RTL is synthesized by
release 1.0's script and settings. The changed registers are the 49 new ones (``u_position.window_output_line``,
``u_blend.underflow_line``, ``u_regs.underflow_valid``, ``u_regs.underflow_first`` and ``u_regs.underflow_count``)
and the read path, all 32 bits of ``u_regs.rdata_q``. The stage takes each one's fan-in cone from the patched netlist,
back to register outputs, SRAM outputs, ports and ties, and joins it to the database's nets of those registers, whose
names match across the netlists. Internal gate and net names do not match, so a cone gate is copied only where the
database has no gate of the same function:

* a cone gate of the same kind on the same database nets as a release gate takes that gate's output, and a buffer
  counts as the net that it buffers;
* a cone net whose values equal those of a release gate's output, when both synthesized netlists are simulated on the
  same 65,536 random values of their registers, SRAM outputs and ports, takes that gate's output. Nets that are 1 or 0
  in fewer than 256 of the values are not matched. The simulation is no proof, and the sign-off equivalence check of
  the final netlist against the patched netlist decides;
* a release net that feeds two or more copied gates drives them through one new buffer, so that a release gate takes
  one new load. Without it, gates on release setup paths took up to eight new loads each (slow setup -89.7 ps at
  the routed patch).

The release's D logic of ``rdata_q`` is then swept where nothing reads it. Most of it stays, because the coefficient
write merge reads the coefficient read port too. New flip-flops are SDFH scan flip-flops like the rest. Each is clocked
from the nearest leaf of its own clock's built tree that already drives ungated registers. It is stitched into a chain
of its clock between two flip-flops of that leaf where one is free, else after one, else before one, else anywhere,
and among the links of one such rank into the one that its detour lengthens least. A link between two flip-flops of
one leaf launches and captures on the same clock net, and the chains keep the order of section Scan and test, each
leaf's flip-flops together. Chains may grow to that section's 700 flip-flops, and none ends on a synchronizer's first
stage. Linked by detour alone into chains with room left, new flip-flops were stitched up to 293 um from their place,
and the routed patch missed hold on four scan links and slew on seven pins (record 017). The new cells are placed with
every release cell locked, only the nets whose pins changed are routed again, and the block is extracted and timed.

Repair rounds then run on the extraction, each legalizing only its new and resized cells and routing only the nets
whose pins changed. A round repairs slew and load, then setup to a margin of 0 ps, then hold to a margin of 4 ps.
Both margins lie below release 1.0's worst slacks (setup +8.6 ps at SS, hold +7.4 ps at FF in run 015), so a round
changes only paths that miss or that the ECO brought below them. With the release flow's 10 ps margins, a round
swapped the VT of eight release gates and put 30 hold buffers on release paths to repair one hold miss of the ECO's
own (record 017). A round is kept only if it reduces the number of misses (setup and hold endpoints below zero
plus slew and load violators over both corners), or, with equal misses, lowers neither the worst setup slack nor the
worst hold slack at either corner. Otherwise it is rolled back and the rounds end. This is stricter than release 1.0's
ECO stage (section Repair and ECO). At most three rounds run.

The size of the change was estimated from the first patched netlist before the first ECO run, with whole cones copied
and 37 new registers, as given in the following table. Sign-off bounds each figure by twice that estimate. The stage
that was run copies far fewer gates, since it reuses release logic, and the twelve registers of
``u_position.window_output_line`` were added after the testbench found LINE counted within the window.

==================== ======== ================================================================================
Figure               Estimate Derivation
==================== ======== ================================================================================
Cells added          3,260    2,865 logic cells of the cones (558 for the new registers, 2,338 for the read path,
                              31 shared), 37 scan flip-flops, 190 hold buffers (120 on the read path, where
                              release 1.0 needed 119, one on each new register's data path, 33 on the new scan
                              links), and 170 slew, load and wire buffers on the read path (release 1.0: 167)
Cells resized        150      drivers of the 1,476 source nets that gain cone loads, and neighbours of the new
                              logic
Nets rerouted        5,550    2,902 new nets, 1,480 source nets with new loads, 150 clock-leaf, scan-enable and
                              scan-link nets, 200 nets that only lose loads to the sweep, 100 nets ending on a
                              routing-cell edge, and 720 nets of repair buffers and resized cells
==================== ======== ================================================================================

With reuse, the patch of the netlist adds 475 cells (49 flip-flops, 393 copied gates, copies of buffers and 27
isolating buffers) and removes 190, before repair.

Scan and test
=============

Every functional flip-flop is an SDFH scan flip-flop, swapped in by the flow's own odb script after synthesis, since
the OpenROAD scan insertion does not run on ASAP7. SDFH has only an inverted output, so chains invert. The reset
synchronizers stay outside the chains. Chains are stitched by location after global placement, within one clock
domain each, with at most 700 flip-flops, and none ends on a synchronizer's first stage. All 16 scan ports carry a
chain: ten in ``clk_pix`` of 571 or 572 flip-flops, three in ``clk_axil`` of 452 or 453 and three in ``clk_fab`` of
393 or 394. In the ``func`` mode case analysis holds ``scan_en`` and ``test_mode`` at 0, and in the ``shift`` mode at
1.

Once the trees are built, the clock-tree stage orders each chain again without changing its flip-flops: the
flip-flops of one leaf net follow each other along the placement serpentine, and the leaves follow each other from
the latest clock arrival to the earliest, so that a scan link captures no later than it launches. The first and last
flip-flops, which are the chain's port registers, are those nearest the domain's mean clock arrival. Stitched by
location alone, the links between gated and free branches took about 6,000 hold buffers.

RTL freeze
==========

The RTL is frozen from commit ca0ed79 on, with the outline of section Outline. From here on an RTL change needs a
reason from a report, a review or a failing test, and its commit names it. The changes since are given in the
following table.

======= ================================================== ====================================
Commit  Change                                             Reason
======= ================================================== ====================================
0ed83d3 The blender's take of the first sample leaves      13.6 ps setup miss at run 010's
        the sequencer's hold                               global route
eb3968d The AXI4-Lite readies and valids are gated with    Design review, outputs at reset
        the register domain's reset synchronizer           assertion
be56de4 The parser raises OBJ_ERROR on an abort in the     Bench run ``reset_fab``,
        cycle of a commit point                            commit-point sweep
2c37c79 UNDERFLOW_POS at 0x038 and ID revision 0x02,       Functional ECO 1 (section
        release 1.1's patch in the sources                 Functional ECO 1)
ea7ec07 The commit request is kept past a commit point;    Bench tests ``commit_request``,
        DECODE_MAX is kept in ``spu_regs`` without the     ``decode_wait``, ``decode_reset_pix``
        buffer wait; ``s_axis_tready``, the palette gate   and ``decode_reset_axil``;
        and the palette SRAMs take their resets through    ``make check-reset-crossings``
        registers
ab3637e Objects are taken on ENABLE and the source size;   Bench tests ``hidden_window`` and
        one object is discarded per late frame; the abort  ``late_objects``;
        takes ``flush_sampled``                            ``make check-reset-crossings``
0a90aa4 The object buffer SRAMs take ``flush_sampled``     ``make check-reset-crossings``
5586ffc OBJ_ERROR at every commit point that ends a late   Bench tests ``late_errors`` and
        object; the blender's underflow line has no reset  ``underflow_reset``
======= ================================================== ====================================
