===================
Semmering-SPU runs
===================

Every run that decided something is listed in the following table, with its record beside it. Slacks are the worst
of ``clk_pix`` in the ``func`` mode at SS, in ps.

===== ========= ============= ========= ========== ========= ========= ======= ========= ======== =========================
Run   Commit    Stage         WNS       TNS        Hold      Overflow  DRC     Area um2  Cells    Record
===== ========= ============= ========= ========== ========= ========= ======= ========= ======== =========================
001   ae4e1d7   synthesis     n/a       n/a        n/a       n/a       n/a     6,557     50,373   001-synthesis-taps.rst
002   3bd145c   placement     -3.0      -9.5       +16.6     n/a       n/a     7,540     53,741   002-first-placement.rst
003   0ab6242   placement     -2.9      -11.1      +26.3     n/a       n/a     7,527     50,677   003-placement-head.rst
004   5466f70   global route  +8.8      0.0        +8.5      0         n/a     n/a       n/a      004-clock-tree-global-route.rst
005   0207585+  detailed      +9.6      n/a        +9.9      0         234     n/a       n/a      005-snapshot-routing.rst
006   e405ac6   detailed      +5.6      0.0        +10.0     0         0       8,617     n/a      006-pins-on-track.rst
006   0ac3f85   sign-off      +5.2      n/a        -162.4    0         0       8,528     61,093   006-signoff.rst
007   defcd8a   global route  +7.4      0.0        +9.9      0         n/a     n/a       n/a      007-010-first-full-passes.rst
008   ca0ed79   ECO           +11.2     0.0        -7.9      0         0       n/a       n/a      007-010-first-full-passes.rst
009   c5c2838   floorplan     n/a       n/a        n/a       n/a       n/a     n/a       n/a      007-010-first-full-passes.rst
010   95fcef8   sign-off      +22.4     n/a        +3.5      0         0       8,250     57,186   007-010-first-full-passes.rst
011   64d00e0   sign-off      +14.9     n/a        +7.4      0         0       8,233     56,873   011-first-pass.rst
012   d8ea7b6   sign-off      +16.9     n/a        +7.6      0         0       8,158     55,970   012-one-commit.rst
013   79c9119   ECO           -42.5     n/a        +10.0     0         0       n/a       n/a      013-eco-rounds.rst
014   f7165b4   sign-off      +8.6      n/a        +7.4      0         0       8,222     56,853   014-one-commit.rst
015   9576c2c   release       +8.6      n/a        +7.4      0         0       8,222     56,853   015-release.rst
016   8accf33   ECO 1         -7.6      n/a        -17.2     0         0       n/a       57,136   016-eco1.rst
017   fb0fbcf   ECO 1         +3.5      0          +3.8      0         0       n/a       57,137   017-eco1.rst
018   fb0fbcf   both, empty   +3.5      0          +3.8      0         0       n/a       57,137   018-rehearsal.rst
019   93dfd5c   both, empty   +3.8      0          +3.8      0         0       n/a       57,137   019-one-commit.rst
023   b7efc0f   release 1.1   +3.5      0          +3.8      0         0       n/a       57,137   020-024-release-1.1.rst
025   2c37c79   global route  +6.8      0.0        +8.2      0         n/a     n/a       n/a      025-027-release-1.2.rst
026   4c28759   sign-off      +16.7     n/a        +7.8      0         0       8,269     56,995   025-027-release-1.2.rst
027   4c28759   release 1.2   +16.7     n/a        +7.8      0         0       8,269     56,995   025-027-release-1.2.rst
028   5586ffc   sign-off      +10.0     n/a        +9.8      0         0       8,250     56,746   028-release-1.2.rst
030   b6aab83   release 1.2   +10.0     n/a        +9.8      0         0       8,250     56,746   030-release-1.2.rst
===== ========= ============= ========= ========== ========= ========= ======= ========= ======== =========================

Run 005 started from a placement of the working tree after commit 0207585, before the sequencer's underflow change,
and its slacks are those of its global route; its detailed route stopped converging at 234 markers at the SRAM pin
edges. Runs 004 and 005 ran side by side. Run 006's slacks are those of its global route, and its detailed route
converged to no marker.

Hold at placement is with ideal clocks, and from run 004 on it is the worst of the slow and fast corners. Overflow is
the global router's total, and DRC counts come from detailed routing.

From the row "006 sign-off" on, a sign-off row gives the whole sign-off run's figures: setup of ``func`` at SS, the
worst hold or removal slack over both modes and all three corners, the DRC violations that it judges, and its cell area
and placed cells (fill and taps included). Run 006's sign-off hold figure is the removal check of the reset
synchronizers in the ``shift`` mode. Run 008's figures are those of its ECO stage before repair, on the kit's
extraction. Runs 007 to 011 each started from an empty build folder with ``make signoff``; run 009 was stopped at
the clock-tree stage and gave no figure. Run 011 mixes commits: its placement came from 0ed83d3 and its clock tree
onward from 64d00e0. Run 010's sign-off failed ``equiv``, ``rtl`` and ``gatesim`` on one register
that the scan order had disconnected from its logic (record 007-010). Run 011's sign-off, made from the main checkout
at commit de54dd7 on that run's build, ended SIGNOFF PASS, and its figures are in runs/signoff.csv.

Run 012 went from an empty build folder in a fresh clone through every stage, the whole sign-off run with
``--record`` and the own checks and self-tests, all at commit d8ea7b6. Its sign-off ended SIGNOFF PASS, and two own
checks failed (record 012). Its hold figure is the worst over both modes and all three corners, at FF.

Run 013 went from an empty build folder at commit 79c9119 and stopped in the ECO stage's third round (record 013).
Its figures are those of the ECO after its second round, on the kit's extraction.

Run 014 went from an empty build folder in a fresh clone through every stage, the whole sign-off run with
``--record`` and the own checks and self-tests, all at commit f7165b4. Its sign-off ended SIGNOFF PASS and every own
check passed (record 014). Its views are the ones committed in views/.

Run 015 is release 1.0: ``make signoff`` and then ``signoff run --release``, both SIGNOFF PASS, in a fresh clone of
commit 9576c2c with an empty build folder (record 015). Its build wrote the committed views byte for byte.

Run 016 is ECO 1 on release 1.0's final database, made at commit 8accf33 in the main checkout on a copy of run 015's
build folder, with its sign-off run and own checks (record 016). Its sign-off ended SIGNOFF FAIL on setup, hold and
slew, and its equivalence and gate-level checks read release 1.0's netlist by a fault of the make rules. Its hold
figure is the worst at FF, and its cell count is the VT check's.

Run 017 is ECO 1 again, at commit fb0fbcf in the main checkout on a copy of run 015's build folder, with new-flip-flop
stitching by clock leaf and repair margins below release 1.0's worst slacks (record 017). Its sign-off passed every
check but ``rebuilt``, which passed once its views were committed. Its hold figure is the worst at FF, and its cell
count is the VT check's.

Run 018 went from an empty build folder in a fresh clone of commit fb0fbcf through release 1.0 (SIGNOFF PASS) and
ECO 1, whose views came out byte for byte as run 017's; its ECO sign-off failed only ``rebuilt``, since that commit
holds no views/eco1 (record 018). Its figures are ECO 1's.

Run 019 went from an empty build folder in a fresh clone of commit 93dfd5c through release 1.0 and ECO 1 with both
sign-offs and both ``--release`` runs. Each failed only ``rebuilt``, on the compressed netlist, since its global-route
repair took one buffer to SLVT that release 1.0's database keeps LVT; repeats of that stage gave either outcome at
eight threads (record 019). Its figures are ECO 1's.

Runs 020 to 024 went from empty build folders in fresh clones of commit b7efc0f, each stopped after global route if
its database held the SLVT ``rebuffer4892`` (runs 020, 021 and 022). Run 023 held release 1.0's choice and signed
release 1.1 off: both sign-offs of ``make signoff`` and both ``--release`` runs ended SIGNOFF PASS (record
020-024). Run 024 also held it, passed release 1.0's sign-off and was stopped in ECO 1's. Run 023's figures are ECO
1's, equal to run 017's.

Runs 025 to 027 built release 1.2, a new layout from the repaired RTL, each from an empty build folder in a fresh clone
(record 025-027). Run 025 built release 1.1's RTL as a new layout and was stopped in detailed routing; its figures are
its global route's. Run 026 ended its sign-off with every check passing but ``rebuilt``, since its checkout held
release 1.1's views; its views are the committed ones. Run 027 repeated it byte for byte, and its sign-off ended SIGNOFF PASS. The design sources
of runs 026 and 027 are those of commit 4c28759; their checkouts were moved on during the runs to commits that change
only the testbench, the documents, the views and the records (record 025-027). Run 027's ``make signoff`` was stopped when its self-tests began, and they ran one by one on its build.

Run 028 is release 1.2's layout as it ships, with the repairs of OBJ_ERROR after late frames and of UNDERFLOW_POS.LINE
through a pixel reset, from an empty build folder in a fresh clone of commit 5586ffc, moved to 8ca94a4 (testbench and
documents only) before its sign-off (record 028). Its sign-off passed every check but ``rebuilt``, since its checkout
held run 026's views; its views are the committed ones. Its hold figure is the worst at FF, and its cell count is the
VT check's.

Run 030 signed release 1.2 off from an empty build folder in a fresh clone of commit b6aab83, which holds run 028's
views and the design sources of commit 5586ffc. Its ``make signoff`` and its ``--release`` run ended SIGNOFF PASS, and
it built run 028's netlists, DEF and committed views again byte for byte (record 030). Its figures are run 028's.
