=============================================
Run 017: ECO 1 closed on release 1.0's layout
=============================================

Run 017 is ECO 1 (release 1.1) built by ``make eco1-final`` and ``make eco1-signoff RECORD=1`` (``CPU_LIST=0-7``,
eight threads) at commit fb0fbcf, in the repository's main checkout. The build folder was a copy of run 015's, in
which make found every stage of release 1.0 up to date, so the ECO started from release 1.0's final database as
``make`` rebuilds it. It is not a run from an empty folder. The ECO's views were then copied into views/eco1 by
``make eco1-views-commit`` and committed (02ec2a8), and the ``rebuilt`` check was run again with ``--only``.

ECO 1's layout is closed. The sign-off ended SIGNOFF FAIL with 29 checks passed and one failed, ``rebuilt``, because
views/eco1 did not yet exist; with the views committed, ``rebuilt`` passed (16 of 16 items). Setup, hold, slew,
frozen, goals, equivalence, gate-level simulation, bench, coverage, mutants, IR, DRC, LVS and every own check passed.
Release 1.1 is not signed off by this run: the work statement asks for one ``make signoff`` from an empty folder at
one commit, and ``--release`` runs of both configurations, and those are not made yet.

Two trials of the stage
=======================

Two runs of ``make eco1-final`` at commit 9c366a7 and with its stitching changed came before this one, on the same
build. Their findings decided the two changes of commit fb0fbcf.

* At 9c366a7 the routed patch met setup (+1.4 ps at SS) but missed hold on four scan links (-11.1 ps at FF) and slew
  on seven pins (415 ps against 320). The stitching had put each new flip-flop into the link of its domain's chains
  that its detour lengthened least, among chains shorter than the domain's longest. The chains near the new
  registers were full, so ``u_position.window_output_line[9]`` went 292.9 um away into chain 9, and
  ``window_output_line[6]`` 246.8 um into chain 8. All seven slew misses sat on those two links, and the hold misses
  on links whose ends hung on different leaves. The repair round, with the release flow's 10 ps margins, cloned a
  buffer of the pixel reset's fan-out and buffered its slew, and setup fell to -18.1 ps (15 misses); the round was
  rolled back.
* With the stitching by clock leaf (below) the routed patch met everything but one hold path at FF, the new
  crossing from ``u_blend.underflow_line[10]`` (``clk_pix``) into ``u_regs.underflow_first[10]`` (``clk_axil``),
  -3.6 ps. Its round, still with 10 ps margins, swapped the VT of eight release gates to lift release paths over
  10 ps of setup slack and put 30 hold buffers on release paths with less than 10 ps of hold slack, to repair that
  one miss. The round was stopped before its routing.

Commit fb0fbcf therefore stitches a new flip-flop between two flip-flops of the clock leaf that clocks it, which
launches and captures a link on one clock net and keeps the chain order of the specification (Scan and test), with
chains up to the specification's 700 flip-flops; and it repairs to 0 ps of setup and 4 ps of hold, below release
1.0's worst slacks (+8.6 ps and +7.4 ps in run 015), so that a round changes only what misses (Specification,
Functional ECO 1).

Stage
=====

The stage's own figures, from ``build/eco1/backend/eco1_summary.txt`` and the logs of its three steps::

    eco1: 49 registers added, 32 registers with new D logic
    eco1: 2579 cone cells are release logic or buffers of it, 393 copied; 222 nets taken from release gates of the same function
    eco1: 27 release nets drive their new loads through a buffer
    eco1: clk_pix has 14 free leaves of up to 15 registers
    eco1: clk_axil has 8 free leaves of up to 15 registers
    eco1: chains take up to 700 flops
    eco1: 475 cells added (49 registers), 190 removed, 475 nets created, 190 removed, 786 nets touched
    eco1: legalization moved new cells 0.75 um on average, 3.79 um at most, 0 over 10 um; 0 release cells moved

    step     added  resized  removed  rerouted   DRC  slow setup  slow hold  fast setup  fast hold  misses
    routed       -        -        -       808     0         3.5       11.5       204.2       -3.6  0/1/0/0
    1            1        0        0        23     0         3.5       11.5       203.6        3.8  0/0/0/0

    final.odb is eco1_round1.odb.

All 49 new flip-flops went into links of rank 0, between two flip-flops of their own leaf, with detours of 0 to 84
um. The chains of ``clk_pix`` now hold 571 to 583 flip-flops, and chain 12 of ``clk_axil`` 478, where all 25 new
register-block flip-flops went; ``make check-scan`` counts 1,182 shift cycles over the 16 chains, against 1,160. The
round inserted one hold buffer on the new crossing and nothing else; the stage took 40 minutes.

Sign-off
========

The verdict lines of the sign-off run and the lines of the own checks are in runs/017-eco1-excerpt.txt. The run
wrote its 15 figures to runs/signoff.csv under ``spu_eco1``, committed with the views.

=============================== ===============================================================================
Item                            Result
=============================== ===============================================================================
Setup, ``func``                 +3.5 ps SS (``u_blend.sof_1`` to ``u_position.realign_line[8]``), +144.9 TT,
                                +203.6 FF
Hold, ``func``                  +11.6 ps SS, +13.2 TT, +3.8 FF (the new crossing, after its hold buffer)
Shift                           setup as release 1.0 (the stream FIFO's 930 ps bound); hold +11.6 SS, +13.2 TT,
                                +7.4 FF
Slew, capacitance               0 pins over in either mode; worst slew 315.4 ps at SS (limit 320)
Goals                           cells added 476 (at most 6,520), resized 0 (at most 300), nets rerouted 1,688 by
                                sign-off's count (at most 11,100)
Frozen                          ports, pins, pin order, outline, placement and clock tree: 0 changes beyond the
                                190 swept gates and 49 new flip-flops that the table lists
Equivalence                     8,316 of 8,316 registers and 76 of 76 outputs of the final netlist proved equal
                                to the patched synthesized netlist; ``rtl`` PASS
Bench, gate level               bench 17 of 17 items (12 runs, ``underflow_pos`` among them); gatesim 24 of 24
Coverage, mutants               99.9% of lines and 98.6% of branches; 96.7% of mutants caught, 90% in control
IR, DRC, LVS                    2.21% VDD, 2.11% VSS of 0.7 V; DRC 258 rules judged, as for release 1.0; LVS 0
                                opens and 0 shorts over 57,453 nets
=============================== ===============================================================================

Release run
===========

With the views committed and the working tree clean at commit 02ec2a8, ``signoff run signoff/spu_eco1.toml
--release`` on the same build ended **SIGNOFF PASS** (31 passed; antenna, levels and faults not applicable), with
``rebuilt`` 16 of 16 and ``record`` 17 of 17 against the figures committed in runs/signoff.csv. Its verdict lines are
at the end of the excerpt. This is a release run on a copied build folder, not the one-commit run from an empty folder
that signs release 1.1 off. Release 1.0's own release run, ``signoff run signoff/spu.toml --release`` on the same
build at commit 5c9cd56, ended SIGNOFF PASS (30 passed; frozen, antenna, levels and faults not applicable), so the
head of main still meets release 1.0's bars on its layout.

Own checks
==========

``make eco1-signoff`` then ran the project's checks of the ECO's layout; every one passed, and the shift-view
self-test failed on its bad input, as it must.

=============================== ===============================================================================
Check                           Result
=============================== ===============================================================================
Stack proof                     STACK PASS on final.odb and final.gds
Clock-tree slew and skew        CLOCKS PASS in both modes at SS, TT and FF
SLVT share                      VT PASS, 2.92% of 57,137 cells
Utilization                     UTIL PASS, 56.74% over the L
Scan shift                      SCAN PASS, 16 chains, 8,302 flip-flops, 1,182 shift cycles
Four-state reset                XCHECK PASS
Shift view (release 1.1's SDC)  SHIFT VIEW PASS at SS and FF, 8,323 registers, every one clocked, 8,302 scan
                                inputs timed; worst hold +10.09 ps SS, +6.32 ps FF
Hold buffers                    HOLD PASS, 1,767, each in one class (one added by ECO 1)
LEF abstract, timing models     ABSTRACT PASS; MODEL PASS in both modes at SS, TT and FF
=============================== ===============================================================================

Before and after
================

The figures against release 1.0 (run 015) are in runs/017-eco1-figures.txt, written by ``eco/compare_figures.py``
from both sign-off reports and both hold-buffer reports. In short: 286 more placed cells (476 added, 190 removed) and
36.7 um2 more cell area; setup at SS from +8.6 to +3.5 ps, hold at FF from +7.4 to +3.8 ps; clock skew (136.5 ps),
latency, port skew, IR drop (2.21%) and hold buffers (1,767) as in release 1.0; power at TT 42.50 mW against 42.41.
The layout picture runs/eco1-layout.png marks the 476 added cells in red, around the register block and the
position unit.

Faults of the run
=================

* ``eco/frozen_except.py`` looked for the end of the except list at the first ``]``, which the listed names hold, and
  wrote a second list into the table. The file was restored from the repository and the script mended
  (commit c8d0565); the list it then wrote is the committed one, unchanged.
* Each inner make of the views and checks in the ECO's folder ran the flow's netlist, scan, floorplan, grid and
  placement stages on the patched netlist again (about five minutes each time) and wrote the timing models again,
  which made ``make eco1-views-commit`` take 23 minutes. The ECO's database and views do not read those stages'
  results, and the views came out equal (``rebuilt`` 16 of 16). The cause in the make rules is not yet traced.

What is open
============

* Release 1.1 needs the one-commit ``make signoff`` from an empty folder and both ``--release`` runs on that build.
* The run was made in the main checkout on a copied build folder.
