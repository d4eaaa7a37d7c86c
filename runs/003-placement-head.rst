==========================================
Run 003: placement of the bench-clean RTL
==========================================

The design was placed again after the bench had found the palette restart fault in the sequencer, the SDC had gained
the 20 ps port skew between ``clk_pix`` and ``clk_axil``, and the stitcher had been changed to use every scan port.
The run is ``make place`` at commit 0ab6242, at the SS corner with ideal clocks.

The figures are given in the following table, against run 002.

=============================== =================== ===================
Item                            Run 002             Run 003
=============================== =================== ===================
Cells after synthesis           50,578              50,677
Cell area after placement       7,540 um2           7,527 um2
Die                             139.32 x 278.64 um  139.32 x 278.64 um
clk_pix setup, func             -3.0 ps             -2.9 ps (TNS -11.1)
clk_axil setup, func            +488.7 ps           +465.1 ps
clk_fab setup, func             +114.3 ps           +145.3 ps
Hold, func, ideal clocks        +16.6 ps            +26.3 ps
Scan chains                     13, longest 679     16, longest 572
=============================== =================== ===================

The ``clk_axil`` slack fell by the added inter-clock uncertainty. The sixteen chains are ten of 571 or 572 flip-flops
in ``clk_pix``, three of 452 or 453 in ``clk_axil`` and three of 393 or 394 in ``clk_fab``. The CI entry point, run on a
fresh clone of commit 49940b6 with an empty home folder, passed in about 15 minutes: design,
bench and mutants, the floorplan and constraint checks on the globally placed database, and the early sign-off
(placement, sdc, constrained, exceptions).
