================================
Semmering-SPU Testbench
================================

.. sectnum::

The testbench ``spu_tb`` drives the block ``spu`` at its ports alone and judges every output against the reference
model in ``spu_model_pkg``, which is written from the Semmering-SPU Interface document. It is built by Verilator from
``model/spu_model_pkg.sv``, ``tb/spu_tb_pkg.sv`` and ``tb/spu_tb.sv``, which includes the scenarios of
``tb/spu_tb_runs.svh``.

Structure
=========

A video source, an AXI4-Stream master and an AXI4-Lite master drive the inputs. The model keeps a shadow of every
register, the queue of objects that the stream has to deliver, and the frames that the block must show. Each output
pixel is compared with the model's blend of its input pixel 6 ``clk_pix`` cycles earlier. The register port is checked
against the transfer rules, and the interrupt and the STATUS fields against the events that the model expects.

The scenarios are tests, each named by ``+test=NAME`` and given in the following table. ``+seed=N`` (1 if not given)
seeds the random generator and sets the phase of ``clk_fab`` against ``clk_pix``.

===================== ==========================================================================
Test                  Scenario
===================== ==========================================================================
``workload``          Full-width frames, worst-case line decode time, video latency
``mixed``             Mixed codes, scaling from 1x to 2x, edge clamping, window changes
``malformed``         Each malformed object of the interface specification
``realign``           Early markers, clipped windows, a starved stream, late lines
``pingpong``          Ping-pong refills of the object buffers from a slow stream
``palette``           Palette and coefficient writes during video
``phase``             Video and pixel resets on each phase of ``clk_axil``
``reset_fab``         Fabric resets in mid-object, around commit points, and with the next
                      object waiting in the object buffers
``reset_pix``         Pixel resets in mid-object, between objects, during palette writes
``reset_pix_edge``    An object's last beat, and another's first, accepted at the first
                      ``clk_fab`` edge of a pixel reset, each followed by the next object
``reset_axil``        Register resets with transfers outstanding and in handshake
``reset_min``         Minimum-length resets, alone and together, from random states
``registers``         Register access rules, byte strobes and events
``hidden_window``     Windows right of or below the video, or 0 wide or high, each still take
                      their frame's object, so every visible frame shows its own
``late_objects``      The objects of two frames in a row arrive late, so both are discarded and
                      the next frame shows its own object
``commit_request``    CTRL.COMMIT written 1, 3 and 5 ``clk_pix`` cycles after the commit point that
                      takes the previous request reads 1 and is taken at the next commit point
``decode_wait``       DECODE_MAX reads 1,920 after lines of 3,840 one-pixel codes whose fourth
                      waits for a free line buffer
``decode_reset_pix``  DECODE_MAX keeps its value through a pixel reset alone
``decode_reset_axil`` DECODE_MAX reads 0 after a register reset alone, with zero, one or two
                      writes to it before
``late_errors``       Runs of two and of three late frames each read OBJ_ERROR after every late
                      frame, and the frame after each run shows its own object
``underflow_reset``   A pixel reset alone 3.2 to 6.8 ``clk_pix`` cycles after an underflow leaves
                      UNDERFLOW_POS with the underflow's own line, or with nothing counted
===================== ==========================================================================

One run can hold several tests, named in order and separated by commas (``+test=reset_axil,phase``). The runs that
sign-off executes are listed in ``design.json`` and given in the following table. The shorter tests share runs, so
that the bench stays within the sign-off limit of twelve runs. The bench also runs ``reset_pix_edge`` after
``reset_pix``, ``late_errors`` after ``late_objects`` and ``underflow_reset`` after ``underflow_pos`` wherever these
are named.

=============================================================================== ==========================================
Plusargs                                                                        Tests
=============================================================================== ==========================================
``+test=workload``                                                              ``workload``
``+test=mixed,hidden_window``                                                   ``mixed``, then ``hidden_window``
``+test=malformed,realign,registers,late_objects,commit_request,decode_wait``   ``malformed``, ``realign``, ``registers``,
                                                                                ``late_objects``, ``late_errors``,
                                                                                ``commit_request``, then ``decode_wait``
``+test=pingpong``                                                              ``pingpong``
``+test=palette``                                                               ``palette``
``+test=reset_axil,phase,decode_reset_axil``                                    ``reset_axil``, ``phase``, then
                                                                                ``decode_reset_axil``
``+test=reset_fab``                                                             ``reset_fab``
``+test=reset_pix,decode_reset_pix``                                            ``reset_pix``, ``reset_pix_edge``, then
                                                                                ``decode_reset_pix``
``+test=reset_min +trial_seeds=3,18``                                           ``reset_min`` at seed 1, with its trials
                                                                                repeated at seeds 3 and 18
``+test=reset_min +seed=3``                                                     ``reset_min`` at seed 3
``+test=reset_min +seed=18``                                                    ``reset_min`` at seed 18
``+test=underflow_pos``                                                         ``underflow_pos``, then ``underflow_reset``
                                                                                (section Underflow position)
=============================================================================== ==========================================

The test ``reset_min`` draws eight random trials, each a reset of one domain or of all three at the minimum length
after one or two random frames. It then repeats the eight trials with the generator reseeded to each seed of
``+trial_seeds``, with the clock phase and the start state of ``+seed``. Trials at seeds 3 and 18 once failed (see
section Resets), so those seeds also run as ``+seed`` of their own, which gives them their own clock phase and a start
from time zero as well.

Test sequence
=============

Every test in a run starts as it would in a run of its own. Before each test after the first, the bench drops the
queued register transfers and stream objects, stops the video source and the object feeder, and asserts all three
resets, which abort the transfers in flight. After 16 ``clk_pix`` cycles the clocks stop low and start again with the
phases and cycle counts that they have at time zero. The generator is seeded from ``+seed`` again, the models and
checks return to their start values, and the test begins with the same reset of all three domains as at time zero.
The block's registers without reset and its SRAMs keep what the previous test left, as they would after any reset.

Each test prints its own ``SUMMARY`` line, and a test with errors adds ``BENCH FAIL`` with its name. The next test
still runs, and the run ends with ``BENCH PASS`` only if every test passed. A test's scenario must return with none of
its own processes still running, because the next test would otherwise inherit them.

In the runs of the table above, every test gives the same ``SUMMARY`` counts as in a run of its own. With
``+trace_writes``, the register writes of ``realign``, ``registers`` and ``phase`` fall in the same ``clk_pix`` cycles
after the tests before them as in runs of their own, and so do those of ``phase`` in ``+test=reset_axil,phase
+seed=3``.

Resets
======

Each reset is asserted between clock edges (0.2 ns after a ``clk_pix`` edge, or 0.3 ns after a stream beat) and held
for 3.72 ns or longer. Every master keeps valid high across the falling edge of its domain's reset and drops it only
after the next rising edge of its clock, so a slave that still answers in that cycle completes a handshake. The
register master counts no handshake while the bench's view of its domain is in reset. The stream master counts a beat
at every ``clk_fab`` edge at which ``s_axis_tvalid`` and ``s_axis_tready`` are both high, and a beat accepted after
``rst_pix_n`` fell counts as accepted before the reset.

The handshake outputs are judged 1 ps after every change of the output or of the reset, over the intervals given in
the following table. The release ends at the second rising edge of the domain's clock after the reset input rises.

========== ======================================== ======================================= ===============================
Domain     Outputs                                  Low from                                Until
========== ======================================== ======================================= ===============================
Register   ``s_axil_awready``, ``s_axil_wready``,   The falling edge of ``rst_axil_n``      The release of ``rst_axil_n``
           ``s_axil_bvalid``, ``s_axil_arready``,
           ``s_axil_rvalid``
Stream     ``s_axis_tready``                        The falling edge of ``rst_fab_n``, or   The release of both in
                                                    the second rising edge of ``clk_fab``   ``clk_fab``
                                                    after ``rst_pix_n`` falls
Video      ``vid_out_valid``                        The first rising edge of ``clk_pix``    The release of ``rst_pix_n``
                                                    after ``rst_pix_n`` falls
========== ======================================== ======================================= ===============================

The check allows ``s_axis_tready`` to be high at the first and the second ``clk_fab`` edge after ``rst_pix_n`` falls,
because a fall in the setup window of the first edge moves the port's fall to the second. The test ``reset_pix``
therefore queues an object that must follow a pixel reset only from the second edge on.

The test ``reset_pix_edge`` holds a beat back, offers it from one ``clk_fab`` edge on and lowers ``rst_pix_n`` 0.3 ns
after that edge. The next edge follows the fall by 0.95 ns, well outside its setup window, so it is the first edge of
the reset and the beat must be accepted there. The test checks that ``s_axis_tvalid`` and ``s_axis_tready`` are high
just before that edge, that the stream master counts the beat at it, and that ``s_axis_tready`` is low after it. In
the first case the beat is an object's last, and the next object, offered from the following edge, must be the next
one taken. In the second case it is an object's first. The rest of that object must be accepted after the reset, and
the object after it must be the next one taken. Each object holds 16 x 4 one-pixel codes of its own opaque entry (five
beats), and the frame that shows the object taken is checked against the model and by the entry in its window. The
interface specification does not say whether a pixel reset raises OBJ_ERROR, so OBJ_ERROR is cleared after each reset
and must still be clear after that frame.

The video output has no ready, so the pixel on it when ``rst_pix_n`` falls must still be delivered, and the bench
checks it like any other. The test ``reset_axil`` moves the reset edge in ten steps of one ``clk_pix`` period across a
write and a read that are offered together, from before the readies rise to the responses.

After each reset the test ``reset_min`` at once supplies an object to the next commit point if the settings that it
takes show one, and writes the new settings only after that commit point. A commit point that fell among those writes
used to take their object under the old settings, and the next frame then found none queued (trials at seeds 3 and
18). Four fabric resets placed 20 to 95 ``clk_pix`` cycles before a commit point keep that case in the test.

The test ``reset_fab`` moves a fabric reset in single ``clk_pix`` steps from 3 cycles before to 3 cycles after a commit
point. The parser is in mid-line and the object's last beat is held back, so either the reset or the commit point ends
the object early, and OBJ_ERROR must be raised in every step. Before that, fabric resets are held across a commit point
after the parser has taken the last beat of its frame's object. In the last of them the next object has already been
accepted and waits in the object buffers, so the reset discards it, and the next frame must show the object sent after
the reset.

Mutants without a port test
===========================

Two mutants of the sign-off run, 16 and 91, are told apart from the design at no port, for the reasons given below, and
so is a mutant of the expander that the current draw does not contain. Each is also checked for a hazard that a
simulation without delays can't show: a register that samples an asynchronous edge, a partial reset, a write to a
memory that is being read, or a glitch on a clock or a reset.

Mutant 16 removes the asynchronous clear of ``u_fab_reset_pix.stage2``, and no port test shows the hazard that this
creates. The first stage still clears when ``rst_fab_n`` falls, but the second stage then takes that 0 at the next
``clk_pix`` edge, so it samples an asynchronous edge and can go metastable. Its output is the pixel side's view of the
fabric reset (``fab_rst_pix_n``), which resets the fill, read and output registers of the object buffers and the
stream FIFO's read side, and sets ``flush_sampled``, with no further stage. A late-resolving second stage can reach
only part of these loads at that edge, and the others then run for one more cycle on a partly reset state.

The assertion ``reset_asserts`` of ``spu_reset_sync`` requires the output to be low at every clock edge at which the
reset input is low, so that the pixel side's view of a fabric reset asserts with ``rst_fab_n``, before the next
``clk_pix`` edge. In a copy of the RTL in which ``u_fab_reset_pix`` alone has the mutant's second stage, the twelve
runs with assertions fail it at the first ``clk_pix`` edge, since the unreset stage starts high from the random start
state of the sign-off. From a start of zeros, nine runs fail it at their first fabric reset after time zero, counting
the reset between two tests, and ``workload``, ``pingpong`` and ``palette``, which apply none, pass. The mutant check
simulates the RTL without its assertions, so mutant 16 still survives there.

In a simulation without delays the mutant only makes the pixel side's view of a fabric reset start at the first
``clk_pix`` edge after ``rst_fab_n`` falls instead of at the fall, and its release is unchanged. That delays by one
cycle the flush of the object buffers, the reset of the stream FIFO's read side and ``flush_sampled``, and with it the
parser's abort. Everything in ``clk_fab`` is unchanged, ``s_axis_tready`` and STATUS.FAB_RESET included. The parser
may then take one more word and decode up to two more codes of the object that the reset cuts, and a commit point
that meets the reset sees it one cycle later. The interface specification fixes neither the cycle in which a code is
taken nor the order of a fabric reset and a commit point within the block's own latency, so both outcomes are correct
at the ports. In the sweep of ``reset_fab`` across a commit point, both raise OBJ_ERROR in every step.

Note that in the design, too, the loads of ``fab_rst_pix_n`` take its asynchronous fall at their next ``clk_pix``
edge. Each of them is reset by it and settles by the second edge, since every reset lasts at least four ``clk_pix``
cycles. The abort detector and the gates of both object buffer SRAMs take the fall through the one register
``flush_sampled``, so the abort can't be lost and no SRAM input changes between clock edges.

Mutant 91 holds the condition ``line_number == skip_line`` of the sequencer's SKIP state at 1. A skip starts only at
an abandon, and its target is at most one line past the current line, because every ``vid_in_eol`` inside a frame and
every underflow realigns the sequencer. With one line to go, the design steps the line in the first SKIP cycle and
leaves in the second, while the mutant steps and leaves in the first, with the same line number, position and source
lines. Only the setup of the next line starts one cycle earlier. The specification gives no latency for a
realignment, only that the following lines are shown once their source lines are decoded, so that cycle can't be
demanded of either. A probe of the sequencer in all twelve tests at seeds 1 and 2, outside the bench, saw 193 abandons
and no skip longer than one line.

Mutant 91 has no hazard of the kinds above. It acts in ``clk_pix`` alone and reaches no reset. Through the skip,
``read_line0``, ``read_line1`` and ``keep_from`` take the same values in the same cycles as in the design, so the line
buffers keep and free the same slots, and from then on the sequence runs one cycle ahead. The first read of the next
line still waits for CHECK, and ``lines_ready``, registered one cycle after ``read_line0`` and ``read_line1`` take
that line, already shows it in the mutant's first CHECK cycle, so no slot is read while it fills. The tokens, and with
them the enables of the scaler's clock gates, start one cycle earlier, which is an ordinary synchronous change of an
enable.

The expander mutant holds ``crossing || spill`` at 1, so the expander also writes a line buffer word when a line ends
on a 16-pixel boundary with no pixel in that cycle (an end-of-line code, or a run of length 0, right after a full
word). The word goes to the address of the line length divided by 16 in the slot being filled, and the recorded length
is the same. Every pixel of that word is past the line's last decoded pixel, which the scaler reads as transparent as
the specification requires. Each slot is its own SRAM and a slot is never read while it fills, so no other line is
touched and no output can change.

The expander mutant has no hazard of the kinds above either. The extra write goes to the SRAM of the slot being filled,
in the cycle of ``line_done``, as does the design's own second write for a line that ends just past a word boundary.
That slot is not yet full in that cycle, and the scaler reads only full slots, which ``lines_ready`` shows one cycle
after they become full, so the write never meets a read of the same SRAM. The word lies past the line's last word, so
no written pixel is overwritten, and only the pins of that SRAM change. No register, reset or clock gate outside the
SRAM sees the change.

A probe of the line buffers, outside the bench, counted the SRAM reads of a slot that was not full and the cycles in
which one SRAM was both written and read. It covered the eleven runs of an earlier bench, which lacked the tests
``hidden_window``, ``late_objects``, ``commit_request``, ``decode_wait``, ``decode_reset_pix``, ``decode_reset_axil``
and ``underflow_pos``. The line buffers, the expander and the scaler's sequencer have not changed since. Both counts
were zero on the design and on each of the two mutants, as the following table shows.

=============== ========== =========== ======================== =====================
RTL             SRAM reads SRAM writes Reads of a slot not full Reads meeting a write
=============== ========== =========== ======================== =====================
Design          48,250     23,874      0                        0
Mutant 91       47,921     23,738      0                        0
Expander mutant 48,250     24,159      0                        0
=============== ========== =========== ======================== =====================

Underflow position (release 1.1)
================================

Release 1.1's patch (``eco/eco1.patch``) adds the run ``+test=underflow_pos`` as the twelfth run. It checks UNDERFLOW_POS and ID through the register port alone. Its scenario is written in
``tb/spu_tb_underflow.svh``. Every frame of the run holds back the last beat of its object until the window has
passed, so every window line of the frame underflows. The objects use palette entries 1 to 4, which are opaque, so
each window line that shows video alone is seen at the video output as well, and the bench counts those lines
against COUNT.

The run uses the two video formats given in the following table.

============ ========= ===== ======== =========== ====================== ==========================================
Format       Active    Lines Blanking Window      Window lines           Used for
============ ========= ===== ======== =========== ====================== ==========================================
Small        16 pixels 4     112      8 x 2       1 and 2                Event timing, clears and resets
Tall         8 pixels  4,095 8        4 x 1,361   2,730 (0xAAA) to 4,090 LINE high bits
                                      4 x 2,726   1,365 (0x555) to 4,090 LINE, after a clear
                                      4 x 4,091   0 to 4,090             COUNT saturation, without a clear
============ ========= ===== ======== =========== ====================== ==========================================

The register slave accepts a request a fixed number of ``clk_axil`` edges after the bench queues it on an idle
port, and the run measures that number first (3 for reads and for writes). A request that must be accepted on a
chosen edge is queued that many edges earlier, and the edge on which it was accepted is checked.

Event timing
------------

A calibration frame polls IRQ_STATUS to find the edge on which each window line's event arrives, to within four
edges, and clears UNDERFLOW between the two lines. Two sweeps of ten frames each follow, in single ``clk_axil``
steps and with UNDERFLOW cleared in the blanking before each frame.

* The first sweep reads IRQ_STATUS across the first line's event.
* The second sweep reads UNDERFLOW_POS across the first line's event. The first step that finds VALID set must be
  the first step that found UNDERFLOW set in the first sweep, and the register must then hold that line with
  COUNT 1.
* In the same frames, a clearing write (1 to IRQ_STATUS bit 2) is accepted on each edge across the second line's
  event, with a read of UNDERFLOW_POS accepted on the next edge. After the frame, UNDERFLOW_POS and IRQ_STATUS are
  read.

A write after the event must leave zero with UNDERFLOW clear. A write in the cycle of the event or before it must
leave the second line with COUNT 1, VALID set and UNDERFLOW set. The outcomes must change once over the sweep, and
both must occur. The last step that keeps the line is the one whose write met the event, and only in that step
does the read on the next edge already find the line. In every other step that read returns zero, which also shows
that the write clears LINE and COUNT. At seed 1 a read finds each line's event from the fourth edge after the
line's first window pixel, and the clearing write on the third edge met the event.

Resets
------

Each domain is reset twice at the minimum length. A read of UNDERFLOW_POS follows the first reset and a read of ID
the second, both offered in the first ``clk_axil`` cycle after the reset ends. Each must be accepted as many edges
after it is offered as on an idle port. ID must read 0x5350_5502.

* The first pixel reset falls between the two window lines, after the first line's event has arrived. The register
  must keep that line with COUNT 1 after the reset and one frame later, so the second line and the reset are not
  counted.
* The first fabric reset falls while an object is in progress.
* The register resets clear UNDERFLOW_POS and UNDERFLOW.

The test ``underflow_reset`` sends no object, so every window line of a 32 x 6 frame with lines of 72 ``clk_pix``
cycles underflows at its first pixel (window 16 x 4 at X0 4, Y0 1). UNDERFLOW is cleared between window lines 1 and 2,
and ``rst_pix_n`` alone then falls 3.2 to 6.8 cycles after the edge that samples line 2's first window pixel, in twelve
steps, with that edge once on a ``clk_axil`` edge and once between two. UNDERFLOW_POS must read 0x8001_0002 (LINE 2,
COUNT 1) after each reset. Nothing counted is allowed as well where the reset falls fewer than 5 cycles after the
sample, since the interface specification lets such an underflow be lost. With the RTL of release 1.2, zero is read
from 3.2 to 3.8 cycles with the edge on a ``clk_axil`` edge and from 3.2 to 4.8 between, and LINE 2 at every later
step.

Count
-----

In the tall format the first frame gives LINE 0xAAA and COUNT 1,361. After a clear, the second frame gives LINE
0x555 and COUNT 2,726. The third frame adds 4,091 events without a clear, so COUNT must read 4,095 with LINE still
0x555. A frame of one line comes before the tall frames, so the first tall frame's commit point falls on
``vid_in_sof``. Such a frame is lenient for its first four lines only, and the run extends its lenient period to
the whole frame.

The run simulates 202 us, in 3.4 s when run alone.

Faults found
============

The commit-point sweep of ``reset_fab`` failed on the frozen RTL in one step, with the fabric reset 0.2 ns after the
``clk_pix`` edge that samples the commit pixel. The parser's abort then fell in the cycle of ``frame_start``, whose
term masked the abort's error, so OBJ_ERROR was not raised. The parser now raises the error on every abort while an
object is parsed, and every run passes.

The run ``underflow_pos`` failed its LINE checks on the first release 1.1 RTL and passed the others. LINE read the
line within the window (0 for the first window line, whatever Y0 was), where the interface specification gives the
output line of section Position (Y0 for the first window line). The position unit now passes the output line of each
pixel to the blender beside its window line, and the run passes. On release 1.0's RTL the run fails from its first
read (ID reads 0x5350_5501), and every UNDERFLOW_POS read returns zero.

The test ``late_errors`` failed on release 1.2's first RTL after the second late frame of each run (``IRQ_STATUS
0x00000007 lacks 0x00000008``, three errors). The commit point of a late frame that finds the parser still discarding
the previous late object raised no error. The parser now raises it at every commit point that takes a late object,
and the test passes.

The test ``underflow_reset`` failed on the same RTL at six steps, with the reset 4.2 to 4.8 cycles after the sample on
a ``clk_axil`` edge and 5.2 to 5.8 cycles after it between edges (``UNDERFLOW_POS reads LINE 0 COUNT 1 VALID 1``). The
pixel reset cleared the blender's underflow line while the event was still on its way to the register domain. The line
now has no reset, and the test passes.
