===========================================================
Run 019: both releases from an empty build folder at 93dfd5c
===========================================================

Run 019 is the run that would sign release 1.1 off. In a fresh clone of commit 93dfd5c with an empty build folder, it
ran ``make signoff CPU_LIST=0-7 THREADS=8`` from 18:55, on eight cores that nothing else used until 20:50. Commit
93dfd5c holds views/ and views/eco1 with their ``[[rebuilt]]`` entries; it changes no design source after 7916e60 and
no ECO source after fb0fbcf, so the views that it builds name the same commits as the committed ones.

Release 1.1 is not signed off by this run: both sign-offs failed ``rebuilt`` on the compressed netlist alone, because
the global-route stage made one repair that runs 014, 015 and 018 did not make.

Release 1.0
===========

The flow reached the final database at 20:01 and the views at 20:02. The sign-off ended::

    FAIL  rebuilt      15 of 16 items passed, 2 s
            fail views/spu.v.gz: differs from build/backend/views/spu.v.gz
    SIGNOFF FAIL spu (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The netlist that this build wrote differs from the committed one in one line::

    <  BUFx6f_ASAP7_75t_L rebuffer4892 (.A(net3098),
    >  BUFx6f_ASAP7_75t_SL rebuffer4892 (.A(net3098),

The LEF, the twelve Liberty models and the two SDC files are byte for byte the committed ones. Every figure of the
sign-off report equals run 015's but the power, 42.412 mW against 42.411 mW (setup +8.6 ps at SS, hold +7.4 ps at FF,
cell area 8,221.7 um2, wire length 386,320 um), and every other check passed.

Where the two builds part
=========================

The clock-tree database of run 019 is byte for byte run 015's. The logs of the stages after it equal run 015's but
for run times, except that of the global-route stage (``flow/groute.tcl``): its setup repair (``repair_timing
-setup``) follows run 015's line for line to iteration 210, reports a total negative slack 0.5 ps apart at iteration
218 with the same counts of moves, and ends with 475 threshold-voltage swaps where run 015 made 474. The extra swap
takes ``rebuffer4892`` from LVT to SLVT, and every later stage carries it to the netlist.

The stage was then run again on run 019's clock-tree database with the flow's own settings, on cores 8 to 14 (repeats
8 to 11 on cores 0 to 7 and 8 to 14 side by side), by ``runs/019-groute-repeat.sh`` (repeats 1, 2 and 4 to 7 by an
earlier form of it that ran the same command), and each result's instances (name, master, position, orientation)
were listed and compared with run 015's global-route database. Iterations are those of the setup repair's table. The
global-route databases kept in the build folders of runs 014, 015 and 018 were listed the same way.

====================================== ======= ============================================= ============================
Global-route database                  Threads Repair log against run 015's                  ``rebuffer4892``
====================================== ======= ============================================= ============================
run 014, run 015, run 018 (kept)       8       (run 015's own)                               LVT, all as run 015
run 019                                8       parts at iteration 218                        SLVT, the only difference
repeat 1                               8       equal line for line                           LVT, all as run 015
repeat 2                               8       parts at 684, one resize more                 SLVT, the only difference
repeat 3 (the script as committed)     8       parts at 684, one resize more                 SLVT, the only difference
repeat 4, address randomization off    8       parts at 218 in total slack only              LVT, all as run 015
repeat 5, address randomization off    8       parts at 684, one resize more                 SLVT, the only difference
repeat 6 and repeat 7                  1       parts at 684; the two are byte-equal          SLVT, the only difference
repeat 8 (cores 0-7), 9 (cores 8-14)   8       parts at 684; parts at 218 in total slack     SLVT; LVT, all as run 015
repeats 10 and 11, side by side        8       parts at 684, one resize more                 SLVT, the only difference
trial builds at c0eaa27, 0-7 and 8-14  8       equal line for line; parts at 684             LVT; SLVT
====================================== ======= ============================================= ============================

At eight threads the stage gives one of two databases from the same input, and the outcome does not follow the
address layout (repeats 4 and 5, under ``setarch -R``, parted from each other). At one thread it repeated exactly,
byte for byte, and gave the SLVT outcome in about 25 minutes against 7. Release 1.0's database is therefore the
outcome that the repair reaches at eight threads in some runs and not in others: seven of the fifteen eight-thread
databases above hold it. The three made before run 019 (runs 014, 015 and 018) all hold it, and four of the twelve
made from run 019 on; what changed between them was not found.

The two trial builds went from empty build folders in fresh clones of commit c0eaa27, which changes only documents
and records after 93dfd5c, side by side on cores 0 to 7 and 8 to 14, and were stopped once the global-route database
was written: ``make signoff`` was stopped when the detailed-route stage began, and ``rebuffer4892``'s master was
read from build/backend/groute.odb by an odb query (for the first, ``runs/019-groute-repeat.sh --list`` gave run
015's instance list). Their placement databases from the resize stage on differ from run 015's in 32 bytes, with the
same instances, masters and places, and the first's logs up to global route equal run 015's but for run times and
the synthesis log's paths. The first's global-route log equals run 015's line for line.

The README's premise that results repeat at a fixed thread count does not hold for the global-route stage.

Running the stage at one thread would make the flow repeat, but it would give the other database, and release 1.0's
scripts stay as they are so that ``make`` rebuilds its database; the change was not made. The logs of the other
backend stages of runs 015 and 019 are equal but for run times.

ECO 1
=====

The ECO stage ran on this build's final database, which holds the SLVT ``rebuffer4892``::

    eco1: routed patch, slow setup 3.8 hold 11.5, fast setup 204.2 hold -3.6 ps, misses 0 1 0 0
    eco1: round 1: 1 added, 0 resized, 0 removed, 23 nets rerouted, 0 DRC, slow setup 3.8 hold 11.5, fast setup 203.6 hold 3.8 ps, misses 0 0 0 0, 17.1 min

These are run 017's lines but for the slow-corner setup slack, +3.8 ps against +3.5 ps. Its sign-off ended::

    FAIL  rebuilt      15 of 16 items passed, 2 s
            fail views/eco1/spu.v.gz: differs from build/eco1/backend/views/spu.v.gz
    SIGNOFF FAIL spu_eco1 (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

Every other check passed, among them ``frozen`` against this build's own release database and ``goals``; the figures
equal run 017's but the setup slack, +3.8 ps (``setup_slack_ns=0.00381``).

Own checks
==========

The project's own checks passed on both layouts, with the figures of runs 015 and 017, and every self-test failed on
its bad input, as it must. On release 1.0's layout: STACK PASS on the final database and GDS, CLOCKS PASS in both
modes at SS, TT and FF, VT 2.94% of 56,851 cells, UTIL 56.61%, SCAN 16 chains with 8,253 flip-flops and 1,160 shift
cycles, XCHECK PASS, GRID PASS, HOLD 1,766 hold buffers, ABSTRACT PASS, MODEL PASS in both modes at SS, TT and FF. On
ECO 1's layout: STACK PASS, CLOCKS PASS in both modes at SS, TT and FF, VT 2.92% of 57,137 cells, UTIL 56.74%, SCAN
8,302 flip-flops and 1,182 shift cycles, XCHECK PASS, SHIFT VIEW PASS at SS and FF (8,323 registers, every one
clocked; the same check on release 1.0's shift view found 7,134 unclocked, as it must), HOLD 1,767, ABSTRACT PASS,
MODEL PASS in both modes at SS, TT and FF.

``make signoff`` ended at 22:30 with exit status 2, after 214.7 minutes, from the two ``rebuilt`` failures. It wrote
ECO 1's setup slack, 0.00381 ns, over run 017's 0.003473 ns in runs/signoff.csv of the clone; the main checkout's
file keeps run 017's figures.

Release runs
============

On that build, from 22:30, ``signoff run signoff/spu_eco1.toml --release -j 8 -D flow=build/eco1/flow -D
backend=build/eco1/backend -D release=build/backend --out build/signoff/eco1_release`` on cores 0 to 7 and ``signoff
run signoff/spu.toml --release -j 7 --out build/signoff/release`` on cores 8 to 14 ran side by side and ended at
22:56::

    FAIL  rebuilt      15 of 16 items passed, 2 s
            fail views/spu.v.gz: differs from build/backend/views/spu.v.gz
    SIGNOFF FAIL spu (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

    FAIL  rebuilt      15 of 16 items passed, 2 s
            fail views/eco1/spu.v.gz: differs from build/eco1/backend/views/spu.v.gz
    SIGNOFF FAIL spu_eco1 (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, faults

``record`` passed 17 of 17 items in both. Every check's line and the slack, clock, IR, DRC and LVS excerpts of the two
release runs are in 019-release-excerpt.txt and 019-eco1-release-excerpt.txt (``scripts/signoff_excerpt.py``).

What it shows and what it does not
==================================

Release 1.1 is not signed off. The design sources, the ECO sources and the committed views at 93dfd5c are those of
runs 017 and 018, and each configuration failed only on the netlist, in the one cell that the global-route repair
sets one way or the other from run to run. A second one-commit run can end either way: of the fifteen eight-thread
global-route databases in the table above, seven hold release 1.0's choice. A run whose global-route database holds
the SLVT cell can be stopped there, about 25 minutes in, since it cannot rebuild release 1.0's netlist.

No row for the netlist stands in signoff/pending. With a trial row ``spu:rebuilt:views/spu.v.gz``, ``signoff run
signoff/spu.toml --only rebuilt`` ended OPEN on run 019's build and failed on the main checkout's copy of run 015's
build ("nothing fails under the pending row"), so a row would fail every run that makes release 1.0's choice.
