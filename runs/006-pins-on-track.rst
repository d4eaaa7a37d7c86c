=============================================
Run 006: SRAM pins on track, through route
=============================================

After run 005 stalled at the SRAM pin edges, the floorplan was changed to centre every SRAM's pins on the M3 and M4
tracks (commit e405ac6), and the design went through floorplan, placement,
the clock tree stage and global routing again with ``make groute``, on eight threads. The clock tree stage is the one
of run 005, which hangs each SRAM on a copy of its nearest leaf buffer fed from higher up the tree and buffers
``scan_en``.

The SRAM origins are given in the following table, from ``reports/floorplan.txt``.

====================================== ========= =========
SRAM                                   x um      y um
====================================== ========= =========
OBUF0, OBUF1, LBUF2 (outer column)     1.085     4.32, 90.72, 177.12
PAL0, PAL1 (inner column)              30.181    4.32, 49.68
LBUF0, LBUF1 (inner column)            21.821    95.04, 181.44
====================================== ========= =========

The worst slacks are given in the following table, against run 004.

=================================== ========== ========== ========== ==========
Stage                               SS setup   SS hold    FF setup   FF hold
=================================== ========== ========== ========== ==========
Run 004, global route after repair  +8.8 ps    +10.7 ps   +256.1 ps  +8.5 ps
Run 006, after the tree             -7.3 ps    +12.5 ps   +294.1 ps  +6.1 ps
Run 006, global route after repair  +5.6 ps    +13.9 ps   +247.2 ps  +10.0 ps
=================================== ========== ========== ========== ==========

Global routing again finished with no overflow, at 18.2% of the resources. Hold now closes in the tree stage, but at
a cost of 7,682 hold buffers there and 366 more after global routing, against 740 and 622 in run 004, and the design
area grew to 16,342 um2 including the SRAMs, or 8,617 um2 of cells::

    [INFO RSZ-0032] Inserted 7682 hold buffers.
    Design area 16342 um^2 43% utilization.

Most of those buffers sit on the SRAM inputs, whose hold time is 50 ps, and on scan connections between gated and free
branches of the trees. Stitching the chains after the tree, by clock leaf, is the next change to try for the scan part.

Detailed routing of this database (``make droute``, eight threads, about 30 minutes) converged to no marker, against
the 234 at which run 005 stalled. The router's markers after each iteration are given in the following table.

=========== =========== ===========
Iteration   Run 005     Run 006
=========== =========== ===========
0           17,540      16,012
1           3,762       2,660
2           3,042       2,052
3           510         132
4           331         14
5           291         4
6           271         4
7           near 234    0
=========== =========== ===========

The router's own antenna check found no violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

``make final gds`` then added fill and wrote the GDS, with the SRAMs as black boxes, since the kit's fakeram macros
have no layout. The stack proof (``make check-stack``) passed on both::

    STACK PASS: no shape on M8, M9, V7, V8 or above in build/lead/backend/final.odb
    STACK PASS: no shape on M8, M9, V7, V8 or V9 in build/lead/backend/final.gds

Timing was not extracted from the routed layout, and the sign-off checks, the views and the project's other layout
checks were not run on it.
