============================================
Run 016: ECO 1 on release 1.0's final layout
============================================

Run 016 is ECO 1 (release 1.1) built by ``make eco1-views CPU_LIST=7-14`` at commit 8accf33, followed by the sign-off
run of ``signoff/spu_eco1.toml`` (the command of ``make eco1-signoff-run``, with ``--record``) and the project's own
checks of the ECO's layout, in the repository's main checkout. The build folder was a copy of run 015's, in which
``make final gds`` at that commit found every stage of release 1.0 up to date, so the ECO started from release 1.0's
final database as ``make`` rebuilds it. It is not a run from an empty folder.

ECO 1 is not closed. The sign-off ended SIGNOFF FAIL (25 passed; failed gatesim, equiv, slack, electrical, rebuilt):
setup misses 7.6 ps at SS, hold misses 17.2 ps at FF, five pins exceed the 320 ps slew limit at SS, no ECO views are
committed yet, and the equivalence and gate-level checks read a wrong synthesized netlist (see Faults of the run).
Run again on the patched netlist, ``equiv`` passed (6 of 6 items) and ``gatesim`` passed (24 of 24 items), so the patch, the reused release logic and the
sweep implement the patched RTL; ``rtl`` had passed in the run itself (final netlist against the patched RTL). Frozen,
goals (cells added 475, resized 0 and nets rerouted 1,735 by sign-off's count, against the stage's 809, each within
twice its estimate), DRC, LVS, IR, routing, clocks,
bench, coverage and mutants passed.

Stage
=====

The stage's own figures, from ``build/eco1/backend/eco1_summary.txt`` and the logs of its three steps::

    eco1_match: 34191 of 52068 new nets match an old gate output; 39772 old gate outputs offered
    eco1: 49 registers added, 32 registers with new D logic
    eco1: 2579 cone cells are release logic or buffers of it, 393 copied; 222 nets taken from release gates of the same function
    eco1: 27 release nets drive their new loads through a buffer
    eco1: 475 cells added (49 registers), 190 removed, 475 nets created, 190 removed, 787 nets touched
    eco1: legalization moved new cells 1.32 um on average, 4.75 um at most, 0 over 10 um; 0 release cells moved
    eco1: place and route, 809 nets rerouted, 0 DRC

    step     added  resized  removed  rerouted   DRC  slow setup  slow hold  fast setup  fast hold  misses
    routed       -        -        -       809     0        -7.6        1.4       195.6      -17.2  5/10/5/0
    1           69        2        0       153     0       -30.4       11.4       182.6        3.5  22/0/0/0

    Rolled back: round 1, worse than its start. final.odb is eco1_routed.odb.

Misses are setup, hold, slew and load violators over both corners. Round 1 cleared the hold and slew misses with 69
buffers and left 22 setup misses, against 20 misses in all before it, so the stage's rule rolled it back and the final
database is the routed patch. The 49 new flip-flops hang on 14 leaves of ``clk_pix`` and 8 of ``clk_axil`` and were
stitched into the chains next to their nearest chain neighbours. The stage took 22.8 minutes for its repair step
after 21 minutes of placement and routing.

Causes
======

The setup misses are release 1.0's limiting paths, the pixel reset's fan-out from ``u_pix_reset.stage2`` to the line
buffer's held words (+8.6 ps in run 015). The routed patch put one new load on the output of the INVx13 ``_59392_`` on
those paths, a cone gate of the new registers' reset term taken from a release gate of the same function. That net's
capacitance rose from 4.5 to 15.5 fF and the inverter's delay from 117.0 to 125.8 ps at SS, and the paths lost 16.2
ps. Round 1's repair and rerouting then moved the worst of them to ``u_line_buf.g_sram[2]`` at -30.4 ps. A release
gate of the right function was chosen without regard to its slack or distance, and the reset tree's buffers, which
carry the same function nearer the new cells, exist only in the database, not in the synthesized netlist that the
matching reads.

The hold misses at FF are the new registers' own paths: ``u_blend.underflow_line`` (``clk_pix``) into
``u_regs.underflow_first`` (``clk_axil``), at -17.2 ps, and the new scan links from the new flip-flops, at -8.7 ps in
``shift``. Round 1 repaired them.

Sign-off
========

The verdict lines of the sign-off run (``build/signoff/spu_eco1.log``) and of the checks run again are kept in
runs/016-eco1-excerpt.txt. The run wrote its figures to runs/signoff.csv under ``spu_eco1``. They were not committed,
since the ECO is not signed off.

Faults of the run
=================

Two faults of ``eco/eco1.mk`` showed in this run, and both are mended after commit 8accf33.

* The inner make that writes the ECO's views ran without the patched RTL list, found the synthesis stamp changed, and
  wrote release 1.0's netlist over ``build/eco1/flow/synth.v`` at 11:40, after the ECO stage had read the patched one.
  The sign-off's ``files.synth`` was therefore release 1.0's netlist, so ``equiv`` found the 48 new registers without a
  partner and 25 bits of ``rdata_q`` different, and ``gatesim`` and ``rtl`` ran on the wrong netlist as well. The ECO's
  database, its netlist and its views come from the patched netlist. The inner make now takes the patched RTL list
  and treats the synthesized netlist as made.
* GNU make passes no ``-o`` to a recursive make, so the self-test of ``make check-shift-view`` started to rebuild the
  whole flow in the ECO's folder, and it was stopped. Its SELFTEST PASS line in that log comes from the stopped make
  and is not a result. The self-test now passes ``-o`` itself, and run so it failed on its bad input, as it must.

Own checks
==========

The project's checks of the ECO's layout gave the lines below (``make`` targets in the ECO's folder, 11:55 to 12:20).

=============================== ===============================================================================
Check                           Result
=============================== ===============================================================================
Stack proof                     STACK PASS on final.odb and final.gds
Clock-tree slew and skew        CLOCKS PASS in both modes at SS, TT and FF; worst slew 78.8 ps at SS on
                                ``u_position.active_clk`` (limit 80), ``clk_pix`` register skew 48.4 ps
SLVT share                      VT PASS, 2.92% of 57,136 cells
Utilization                     UTIL PASS, 56.74% over the L
Scan shift                      SCAN PASS, 16 chains, 8,302 flip-flops, 1,164 shift cycles
Four-state reset                XCHECK PASS
Shift view (release 1.1's SDC)  SHIFT VIEW PASS at SS and FF, 8,323 registers, every one clocked
Shift view self-test            SELFTEST PASS when run again with the mended rule (7,134 of 8,323 registers
                                unclocked with release 1.0's form of the view)
Hold buffers                    HOLD PASS, 1,766, each in one class (none added by ECO 1)
=============================== ===============================================================================

Before and after
================

The figures against release 1.0 (run 015) are in runs/016-eco1-figures.txt, written by ``eco/compare_figures.py``
from both sign-off reports and both hold-buffer reports. In short, 285 more placed cells (475 added, 190 removed) and
36.7 um2 more cell area, setup at SS from +8.6 to -7.6 ps, hold at FF from +7.4 to -17.2 ps, and clock skew, latency,
IR drop (2.21%), power (42.49 mW) and hold buffers (1,766) as in release 1.0.

What is open
============

* Setup at SS (-7.6 ps), hold at FF (-17.2 ps) and five slew misses at SS, so ECO 1 is not signed off. The next
  attempt connects each new load on a release net to the nearest driver of the same function with slack to spare,
  including the database's buffers, and repairs hold without degrading setup on the reset fan-out.
* ``equiv`` and ``gatesim`` passed on the patched netlist only when run again after the run, with ``--only``.
* The run was made in the main checkout on a copied build folder, not from an empty one.
* After run 016, a trial of the stage outside make (first patched netlist, 37 new registers, without the simulated
  matching) grouped every new load on a release net behind one buffer placed at the release driver. Its routed patch
  missed setup by 3.3 ps, and its first repair round left no miss (slow setup +3.5 ps, fast hold +7.8 ps; 1,280
  cells added, 2,364 nets rerouted). That grouping is committed in ``eco/eco1_netlist.tcl`` after this record and has
  not yet run on the current patched netlist, through make, or through sign-off.

