==========================================
Run 011: the first full pass on frozen RTL
==========================================

Run 011 is ``make signoff CPU_LIST=0-7 THREADS=8`` in a fresh clone with an empty build folder. It built synthesis,
floorplan, grid and placement at commit 0ed83d3 (the sequencer's hold without the blender's take). Its first clock
tree carried the scan-order fault that run 010's sign-off had shown, so once that was fixed (commit 64d00e0) the same
``make signoff`` went on from the clock-tree stage, whose inputs had changed, while the placement stages were kept
because theirs had not. After the views, the whole sign-off run was made from the main checkout on this build, at
commit de54dd7, which differs from 64d00e0 only in the self-test rules of the layout checks::

    signoff run signoff/spu.toml -j 7 -D flow=CLONE/build/flow -D backend=CLONE/build/backend --record

and the layout checks and self-tests with make in the clone (``make -k check-stack-final check-clock-tree check-vt
check-utilization check-scan check-reset-x``, then ``make -k selftests``), with ``check-grid`` last, on that run's
report.

Synthesis and floorplan
=======================

Synthesis gave 51,032 cells (6,644.5 um2 of standard cells) and 8,253 flip-flops. The floorplan needed *W* =
139.10 um at the 53% target, inside the frozen 139.32 um, and started at 52.8% over the L-shaped core.

Clock tree, routing and ECO
===========================

The tree stage ordered the 16 chains along the built trees, with both ends of every chain within 12 ps of its
domain's mean arrival and 2 to 6 links per chain that capture later than they launch, and repaired hold with 1,895
buffers; global route added 125 and the ECO 107. The worst slacks of each stage are given in the following table, in
ps.

=================================== ========== ========== ========== ==========
Stage                               SS setup   SS hold    FF setup   FF hold
=================================== ========== ========== ========== ==========
Tree, after repair (estimate)       -4.3       +10.4      +292.8     +6.4
Global route, after repair          +7.2       +12.8      +282.9     +7.2
ECO, before repair (extracted)      +16.2      -6.2       +298.3     -4.7
ECO, after repair and reroute       +14.9      +11.1      +294.6     +7.4
=================================== ========== ========== ========== ==========

Global routing used 20.5% of the resources with no overflow. Detailed routing converged in 26 minutes; the markers
after each iteration were 12,252, 2,479, 1,943, 146, 15, 3 and 0, with no antenna violation. The ECO stage found three
slew misses and 104 hold endpoints on the kit's extraction::

    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 104 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 107 hold buffers.
    eco: 112 cells added or resized

and its detailed route from the updated guides ended with no marker.

Sign-off
========

The whole run passed every check that applies, in both modes at SS, TT and FF, and wrote its figures to
runs/signoff.csv::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed, 186 s
    PASS  clocks       22 of 22 items passed, 611 s
    PASS  ir           2 of 2 items passed, 986 s
    PASS  drc          3 of 3 items passed, 1359 s
    PASS  gatesim      24 of 24 items passed, 1385 s
    PASS  mutants      2 of 2 items passed, 1582 s
    PASS  rtl          7 of 7 items passed, 1599 s
    SIGNOFF PASS spu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of its report are given in the following table.

=============================== ==================================================================
Figure                          Value
=============================== ==================================================================
Setup, ``func``, SS / TT / FF   +14.9 / +199.8 / +294.6 ps
Hold, ``func``, SS / TT / FF    +11.2 / +13.8 / +7.4 ps
Setup, ``shift``, SS            +695.4 ps
Clock skew, latency, port skew  124.0 ps, 340.1 ps, 62.4 ps (each within its bar)
Static IR drop                  2.19% (15.3 mV) on VDD and 2.08% (14.6 mV) on VSS, 12 landing points each
Power (TT, bench workload)      40.9 mW, 32.8 mW of it in the SRAMs
Cells placed, cell area         56,873, 8,232.7 um2 (SRAMs 7,724.6 um2)
Wire                            381,201 um, M2 to M7, no router violation
DRC                             0 violations judged; 85,589 markers in 15 rules that stock blocks break too
Coverage                        99.8% of lines, 98.3% of branches
Mutants                         96.7% caught overall, 90% in control logic
=============================== ==================================================================

The deck ran on 79 of the die's 392 windows, which the sign-off draws. The SRAM timing and power are estimates, since
the kit gives typical views only. Three mutants survive: 15 (``u_fab_reset_pix.stage2`` never reset), 91 (the
skip state's line test stuck at 1) and 111 (the expander's line write on a word crossing stuck at 1); each still needs
a test that tells it apart, or an argument that no port can.

Layout checks
=============

Each of the project's checks passed on the final layout, and each failed on its bad input::

    STACK PASS: no shape on M8, M9, V7, V8 or above in build/backend/final.odb
    STACK PASS: no shape on M8, M9, V7, V8 or V9 in build/backend/final.gds
    clk_pix  func   SS  sinks   5726  pins   7868  insertion  291.7  362.2  429.9 ps  skew  138.2 ps  slew  101.1 ps
    clk_axil func   SS  sinks   1363  pins   2465  insertion  345.9  367.5  380.7 ps  skew   34.8 ps  slew   59.6 ps
    clk_fab  func   SS  sinks   1185  pins   1670  insertion  223.0  231.4  239.0 ps  skew   15.9 ps  slew   74.1 ps
    CLOCKS PASS func SS              (and func TT, FF, shift SS, TT, FF)
    VT PASS: SLVT is 2.62% of 56871 cells, at most 28.0%
    UTIL PASS: 56.65% over the L
    SCAN PASS: 16 chains, 8253 flops, 1160 shift cycles
    XCHECK PASS: 10 control outputs known in each of 200 clk_pix cycles after reset
    M6   core (L)         23.03%
    M7   core (L)         23.71%
    IR   drop              2.19%  (worst rail, sign-off run PASS)
    GRID PASS
    SELFTEST PASS: both halves of the stack proof failed on the bad layout, as they must
    SELFTEST PASS: check_floorplan failed on the bad copy, as it must
    SELFTEST PASS: check-vt failed on its bad input, as it must
    SELFTEST PASS: check-utilization failed on its bad input, as it must
    SELFTEST PASS: check-grid failed on its bad input, as it must
    SELFTEST PASS: check-scan failed on its bad input, as it must
    SELFTEST PASS: check-reset-x failed on its bad input, as it must
    SELFTEST PASS: check-clock-tree failed on its bad input, as it must

The clock-tree report counts every sink of a tree, the SRAM clock pins among them, which hang ahead of their leaf's
registers on purpose (specification, section Clock trees), so its spread for ``clk_pix`` is wider than the sign-off's
skew, which counts registers only. The constraints set no clock-path transition limit, so the slews are reported
only. The M6 and M7 straps take 20.7% to 23.8% of those layers' tracks in the core and over the SRAM columns.
