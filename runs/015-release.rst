======================================
Run 015: release 1.0 at commit 9576c2c
======================================

Run 015 is the release run of Semmering-SPU 1.0. In a fresh clone of commit 9576c2c with an empty build folder, it
ran ``make signoff CPU_LIST=0-7 THREADS=8`` and then ``signoff run signoff/spu.toml --release -j 8 --out
build/signoff/release``. Commit 9576c2c holds the views of run 014 in views/ with ``[[rebuilt]]`` entries; it changes
no design source after f7165b4 (RTL, constraints, flow, scripts and make files), so every view names design commit
f7165b4.

make signoff
============

``make signoff`` took 113 minutes and ended with exit status 0: the sign-off ended SIGNOFF PASS, every own check
passed and every self-test failed on its bad input, as it must::

    SIGNOFF PASS spu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Against run 014, ``rebuilt`` now applies and passed 16 of 16 items: the LEF, the twelve Liberty models, the two SDC
files and the compressed netlist that this build wrote are byte for byte the committed ones. Every figure of the
sign-off report equals run 014's (setup +8.6 ps at SS, hold +7.4 ps at FF, IR 2.21%, 42.4 mW, 56,853 cells placed),
and so do the own checks' figures (clock-path slew 78.1 ps at SS, 1,766 hold buffers, timing models within 0.001 ps).
The global-route, routed and final databases differ from run 014's in bytes while their instances, masters and
places at global route and their extracted parasitics are equal; the difference was not traced further.

Release run
===========

``signoff run --release`` on the same build ended SIGNOFF PASS in 23 minutes, with every check that applies passed
and nothing open; its report marks the run as a release run::

    PASS  rebuilt      16 of 16 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS spu: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures are those of the make signoff run above, and ``record`` found them within its bounds of runs/signoff.csv,
which run 014 wrote and this build left unchanged. The frozen, antenna, levels and faults checks have nothing to judge
here: the configuration freezes nothing, the kit has no antenna rules, the block holds no hardened block, and the
project lists no fault of its own.

Every check's line and excerpts of the slack, clock, IR, DRC and LVS items of the release run are in
015-release-excerpt.txt (``scripts/signoff_excerpt.py``).

Views that stay built
=====================

The GDS and the parasitics are built by ``make views`` and not committed. Their sizes and SHA-256 checksums in run
015's build folder, build/backend/views, are given in the following table (``stat -c %s`` and ``sha256sum``). The GDS
records its write time in its library and cell headers, and each SPEF file its extraction date, so their checksums
change from build to build while their sizes and content do not: run 014's GDS has the same size and differs in 960
bytes, and its SPEF differs in the date line only.

=============== ============ ==================================================================
File            Bytes        SHA-256
=============== ============ ==================================================================
spu.gds         76,215,366   0758de7980c5d213236fe47cdbf5568879a388b05fe434888307e93be5839dca
spu_SS.spef     84,861,239   ade88a9b1d5402d8efb6f8348c03caec1ac396205734d9de4a8ea02113fcba96
spu_TT.spef     84,861,239   ade88a9b1d5402d8efb6f8348c03caec1ac396205734d9de4a8ea02113fcba96
spu_FF.spef     84,861,239   ade88a9b1d5402d8efb6f8348c03caec1ac396205734d9de4a8ea02113fcba96
spu.v           6,745,299    62fd8d68474e3d905a2ccbcc549714beb6438871a21916f8a411104f73d0d176
=============== ============ ==================================================================

The three SPEF files are one extraction copied, since the kit has one set of extraction rules. spu.v is the final
netlist that views/spu.v.gz holds compressed.
