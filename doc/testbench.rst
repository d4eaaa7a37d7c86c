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

Each run names its scenario with ``+test=NAME``. ``+seed=N`` (1 if not given) seeds the random generator and sets the
phase of ``clk_fab`` against ``clk_pix``. The runs that sign-off executes are listed in ``design.json`` and given in the
following table.

=========================================== ==================================================================
Plusargs                                    Scenario
=========================================== ==================================================================
``+test=workload``                          Full-width frames, worst-case line decode time, video latency
``+test=mixed``                             Mixed codes, scaling from 1x to 2x, edge clamping, window changes
``+test=malformed``                         Each malformed object of the interface specification
``+test=realign``                           Early markers, clipped windows, a starved stream, late lines
``+test=pingpong``                          Ping-pong refills of the object buffers from a slow stream
``+test=palette``                           Palette and coefficient writes during video
``+test=phase``                             Video and pixel resets on each phase of ``clk_axil``
``+test=reset_fab``                         Fabric resets in mid-object and around commit points
``+test=reset_pix``                         Pixel resets in mid-object, between objects, during palette writes
``+test=reset_axil``                        Register resets with transfers outstanding and in handshake
``+test=reset_min +trial_seeds=3,18``       Minimum-length resets, alone and together, from random states
``+test=registers``                         Register access rules, byte strobes and events
=========================================== ==================================================================

The run ``reset_min`` draws eight random trials, each a reset of one domain or of all three at the minimum length
after one or two random frames. It then repeats the eight trials with the generator reseeded to each seed of
``+trial_seeds``. The clock phase stays that of ``+seed``.

Resets
======

Each reset is asserted between clock edges (0.2 ns after a ``clk_pix`` edge, or 0.3 ns after a stream beat) and held
for 3.72 ns or longer. Every master keeps valid high across the falling edge of its domain's reset and drops it only
after the next rising edge of its clock, so a slave that still answers in that cycle completes a handshake. No
handshake is counted while the bench's view of the domain is in reset.

The handshake outputs are judged 1 ps after every change of the output or of the reset, over the intervals given in
the following table. The release ends at the second rising edge of the domain's clock after the reset input rises.

========== ======================================== ======================================= ===============================
Domain     Outputs                                  Low from                                Until
========== ======================================== ======================================= ===============================
Register   ``s_axil_awready``, ``s_axil_wready``,   The falling edge of ``rst_axil_n``      The release of ``rst_axil_n``
           ``s_axil_bvalid``, ``s_axil_arready``,
           ``s_axil_rvalid``
Stream     ``s_axis_tready``                        The falling edge of ``rst_fab_n`` or    The release of both in
                                                    ``rst_pix_n``                           ``clk_fab``
Video      ``vid_out_valid``                        The first rising edge of ``clk_pix``    The release of ``rst_pix_n``
                                                    after ``rst_pix_n`` falls
========== ======================================== ======================================= ===============================

The video output has no ready, so the pixel on it when ``rst_pix_n`` falls must still be delivered, and the bench
checks it like any other. The run ``reset_axil`` moves the reset edge in ten steps of one ``clk_pix`` period across a
write and a read that are offered together, from before the readies rise to the responses.

After each reset the run ``reset_min`` at once supplies an object to the next commit point if the settings that it
takes show one, and writes the new settings only after that commit point. A commit point that fell among those writes
used to take their object under the old settings, and the next frame then found none queued (trials at seeds 3 and
18). Four fabric resets placed 20 to 95 ``clk_pix`` cycles before a commit point keep that case in the run.

The run ``reset_fab`` moves a fabric reset in single ``clk_pix`` steps from 3 cycles before to 3 cycles after a commit
point. The parser is in mid-line and the object's last beat is held back, so either the reset or the commit point ends
the object early, and OBJ_ERROR must be raised in every step.

Mutants without a port test
===========================

Three mutants of the sign-off run are told apart from the design at no port, for the reasons given below.

Mutant 15 removes the reset of ``u_fab_reset_pix.stage2``. The first stage still clears at once, so the pixel-domain
view of a fabric reset starts at the first ``clk_pix`` edge after ``rst_fab_n`` falls instead of at the fall, and its
release is unchanged. That delays by one cycle the flush of the object buffers, the reset of the stream FIFO's read
side and the parser's abort. Everything in ``clk_fab`` is unchanged, ``s_axis_tready`` and STATUS.FAB_RESET included.
The parser may then take up to two more codes of the object that the reset cuts, and a commit point that meets the
reset sees it one cycle later. The interface specification fixes neither the cycle in which a code is taken nor the
order of a fabric reset and a commit point within the block's own latency, so both outcomes are correct. The sweep of
``reset_fab`` separated them only while the parser lost the abort's error in the cycle of a commit point: the mutant
then failed one step earlier than the design. With that fault mended (below), both raise OBJ_ERROR in every step.

Mutant 91 holds the condition ``line_number == skip_line`` of the sequencer's SKIP state at 1. A skip starts only at
an abandon, and its target is at most one line past the current line, because every ``vid_in_eol`` inside a frame and
every underflow realigns the sequencer. With one line to go, the design steps the line in the first SKIP cycle and
leaves in the second, while the mutant steps and leaves in the first, with the same line number, position and source
lines. Only the setup of the next line starts one cycle earlier. The specification gives no latency for a
realignment, only that the following lines are shown once their source lines are decoded, so that cycle can't be
demanded of either. A probe of the sequencer in all twelve runs at seeds 1 and 2, outside the bench, saw 193 abandons
and no skip longer than one line.

Mutant 111 holds ``crossing || spill`` at 1, so the expander also writes a line buffer word when a line ends on a
16-pixel boundary with no pixel in that cycle (an end-of-line code, or a run of length 0, right after a full word).
The word goes to the address of the line length divided by 16 in the slot being filled, and the recorded length is the
same. Every pixel of that word is at or after the line's last decoded pixel, which the scaler reads as transparent as
the specification requires. Each slot is its own SRAM and a slot is never read while it fills, so no other line is
touched and no output can change.

Faults found
============

The commit-point sweep of ``reset_fab`` failed on the frozen RTL in one step, with the fabric reset 0.2 ns after the
``clk_pix`` edge that samples the commit pixel. The parser's abort then fell in the cycle of ``frame_start``, whose
term masked the abort's error, so OBJ_ERROR was not raised. The parser now raises the error on every abort while an
object is parsed, and all twelve runs pass.
