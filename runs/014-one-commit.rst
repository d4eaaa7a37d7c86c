======================================================
Run 014: closure at one commit, every own check passes
======================================================

Run 014 is ``make signoff CPU_LIST=0-7 THREADS=8`` at commit f7165b4, in a fresh clone with an empty build folder:
every stage from synthesis to the views, the whole sign-off run with ``--record``, the project's own layout and view
checks and each check's self-test. It took 115 minutes. The sign-off ended SIGNOFF PASS, every own check passed and
every self-test failed on its bad input, as it must, so ``make signoff`` ended with exit status 0.

Against run 013 (record 013), commit f7165b4 carries three changes:

- the clock-tree stage hangs the last stage of each reset synchronizer on the tree net above its leaf buffer and
  balancing stages (specification, Clock trees, step 4);
- the electrical repair after global placement works to 20% inside the slew and load limits (specification,
  Repair and ECO);
- the ECO stage judges each round on its extraction and rolls back a round that leaves more slew and load misses or
  a worst slack both lower than before and below zero, or whose repair stops on an error. (Corrected text: this
  record first said that a round which leaves the block worse is rolled back. The rule keeps a round that lowers a
  positive worst slack with the same misses, as the specification, section Repair and ECO, now says.)

It also adds the compressed final netlist to the views and names the design commit in each view's header.

Clock trees
===========

The seven last stages moved ahead of their loads, in the placement estimate::

    cts: u_pix_reset.stage2$_DFF_PN0_ hung on clknet_3_5_0_clk_pix_regs, clock arrival 354.4 ps, was 483.3 ps
    cts: u_fab_reset_pix.stage2$_DFF_PN0_ hung on clknet_3_5_0_clk_pix_regs, clock arrival 353.1 ps, was 481.5 ps
    cts: u_axil_reset.stage2$_DFF_PN0_ hung on clknet_3_6_0_clk_axil_regs, ...

No clock driver was over the 65 ps estimate at which the stage sizes drivers up, so none was sized up. On the final
layout the project's clock-tree report (``make check-clock-tree``) gave the figures in the following table, the same
in both modes.

========= ===================== ================================ ==================================
Clock     Worst slew SS/TT/FF   Register skew at SS              Reset synchronizer last stages
========= ===================== ================================ ==================================
clk_pix   78.1 / 72.9 / 74.5 ps 48.9 ps                          98.8 to 99.4 ps ahead
clk_axil  53.7 / 44.8 / 42.2 ps 25.6 ps                          39.4 to 39.5 ps ahead
clk_fab   67.3 / 59.1 / 57.8 ps 17.4 ps                          5.6 ps ahead
========= ===================== ================================ ==================================

The worst slew, 78.1 ps at SS against the 80 ps limit, is at the input of a level-4 buffer of
``u_position.active_clk``, the gated tree that missed the limit in run 012. The register skew leaves the reset
synchronizers' last stages out; the sign-off's clock skew figure, which includes them, is 136.6 ps (38.2 ps in run
012). In the ``shift`` mode the sign-off counts those stages among the port registers (their clear pins come from the
reset ports), at most 117.2 ps from the mean against the 500 ps allowed.

Timing through the stages
=========================

The worst slacks of each stage are given in the following table, in ps.

=================================== ========== ========== ========== ==========
Stage                               SS setup   SS hold    FF setup   FF hold
=================================== ========== ========== ========== ==========
Tree, after repair (estimate)       -3.7       +3.5       +277.8     +3.2
Global route, after repair          +8.5       +13.5      +205.9     +9.6
ECO, before repair (extracted)      +0.1       +0.8       +185.0     -1.5
ECO, after round 1, kept            +8.6       +11.3      +205.7     +7.4
=================================== ========== ========== ========== ==========

The routed database had five slew misses, at most 321.6 ps against 320 ps. ECO round 1 added 131 cells (one slew
buffer and 130 hold buffers), rerouted 291 nets, ended with no DRC marker and no slew or load miss, and was kept; no
second round was needed. The ECO stage took 19.8 minutes.

Worst paths
===========

The worst paths of the final layout (``make report-worst-paths``) are given in the following table. The worst setup
paths of ``clk_pix`` still start at the pixel reset synchronizer: its last stage now launches about 61 ps ahead of the
capture registers, but the reset's fan-out to the line buffer's held words runs through 19 cells, a third of the
delay in wires. The worst hold paths at FF are scan links and crossings limited by clock skew, at the repair's margin.

========== ====== ======== ====================================================== ======================================================
Mode       Check  Slack    Startpoint                                             Endpoint
========== ====== ======== ====================================================== ======================================================
func SS    setup  +8.6     ``u_pix_reset.stage2/QN``                              ``u_line_buf.g_sram[0].held_word[126]/D``
func SS    setup  +10.8    ``u_pix_reset.stage2/QN``                              ``u_line_buf.g_sram[0].held_word[118]/D``
func SS    setup  +11.9    ``u_pix_reset.stage2/QN``                              ``u_line_buf.g_sram[0].held_word[116]/D``
func SS    setup  +13.1    ``u_pix_reset.stage2/QN``                              ``u_hscale1.product[0][49]/D``
func SS    setup  +13.4    ``u_pix_reset.stage2/QN``                              ``u_hscale1.product[0][50]/D``
func SS    setup  +388.9   ``u_palette.palette_ack/QN``                           ``u_regs.read_ready/D`` (``clk_axil``)
func SS    setup  +99.9    ``u_fab_reset.stage2/QN``                              ``s_axis_tready`` (``clk_fab``)
func FF    hold   +7.4     ``u_stream_fifo.g_entry[3].entry_word[25]/QN``         ``u_stream_fifo.g_entry[5].entry_word[15]/SI``
func FF    hold   +9.5     ``u_blend.cb_high_5[13]/QN``                           ``u_parser.step_table[59]/SI``
func FF    hold   +9.8     ``u_coef.g_phase[21].g_tap[1].entry[5]/QN``            ``u_coef.g_phase[28].g_tap[1].entry[4]/SI``
========== ====== ======== ====================================================== ======================================================

Hold buffers
============

The hold buffers of the final layout by class (``make report-hold-buffers``, FF, ``func``) are given in the following
table, beside run 012's.

=========================== ========= =========
Class                       Run 012   Run 014
=========================== ========= =========
SRAM input                  3         26
Scan link                   550       589
Gated/free branch           162       282
clk_pix/clk_axil crossing   715       587
Other                       264       282
Total                       1,694     1,766
=========================== ========= =========

Sign-off
========

The whole run passed every check that applies, in both modes at SS, TT and FF, and wrote runs/signoff.csv. Every
check's line and excerpts of the timing, clock, IR, DRC and LVS items are in 014-signoff-excerpt.txt
(``scripts/signoff_excerpt.py``)::

    SIGNOFF PASS spu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of its report are given in the following table.

=============================== ==================================================================
Figure                          Value
=============================== ==================================================================
Setup, ``func``, SS / TT / FF   +8.6 / +147.3 / +205.7 ps
Hold, ``func``, SS / TT / FF    +11.1 / +13.7 / +7.4 ps
Setup, ``shift``, SS            +698.5 ps
Hold, ``shift``, SS / TT / FF   +11.1 / +13.5 / +7.4 ps
Clock skew, latency, port skew  136.6 ps, 444.7 ps, 117.2 ps (``shift``; ``func`` at most 45.0 ps)
Static IR drop                  2.21% (15.5 mV) VDD, 2.11% (14.8 mV) VSS
Power (TT, bench workload)      42.4 mW, 32.8 mW of it in the SRAMs, 5.3 mW in the clock network
Cells placed, cell area         56,853, 8,221.7 um2 (SRAMs 7,724.6 um2)
Mutants                         96.7% overall, 90% in control logic
=============================== ==================================================================

Own checks
==========

Every own check passed on the final layout, and every self-test failed on its bad input.

=============================== ======= ==========================================================================
Check                           Result  Figure
=============================== ======= ==========================================================================
Stack, database and GDS         PASS    No shape on M8, M9, V7 or V8
Clock tree, SS, TT and FF       PASS    Worst clock-path slew 78.1 ps (SS), 72.9 ps (TT), 74.5 ps (FF)
SLVT share                      PASS    2.94% of 56,851 cells
Utilization                     PASS    56.61% over the L
Scan shift                      PASS    16 chains, 8,253 flops, 1,160 shift cycles
Reset four-state check          PASS    10 control outputs known in each of 200 cycles
Grid report                     PASS    IR 2.21% beside the strap shares (M6 23.03%, M7 23.71%)
Hold buffers, worst paths       PASS    Tables above
LEF abstract                    PASS    L with the notch free, pins on the left and bottom edges
Timing models, SS, TT and FF    PASS    Within 0.001 ps of flat timing, both modes
=============================== ======= ==========================================================================

Views
=====

``make views-commit`` in the run's clone ran the view checks again (both passed) and copied the LEF, the twelve
Liberty models, the two SDC files and the compressed netlist into views/, each naming design commit f7165b4. They are
committed with ``[[rebuilt]]`` entries in signoff/spu.toml.

A trial that was not adopted
============================

The reset's fan-out is the limiting path. A buffer tree by bisection for every data net over 200 loads (at most 16
loads a buffer, script 014-fanout-tree-trial.tcl) was tried in a separate build at the sources of f7165b4 with that
script added ahead of the placement repair, in which every stage from synthesis to global route ran; its global
placement equalled run 014's. It took the reset paths off the worst list, but global route ended at +5.4 ps setup
(``u_gfx_fifo.read_pointer[1]`` into ``u_scale_ctrl.line_number[6]``) and +1.7 ps hold at FF, against +8.5 and +9.6 ps
here, and the tree and global-route stages added 1,674 hold buffers against 664. It is not in the flow.
