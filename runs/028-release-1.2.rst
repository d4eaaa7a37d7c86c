=====================================================================
Run 028: release 1.2's layout with the late-frame and underflow repairs
=====================================================================

Run 028 is the layout of release 1.2 as it ships. Its design sources are those of commit 5586ffc: the RTL of runs 026
and 027 (record 025-027) with two more repairs, and the shift-view self-test's rule without ``-o``. The run went from
an empty build folder in a fresh clone with ``make signoff CPU_LIST=0-7``, eight threads per step, on the frozen
outline and pins.

===== ========= ====== ======== ====================================================================================
Run   Commit    Cores  Started  Outcome
===== ========= ====== ======== ====================================================================================
028   5586ffc   0-7    23:04    sign-off: every check passed but ``rebuilt``; every own check and self-test passed
===== ========= ====== ======== ====================================================================================

Repairs
=======

Only the first frame of a run of late frames raised OBJ_ERROR. The commit point of a second late frame finds the
parser in STATE_DISCARD, still discarding the first late object, and the parser raised ``commit_error`` only in
STATE_PARSE and STATE_DROP. It now also raises it at a commit point in STATE_DISCARD with ``take_next`` set, which is
the condition under which that commit point adds its own late object to ``discard_count``. The state sequence and the
displayed pixels are unchanged.

UNDERFLOW_POS could read LINE 0 with COUNT 1 after a pixel reset that fell 4 to 6 ``clk_pix`` cycles after the
underflow. The blender cleared ``underflow_line`` with ``pix_rst_n``, while the register domain loads LINE from it
when the underflow event arrives, three to five cycles after the line failed, so the reset could clear the line and
leave the event. ``underflow_line`` now has no reset. The other value that travels beside a pixel-domain event,
``decode_time`` beside ``decode_toggle``, is sampled in the register domain at the edge that samples its toggle, and
``commit_taken`` has no reset, so neither needed a change.

The bench tests ``late_errors`` and ``underflow_reset`` (Semmering-SPU Testbench) failed on the RTL before the
repairs (three and six errors) and pass on it. The test command ``make ci`` passed on a fresh clone of 8ca94a4 with an
empty HOME in 933 s on cores 8 to 14, beside this run.

Layout
======

The clone was moved from 5586ffc to 8ca94a4 during the clock-tree stage. That commit adds the two bench tests and
changes documents only, so the sign-off ran the bench as it now stands, and the views' design commit stayed 5586ffc.

The netlist has 51,226 cells after synthesis against run 026's 51,571 and starts at 53.0% of the frozen L. Slacks at
each stage are given in the following table, in ps, with run 026's for comparison. Placement is timed with ideal
clocks; the later rows are the flow's own reports, and the last row is the sign-off.

====================== ==================== ==================== ==================== ====================
Stage                  Setup, SS            Hold, SS             Setup, FF            Hold, FF
                       026      028         026      028         026      028         026      028
====================== ==================== ==================== ==================== ====================
Placement (ideal)      -14.4    -4.5        +19.6    +20.2       n/a      n/a         n/a      n/a
Clock tree             -2.2     -1.4        +7.7     +7.1        +241.9   +294.6      +3.2     +4.1
Global route           +8.4     +1.9        +10.8    +12.2       +245.9   +271.8      +9.4     +9.9
Routed                 +20.9    +7.5        -1.9     +1.6        +266.8   +258.8      -0.9     -4.0
ECO stage, round 1     +16.7    +10.0       +12.8    +12.7       +255.9   +258.7      +7.6     +9.8
Sign-off               +16.7    +10.0       +13.4    +12.7       +255.9   +258.7      +7.8     +9.8
====================== ==================== ==================== ==================== ====================

Global route used 20.5% of the resources with no overflow. Detailed routing converged to no marker (17,184, 2,903,
2,191, 175 and 26 markers after iterations 0 to 4, then 0) in 56 minutes. The ECO stage added 70 hold buffers and 5
repair buffers in one round and routed 173 nets again, with no marker, in 37 minutes. The stage times were: synthesis
to placement 8 minutes, clock tree 25, global route 18, detailed route 62, final and ECO 39, views 14, sign-off 46.

Sign-off
========

The sign-off run of ``make signoff`` ended::

    FAIL  rebuilt      0 of 16 items passed, 3 s
    SIGNOFF FAIL spu (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` failed because the clone held run 026's views; run 028's views were then committed (bad8865), with the
figures that its sign-off wrote to runs/signoff.csv. Every other check passed (runs/028-signoff-excerpt.txt): setup
+10.0 ps at SS in ``func`` (``u_pix_reset.stage2`` into ``u_line_buf.g_sram[0].held_word[119]``), hold +9.8 ps at
FF (``u_parser.step_table[15]`` into the scan input of ``u_blend.line_showing``), IR 2.21% on VDD, DRC on 79 windows
with 0 violations in the rules judged, LVS with 0 opens of 57,009 nets and 0 shorts, bench 17 of 17 with the runs at
41 s, coverage 99.94% and 98.68%, mutants 96.7% and 95% (survivors 16 and 91), gate simulation 24 of 24, ``equiv``
and ``rtl``. ``lock`` passed, since the clone lay beside the locked set.

A second sign-off run with ``--record`` on the same build, on cores 8 to 14 beside the first, gave the same verdict
and the same figures, the bench's simulation time aside (43.7 s against 40.6 s).

Own checks
==========

Every layout check passed: ABSTRACT, MODEL in both modes at SS, TT and FF (worst difference 0.001 ps), SHIFT VIEW at
SS and FF (8,374 registers, every one clocked, 8,353 scan inputs timed), STACK on the final database and GDS, CLOCKS in
both modes at every corner, VT 2.70% SLVT of 56,746 cells, UTIL 56.71% over the L, SCAN 16 chains with 8,353
flip-flops and 1,172 shift cycles, XCHECK, GRID, PATHS and HOLD. The clock-path slew of ``clk_pix`` at SS is 80.0 ps
at ``clkbuf_4_11_0_u_obj_buf.skid_clk``, at the limit of the Specification's clock trees (run 026: 73.3 ps).

The hold buffers by class are given in the following table. The total is release 1.1's, 56 more than run 026's, and
over the aim of 1,659.

========================== ====== ============ ====== ==== ======
Class                      Tree   Global route Route  ECO  Total
========================== ====== ============ ====== ==== ======
SRAM input                 110    0            0      5    115
Scan link                  418    98           0      34   550
Gated/free branch          118    4            0      11   133
``clk_pix``/``clk_axil``   632    75           0      15   722
Other                      127    115          0      5    247
Total                      1,405  292          0      70   1,767
========================== ====== ============ ====== ==== ======

Every self-test then failed on its bad input, as it must (14 ``SELFTEST PASS`` lines): the abstract's notch and top
pin, the timing model, the shift view, the stack proof, the floorplan, the reset crossings, VT, utilization, grid,
scan, reset X, clock tree and hold-buffer checks. The shift-view self-test ran its inner ``make check-shift-view``
without ``-o`` for the first time inside ``make signoff``::

    SHIFT VIEW FAIL: 7135 of 8374 registers have no clock at their clock pin; 7196 of 8353 scan inputs have no setup or hold check
    SELFTEST PASS: check-shift-view failed on its bad input, as it must

and rebuilt nothing: the flow databases, the technology files and the views kept their times. ``make
check-reset-crossings`` ended RESET CROSSINGS PASS. ``make signoff`` ended at 03:03, 3 hours 59 minutes after its
start, with exit status 2, because its sign-off run had failed on ``rebuilt``; no other check failed.

Not done in this run
====================

The one-commit step of the release procedure is not met by this run: its checkout held run 026's views and was moved
to a later commit during the run. It follows as a run of ``make signoff`` from an empty build folder in a fresh clone
of the commit that holds run 028's views, with the ``--release`` run on its build.
