=====================================================================
Runs 025 to 027: release 1.2, a new layout of the repaired RTL
=====================================================================

Release 1.2 is a new layout of release 1.1's RTL with the repairs of the object take, the late objects, the commit
request, DECODE_MAX and the reset crossings (Specification, RTL freeze). Each run went from an empty build folder in a
fresh clone with ``make signoff``, eight threads per step. From commit 2c37c79 on, the global-route stage runs its
repair on one thread.

===== ========= ====== ======== ====================================================================================
Run   Commit    Cores  Started  Outcome
===== ========= ====== ======== ====================================================================================
025   2c37c79   8-14   13:42    release 1.1's RTL, flat; stopped in detailed routing at 14:50
026   0a90aa4   0-6    14:15    floorplan stopped on the frozen width
026   4c28759   0-6    14:27    sign-off: every check passed but ``rebuilt``; every own check passed
027   4c28759   8-14   16:00    sign-off PASS; stopped at the self-tests, which passed one by one
===== ========= ====== ======== ====================================================================================

Run 025
=======

Run 025 built release 1.1's RTL (commit 2c37c79, with ECO 1's patch in the sources) as a new layout, to see whether
the flow closes it, while the repairs were being written. Its placement ended at -4.9 ps on ``clk_pix`` with ideal
clocks, the clock tree at -3.6 ps, and global route, with the repair on one thread for the first time, at +6.8 ps setup
at SS and +8.2 ps hold at FF, with no overflow. It was stopped in detailed routing once run 026 had passed global
placement on the repaired RTL.

Run 026
=======

The first start, at commit 0a90aa4, stopped in the floorplan::

    floorplan: the netlist needs W = 139.43 um at the utilization target, over the frozen 139.32 um

The repaired RTL synthesizes to 51,571 cells, with 7,314.5 um2 of standard cells in the scan netlist against 7,243 at
RTL freeze, and would need a die 0.11 um wider at 53%. The outline is frozen, so commit 4c28759 keeps W at 139.32 um
and stops only when the netlist would start more than two points over 53% on that core, the band of the floorplan
check. The run went on from there in the same clone at 4c28759, with the synthesis of the first start, whose inputs
were unchanged. The netlist starts at 53.1%.

During detailed routing the clone was moved from 4c28759 to f1d243d, which changes only the testbench and documents
(the bench's check of ``s_axis_tready`` after a pixel reset, and the tests for surviving mutants), so that the
sign-off ran the bench as it now stands. The design sources, and with them the views' design commit, stayed those of
4c28759.

====================== ========== ========== ========== ==========
Stage                  Setup, SS  Hold, SS   Setup, FF  Hold, FF
====================== ========== ========== ========== ==========
Placement (ideal)      -14.4      +19.6      n/a        n/a
Clock tree             -2.2       +7.7       +241.9     +3.2
Global route           +8.4       +10.8      +245.9     +9.4
Routed                 +20.9      -1.9       +266.8     -0.9
ECO stage, round 1     +16.7      +12.8      +255.9     +7.6
====================== ========== ========== ========== ==========

Global route used 20.8% of the resources with no overflow. Detailed routing converged to no marker
(16,447, 2,645, 2,149, 166 and 9 markers after iterations 0 to 4, then 0), in 72 minutes on seven cores. The ECO stage added 164 hold
buffers in one round and routed 353 nets again, with no marker, in 52 minutes; most of that was its detailed route.
The stage times were: synthesis to placement 6 minutes, clock tree 22, global route 21 with the one-thread repair,
detailed route 72, final and ECO 61, views 9.

The sign-off ended::

    FAIL  rebuilt      0 of 16 items passed, 3 s
    SIGNOFF FAIL spu (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` failed because the clone held release 1.1's views; run 026's views were then committed (34d9a25).
``lock`` was not applicable because the clone lay where the locked set is not beside it; ``signoff lock`` passes in
the working checkout. Every other check passed (runs/026-signoff-excerpt.txt): setup +16.7 ps at SS in ``func``
(``u_pix_reset.stage2`` into ``u_tap_window0.palette_address[3]``, 18 cells), hold +7.8 ps at FF (``vid_in_cr[6]``
into the blender), IR 2.21% on VDD, DRC on 79 windows with 0 violations in the rules judged, LVS with 0 opens and 0
shorts, bench 17 of 17, coverage 99.94% and 98.68%, mutants 96.7% and 95% (survivors 16 and 91), gate simulation 24
of 24, ``equiv`` and ``rtl``. Its figures went to runs/signoff.csv.

Every own check passed and every self-test failed on its bad input: STACK PASS on the final database and GDS, CLOCKS
PASS in both modes at SS, TT and FF (clock-path slew 73.3 ps at SS), VT 3.20% of 56,995 cells, UTIL 56.78%, SCAN 16
chains with 8,353 flip-flops and 1,172 shift cycles, XCHECK PASS, GRID PASS, HOLD 1,711 hold buffers, PATHS PASS,
ABSTRACT PASS, MODEL PASS in both modes at SS, TT and FF, SHIFT VIEW PASS at SS and FF (8,374 registers, every one
clocked). The layout checks ended at 18:48, 4 hours 21 minutes after the start at 4c28759.

The self-tests then ran the abstract and timing-model self-tests, which failed on their bad inputs as they must, and
the shift-view self-test, whose inner ``make check-shift-view -o build/backend/final.odb -o build/flow/synth.v`` wrote
the view netlist and the technology files again and rebuilt every flow stage from the netlist on::

    tclsh flow/stack.tcl /opt/orfs/flow/platforms/asap7 build/tech > build/tech/stack.log
    == netlist:  -> build/flow/1_synth.odb
    ...
    == detail_place: build/flow/6_resize.odb -> build/flow/7_place.odb
    openroad flow/cts.tcl: build/flow/7_place.odb -> build/backend/cts.odb, log build/backend/logs/cts.log

It was stopped in the clock tree at 19:01, so the other self-tests and ``make check-reset-crossings`` did not run in
this run; the reset-crossing check passes on these sources in CI. The view netlist's only prerequisite is the final
database, which the inner make was told with ``-o`` to take as it is, so GNU Make 4.4.1 took the ``-o`` file as
changed; why the technology files were written again was not traced. ECO 1's runs lost their placement stages to
the same rule (record 017). The views and databases written before 18:48 were not touched.

Run 027
=======

Run 027 went from an empty build folder in a fresh clone of f1d243d, which holds the design sources of 4c28759, on
cores 8 to 14. Its clone was moved to 34d9a25 (run 026's views) during detailed routing and to 49ef0f9 (run 026's
sign-off figures and layout picture) during the ECO stage, both before its sign-off run; neither changes a design
source. Its clock-tree and routed databases and its ECO stage's lines equal run 026's, its global-route database
differs from run 026's in bytes with equal logs, and its sixteen views equal the committed ones byte for byte. The sign-off run of its ``make signoff`` ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      16 of 16 items passed, 4 s
    SIGNOFF PASS spu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal run 026's in every entry (runs/027-signoff-excerpt.txt), and the figures that it wrote to
runs/signoff.csv left the committed file unchanged. Its final database equals run 026's byte for byte; the GDS files
differ in their header's date alone. Every layout check passed with run 026's figures (STACK, CLOCKS, VT, UTIL,
SCAN, XCHECK, GRID, HOLD 1,711, PATHS, ABSTRACT, MODEL, SHIFT VIEW).

``make signoff`` was stopped at 20:23, when the first self-test began, by a watcher script outside the repository,
so that the shift-view self-test's inner make would not rebuild the flow as it did in run 026; the technology files
and flow databases kept their times. The self-tests then ran on the same build: ``make -k view-selftests
check-stack-selftest check-floorplan-selftest check-reset-crossings-selftest layout-selftests`` (exit 0, every
self-test failed on its bad input, as it must), the shift-view self-test's commands with ``make check-shift-view``
on the bad view without ``-o``::

    SHIFT VIEW FAIL: 7135 of 8374 registers have no clock at their clock pin; 7198 of 8353 scan inputs have no setup or hold check

which rebuilt nothing, and ``make check-reset-crossings`` (RESET CROSSINGS PASS). ``make signoff`` had run for 263
minutes when it was stopped.

``signoff run signoff/spu.toml --release`` on the build started at 19:39 on cores 0 to 6, beside the layout checks,
and had passed 25 checks, ``lock`` and ``rebuilt`` among them, when the watcher script that stopped ``make signoff``
ended it too at 20:23, since it matched every process in the clone. It was started again at 20:46 on all fifteen
cores, and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      16 of 16 items passed, 4 s
    SIGNOFF PASS spu: 30 passed; not applicable: frozen, antenna, levels, faults

in 33 minutes (runs/027-release-excerpt.txt), with ``record`` comparing the figures against runs/signoff.csv.
