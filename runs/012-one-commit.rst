=====================================================
Run 012: one commit from an empty folder to sign-off
=====================================================

Run 012 is ``make signoff CPU_LIST=0-7 THREADS=8`` at commit d8ea7b6, in a fresh clone beside the main checkout
with an empty build folder. Every stage ran from synthesis to the views at that commit, then the whole sign-off run
with ``--record``, the project's layout and view checks and the self-tests. The run took 103 minutes: 3 to the
placed database, 8 for the clock trees, 5 for global route, 25 for detailed route, 18 for the ECO, 7 for the GDS
and views, 21 for the sign-off run and 16 for the checks and self-tests (from the files' times).

It differs from run 011 in the RTL (commits eb3968d and be56de4), the clock-tree stage, the clock-path slew limit of
80 ps in both modes, the incremental ECO, and the hold-buffer, worst-path and view reports.

The sign-off run ended SIGNOFF PASS, and two of the project's own checks failed (section Own checks), so ``make
signoff`` ended with an error. Commit 79c9119 addresses both causes; run 013 built it and stopped in the ECO stage (record 013).

Clock trees
===========

Every ICG took a larger size than ICGx1 (186 of 186). The early register groups got BUFx2 stages in three rounds, and
the spread of ``clk_pix`` register arrivals in the placement estimate fell from 132 ps to 34 ps::

    cts: clk_pix round 0, 169 groups, 5719 registers from 336.5 to 468.0 ps, target 427.3 ps, 436 stages ahead of 148 groups
    cts: clk_pix round 1, 169 groups, 5719 registers from 416.9 to 477.4 ps, target 454.3 ps, 93 stages ahead of 79 groups
    cts: clk_pix round 2, 169 groups, 5719 registers from 443.9 to 477.4 ps, target 463.4 ps, 71 stages ahead of 71 groups

In the tree stage's estimate each SRAM leads the registers of its leaf by 95 to 113 ps, with 67 to 241 ps of setup
slack left at its inputs. The
figures of the project's clock-tree report on the final layout are given in the following table, against run 011.

===================================== ============ ============
Figure (SS, ``func``)                 Run 011      Run 012
===================================== ============ ============
``clk_pix`` register skew             124.0 ps     42.4 ps
``clk_pix`` skew with the SRAMs       138.2 ps     146.9 ps
``clk_pix`` mean insertion            362.2 ps     457.1 ps
``clk_axil`` register skew            34.8 ps      26.5 ps
``clk_fab`` register skew             15.9 ps      17.3 ps
Worst clock-path slew                 101.1 ps     83.7 ps
Sign-off clock skew (``clocks``)      124.0 ps     38.2 ps
===================================== ============ ============

The skew with the SRAMs is their intended lead. The insertion delay grew by 95 ps, and the clock network's power
with it, so the block's power rose from 40.9 to 42.2 mW.

Hold buffers
============

The hold buffers of both final layouts by class (``make report-hold-buffers``, FF, ``func``) are given in the
following table. A buffer's class is that of the worst hold path through it.

=========================== ========= =========
Class                       Run 011   Run 012
=========================== ========= =========
SRAM input                  1,892     3
Scan link                   407       550
Gated/free branch           272       162
clk_pix/clk_axil crossing   568       715
Other                       179       264
Total                       3,318     1,694
=========================== ========= =========

The tree stage added 1,360, global route 228 and the ECO 106. Run 011's tree-stage count in the README (1,895) came
from the resizer's log line, while run 011's database holds 3,086 buffers from that stage. The SRAM lead removed the
largest class. The largest class is now ``clk_axil`` launching into ``clk_pix`` (642 buffers), the next one to
reduce.

Routing and ECO
===============

Global routing used 20.7% of the resources with no overflow. Detailed routing converged in 25 minutes, with 17,368,
3,084, 2,300, 184, 17, 12, 9, 9 and 0 markers after its iterations. The ECO stage ran one round::

    eco: routed database, slow setup 9.8 hold 7.8, fast setup 219.4 hold 2.2 ps, 9 slew or load violators
    eco: round 1: 114 cells added, 1 resized, 0 removed
    eco: round 1: wires of 224 nets with changed pins and 26 nets ending on gcell edges removed
    eco: round 1: 250 nets rerouted (0 for DRT-1231), 0 DRC, slow setup 16.9 hold 10.4, fast setup 227.8 hold 7.6 ps, 0 slew or load violators, 16.4 min

The worst slacks of each stage are given in the following table, in ps.

=================================== ========== ========== ========== ==========
Stage                               SS setup   SS hold    FF setup   FF hold
=================================== ========== ========== ========== ==========
Tree, after repair (estimate)       +4.8       +14.2      +257.5     +6.1
Global route, after repair          -0.7       +10.5      +232.8     +9.5
ECO, before repair (extracted)      +9.8       +7.8       +219.4     +2.2
ECO, after one round                +16.9      +10.4      +227.8     +7.6
=================================== ========== ========== ========== ==========

Worst paths
===========

The worst paths of the final layout (``make report-worst-paths``) are given in the following table. Every worst
setup path of ``clk_pix`` starts at the pixel reset synchronizer and runs 14 or 15 cells into the tap window and the
horizontal filter, with the capture clock 58 to 61 ps ahead of the launch. Every worst hold path at FF is limited by
clock skew on a scan link or a crossing into ``clk_axil``, at the hold margin of the repair.

========== ====== ======== ================================================ ================================================
Mode       Check  Slack    Startpoint                                       Endpoint
========== ====== ======== ================================================ ================================================
func SS    setup  +16.9    ``u_pix_reset.stage2/QN``                        ``u_tap_window0.word[114]/D``
func SS    setup  +17.1    ``u_pix_reset.stage2/QN``                        ``u_tap_window0.word[123]/D``
func SS    setup  +17.4    ``u_pix_reset.stage2/QN``                        ``u_tap_window0.word[115]/D``
func SS    setup  +17.7    ``u_pix_reset.stage2/QN``                        ``u_hscale0.product[1][18]/D``
func SS    setup  +19.2    ``u_pix_reset.stage2/QN``                        ``u_tap_window0.word[121]/D``
func SS    setup  +365.0   ``u_palette.palette_ack/QN``                     ``u_regs.read_ready/D`` (``clk_axil``)
func SS    setup  +108.8   ``u_fab_reset.stage2/QN``                        ``s_axis_tready`` (``clk_fab``)
func FF    hold   +7.6     ``u_line_buf.g_sram[1].held_word[105]/QN``       ``u_expander.g_entry[5].entry_bundle[13]/SI``
func FF    hold   +9.6     ``u_coef.g_phase[23].g_tap[0].entry[3]/QN``      ``u_coef.g_phase[19].g_tap[0].entry[7]/SI``
func FF    hold   +9.5     ``u_stream_fifo.g_entry[7].entry_word[96]/QN``   ``u_stream_fifo.g_entry[6].entry_word[79]/SI``
shift FF   hold   +8.3     ``vid_in_y[1]``                                  ``u_blend.y_1[1]/D``
========== ====== ======== ================================================ ================================================

The next setup step is the reset fan-out from ``u_pix_reset.stage2`` into the tap window's word register.

Sign-off
========

The whole run passed every check that applies, in both modes at SS, TT and FF, and wrote runs/signoff.csv::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        45 of 45 items passed, 120 s
    PASS  clocks       22 of 22 items passed, 346 s
    PASS  bench        17 of 17 items passed, 391 s
    PASS  ir           2 of 2 items passed, 877 s
    PASS  gatesim      24 of 24 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 1095 s
    PASS  rtl          7 of 7 items passed, 1115 s
    PASS  mutants      2 of 2 items passed, 1261 s
    SIGNOFF PASS spu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of its report are given in the following table.

=============================== ==================================================================
Figure                          Value
=============================== ==================================================================
Setup, ``func``, SS / TT / FF   +16.9 / +161.4 / +227.8 ps
Hold, ``func``, SS / TT / FF    +9.7 / +13.1 / +7.6 ps
Setup, ``shift``, SS            +698.0 ps
Hold, ``shift``, SS / TT / FF   +9.7 / +13.1 / +7.6 ps
Clock skew, latency, port skew  38.2 ps, 428.6 ps, 21.5 ps
Static IR drop                  2.21% (15.5 mV), worst rail
Power (TT, bench workload)      42.2 mW, 32.8 mW of it in the SRAMs, 5.1 mW in the clock network
Cells placed, cell area         55,970, 8,158.2 um2 (SRAMs 7,724.6 um2)
Mutants                         96.7% overall, 90% in control logic
=============================== ==================================================================

Own checks
==========

Every self-test failed on its bad input, as it must. The own checks on the final layout gave the results in the
following table.

=============================== ======= ==========================================================================
Check                           Result  Figure
=============================== ======= ==========================================================================
Stack, database and GDS         PASS    No shape on M8, M9, V7 or V8
Clock tree, TT and FF           PASS    Worst clock-path slew 75.1 ps (TT), 74.9 ps (FF)
Clock tree, SS                  FAIL    Five pins over 80 ps, 80.1 to 83.7 ps, in both modes
SLVT share                      PASS    3.48% of 55,968 cells
Utilization                     PASS    56.38% over the L
Scan shift                      PASS    16 chains, 8,253 flops, 1,160 shift cycles
Reset four-state check          PASS    10 control outputs known in each of 200 cycles
Grid report                     PASS    IR 2.21% beside the strap shares
Hold buffers, worst paths       PASS    Tables above
LEF abstract                    PASS    L with the notch free, pins on the left and bottom edges
Timing models, TT and FF        PASS    Within 6 ps and 2 ps of flat timing
Timing models, SS               FAIL    ``vid_in_cb[5]`` hold 308.4 ps in the model, 314.7 ps flat, in both modes
=============================== ======= ==========================================================================

The pins over the slew limit are the inputs of five of the 16 level-4 buffers of ``u_position.active_clk``, whose
root BUFx12f drives all 16 across a 23 by 30 um box. The placement estimate had given the trees 75 ps at worst. The
clock-tree stage now sizes up any tree buffer or gate whose loads see more than 65 ps in the estimate (commit
79c9119).

The model check drove each input with the constraints' BUFx2 in both timings. A top-level timer takes that cell's
delay into the pin's net as one lumped load, while flat timing sees the net's resistance, which shields part of it.
On ``vid_in_cb[5]``, whose pin net crosses the SRAM columns, that difference reached 6.3 ps against the 6 ps
tolerance. The models are written without the driving cell and with the pin's slew, so the check now drives both
timings the same way (commit 79c9119). On run 012's views it then gives at most 0.001 ps at SS in both modes. The
lumped-load difference is a property of the top level's timer, and the integration notes give it as a margin.

What was not run
================

``signoff run --release`` was not run. The views were not committed, so ``rebuilt`` had nothing to judge.
