==================================
Semmering-SPU Design Review
==================================

.. sectnum::

The implementation plan was reviewed before design work began, by reviewers who had no part in it and were given only
the statement of work and the plan. Each finding was worked as a concrete case through the plan. A second reading of
the plan against the statement of work gave six more cases. This document keeps the result, and each finding's fix as
it now stands in the Semmering-SPU Interface and Specification documents.

Findings of the plan review
===========================

The findings are given in the following table. Severity is high (H), medium-high (MH) or medium (M).

===== ===== ============================================= ============================================= ==============================
No.   Sev.  Failing case                                  Fix                                           Covered by
===== ===== ============================================= ============================================= ==============================
R1    H     An early ``vid_in_eol``, an object off the    Samples are clipped to the screen and tagged  Bench run ``realign``
            right edge or one underflow shifts every      with frame parity and window line. The
            later line until reset.                       blender drops stale samples in any cycle and
                                                          shows video alone for a line whose samples
                                                          are late.
R2    H     A 16,383-pixel run wraps the line buffer;     Runs are cut at the width, a line ends at the Bench run ``malformed``
            a line without its end-of-line code merges    width and skips to its end-of-line code,
            with the next.                                missing lines are transparent, extra codes
                                                          are dropped.
R3    MH    A reset on one side of the stream joins two   A fabric reset ends the object and empties    Bench runs ``reset_fab`` and
            objects.                                      both buffers. A pixel reset discards beats    ``reset_pix``
                                                          through the next ``s_axis_tlast`` if the
                                                          fabric was inside an object.
R4    MH    Settings for a new frame arrive after its     Software arms a commit, and the settings are  Bench run ``mixed``
            first line is built.                          taken at the end of the last active line.
R5    MH    The worst-case line needs 1,921 cycles.       The end-of-line code is folded into the       Bench run ``workload``,
                                                          two-codes-ahead table entry, and the window   figure decode_line_cycles
                                                          fetches across a buffer swap.
R6    M     Palette writes during a full-width line       A palette write waits for a cycle without a   Bench run ``palette``
            empty the graphics FIFO.                      lookup, and its response waits with it.
R7    M     Pulses between ``clk_axil`` and ``clk_pix``   Only levels, four-phase handshakes and        Bench run ``phase``
            are lost or doubled.                          toggles cross between the two clocks.
R8    M     Filtering straight alpha leaves dark fringes  The palettes hold premultiplied colour, and   Bench run ``mixed``
            at 2x.                                        the blender forms v (1 - alpha) + g.
R9    H     The outer SRAM column does not fit a box      The box height follows from the first         Synthesis cell area and the
            below 260 um.                                 synthesis, and OBUF0 moves to the short arm   floorplan check in CI
                                                          only below that height.
R10   MH    The IR check saw no strap resistance.         The SoC's landing points, 50 um apart on M7   Grid report on the routed
                                                          per rail outside the notch, are the IR        database
                                                          analysis sources.
R11   MH    ``cells = 100000`` lets the size check pass   Not adopted. The limit is a ceiling. The      Synthesis cell count and the
            at twice the plan.                            planned size is held by the choice of         utilization check
                                                          H_TAPS at the first synthesis.
===== ===== ============================================= ============================================= ==============================

Cases of the second reading
===========================

The cases are given in the following table.

===== ============================================= ============================================= ==============================
No.   Failing case                                  Fix                                           Covered by
===== ============================================= ============================================= ==============================
C1    A new object is decoded with the previous     The parser holds after each object's end      Bench run ``mixed``
      object's size, and lines of an object clipped until the next commit point. There it
      at the bottom stay in the buffers.            discards the decoded lines and the rest of
                                                    an unfinished object.
C2    Line tags alone cannot realign after a late   Samples carry their window line. At each      Bench run ``realign``
      or short line.                                line start the scaler abandons lines that
                                                    the video has passed.
C3    A pixel reset during a palette write hangs    The request is held in ``clk_axil`` until     Bench runs ``reset_pix`` and
      the register interface.                       acknowledged and served again after a pixel   ``reset_axil``
                                                    reset. No palette write is accepted from the
                                                    third ``clk_axil`` edge of a pixel reset. A
                                                    register reset cancels it.
C4    Skew between the ``clk_pix`` and ``clk_axil`` A maximum port-to-port skew is stated in the  Timing sign-off in ``func``
      ports is not constrained.                     integration notes and added to the setup and
                                                    hold uncertainty between the two clocks.
C5    A pixel reset between objects discards the    An in-object bit in ``clk_fab``, reset only   Bench run ``reset_pix``
      next complete object.                         by ``rst_fab_n``, decides whether beats are
                                                    discarded after a pixel reset.
C6    Palette writes in vertical blanking miss the  A palette write before the first window       Bench run ``palette``
      first pixels of the next frame.               line of a frame rebuilds that line.
===== ============================================= ============================================= ==============================

Changes after the review
========================

The changes to the plan made since the review are given in the following table, each with the case that asked for it.

============================================= ============================================= ==============================
Case                                          Change                                        Covered by
============================================= ============================================= ==============================
A via stack from the M2 rails to the M6 and   M5 straps between the rails and the M6        The grid check of the placed
M7 straps could not be dropped under every    straps, as in the kit's own grid              database and the IR analysis
M6 strap, and rails stayed unconnected.
A palette write just before the first window  The sequencer leaves a line as soon as the    Bench runs ``palette`` and
line cost the second line as well, because    blender reports its underflow                 ``reset_min``
the first was rebuilt until its end.
A palette write answered a few cycles before  The FIFO is emptied in the cycle of the       Bench runs ``palette`` (seeds
the first window pixel left the first line's  write, the samples still in flight are        1 to 200) and ``reset_min``
first samples in the old colours (bench run   dropped, and the interval ends at the first
``palette``, seeds 55, 59 and 86).            sample the blender takes
The plan's phase bit between ``clk_axil`` and Not built: only levels, four-phase            Bench run ``phase``
``clk_pix`` serves single-cycle strobes, of   handshakes and toggles cross, so no strobe
which the design has none.                    needs it
The AXI4-Lite readies and valids fell only at ``s_axil_awready``, ``s_axil_wready``,        The testbench's AXI4-Lite
the first ``clk_axil`` edge after             ``s_axil_bvalid``, ``s_axil_arready`` and     check at reset assertion
``rst_axil_n`` was asserted, so a transfer    ``s_axil_rvalid`` are gated with the register
could complete in the rest of that cycle and  domain's reset synchronizer, which clears at
be lost by the slave.                         once, as ``s_axis_tready`` already is
============================================= ============================================= ==============================

Findings of the review of release 1.0
=====================================

The release 1.0 review's findings, carried into release 1.1, are given in the following table.

===== ============================================= ============================================= ==============================
No.   Finding                                       Change                                        Covered by
===== ============================================= ============================================= ==============================
B1    The shift view holds ``scan_en`` at its port, The release 1.1 view holds ``scan_en`` on the ``make check-shift-view``: on
      so OpenSTA passes no clock through the clock  scan flip-flops' SE pins and leaves the       run 015's layout, 7,134
      gates, and integration's flat shift timing    gates free (integration notes, Shift          unclocked registers with
      leaves every register behind a gate           constraints of release 1.1)                   release 1.0's view and none
      unclocked.                                                                                  with release 1.1's; on run
                                                                                                  017's layout, none of 8,323
                                                                                                  (and on runs 019 and 023's);
                                                                                                  its self-test on the old form
B2    The specification and records said that the   The specification (Repair and ECO) and record The specification's text, read
      release ECO stage keeps a round only if the   014 now give the rule as the stage applies    against ``flow/eco.tcl``;
      block is no worse, and left out that it       it; ECO 1's stage keeps a round only if the   ECO 1's stage logs (records
      reroutes every net ending on a routing-cell   misses fall, or stay equal with no worst      016 and 017)
      edge.                                         slack lower
B3    The README's shift setup figure is the stream The README gives the worst shift path, the    README, release 1.0's targets
      FIFO's crossing bound, shift hold at TT is    bound's reason, 13.7 ps, the drop against     table (run 015's sign-off
      13.7 ps, the IR figure lacks 0.63 V, and the  0.63 V, and what the DRC and LVS checks       report)
      DRC and LVS rows overstate what was judged.   judged and left out
B4    ``reset_min`` at seeds 3 and 18 ran only as   Both run as runs of their own beside the      Bench runs ``+test=reset_min
      reseeded trials, which cannot replay the      reseeded trials                               +seed=3`` and ``+seed=18``
      failures.
B5    The argument for mutant 15 leaves out that    The testbench document states the hazard;     Assertion ``reset_asserts``
      ``u_fab_reset_pix.stage2`` would take its     release 1.1 asserts that each reset           (release 1.1 bench runs);
      reset from a possibly metastable first stage. synchronizer's output falls with its input,   mutants 91 and 111 read for
                                                    before the next clock edge                    the same kind of hazard
===== ============================================= ============================================= ==============================
