==============================================
Run 004: clock trees and global route at HEAD
==============================================

The placed database of run 003 went through the clock tree stage and global routing with ``make groute`` at commit
5466f70, on eight threads. The trees are built at the slow corner with M5 wire parasitics for clock nets, ``clk_axil``
is delayed to the insertion delay of ``clk_pix`` because paths between the two are synchronous, and the SRAM clock
pins are hung on the register tree after it is built. Setup and hold are then repaired at the slow and fast corners
with 10 ps margins, after the tree and again after global routing.

Results
=======

The worst slacks after each stage are given in the following table, from ``reports/cts_timing.rpt``,
``reports/grt_timing_before_repair.rpt`` and ``reports/grt_timing.rpt``. Global routing parasitics are estimates.

=================================== ========== ========== ========== ==========
Stage                               SS setup   SS hold    FF setup   FF hold
=================================== ========== ========== ========== ==========
After the tree and its repair       -1.0 ps    -28.1 ps   +273.8 ps  -30.8 ps
Global route, before repair         -175.1 ps  -29.1 ps   +81.4 ps   -33.2 ps
Global route, after repair          +8.8 ps    +10.7 ps   +256.1 ps  +8.5 ps
=================================== ========== ========== ========== ==========

Global routing finished with no overflow on any layer, at 18.2% of the routing resources. The tree's repair found
4,745 hold endpoints and inserted 740 hold buffers, then stopped with RSZ-0064 (not all hold checks repaired within
the margin)::

    [INFO RSZ-0046] Found 4745 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 740 hold buffers.

The worst hold path after the tree was a scan connection from ``QN`` to ``SI``, from a flip-flop behind a clock gate
to one on a free branch, ``u_gfx_fifo.g_entry[4].word[8]`` to ``u_blend.gcr_4[3]``, at -30.8 ps at the fast corner. The gated branch reached its flip-flop at 185 ps and the free one at 266 ps. The repair after global
routing inserted 622 more hold buffers, which left every hold path positive.

The tree report also listed slew violations of up to 669 ps against the 320 ps limit on a few gate inputs, which were
not traced in this run and stay open for the routed database.

Diagnosis and next step
=======================

Gated branches arrive about 80 ps before free ones, which costs hold buffers on every scan connection that crosses
between them. The timing is met at global route with no overflow, so detailed routing was started on this database.
The skew between gated and free branches, and the slew violations, are to be read again on the routed database.
