==================================
Run 002: first placements at SS
==================================

The full design went through synthesis, scan swap, floorplan, power grid and timing-driven placement at the SS
corner (0.63 V, 100 C) with ideal clocks, while the RTL was still being completed. Three runs decided the changes
below. The figures are the worst setup slack of ``clk_pix`` in the ``func`` mode after detailed placement, from
``reports/7_place_func_timing.txt``.

Runs
====

The first run had ``H_TAPS`` = 4 and no timing repair after placement. Its worst paths ran from the coefficient lookup
register into the horizontal filters' product stage, where one lookup register fans out to every multiplier of both
filters::

    Startpoint: u_coef.lookup_coef[21]$_SDFF_PN0_
    Endpoint: u_hscale1.product[1][17]$_SDFF_PN0_
                                -294.5   slack (VIOLATED)

The second run, at ``H_TAPS`` = 3, was dominated by the expander's almost-full logic, which then depended on the
retirement of the head bundle through its pixel counts::

    Startpoint: u_expander.head_count0[6]$_DFF_P_
    Endpoint: u_expander.expand_almost_full$_SDFF_PP0_
                                -686.9   slack (VIOLATED)

The expander's fill count and almost-full flag were then restructured in the RTL, and one ``repair_timing -setup``
pass was added after ``repair_design`` in the placement stage. Before that pass the worst slack was -273.9 ps on 365 endpoints, and after
it +0.2 ps at the resizer's own estimate. Detailed placement left the result below.

Result
======

The figures of the last run are given in the following table.

=========================== ===================
Item                        Value
=========================== ===================
Cells after synthesis       50,578
Placed instances            53,741 (3,101 taps)
Cell area                   7,540 um2
SLVT cells                  220 (0.43%)
Die                         139.32 x 278.64 um
Starting utilization        52.8% of the L
clk_pix setup, func         -3.0 ps (TNS -9.5 ps)
clk_axil setup, func        +488.7 ps
clk_fab setup, func         +114.3 ps
Hold, func, ideal clocks    +16.6 ps or more
Scan chains                 13 (9 clk_pix, 2 clk_axil, 2 clk_fab)
=========================== ===================

The remaining worst paths are ``u_gfx_fifo.read_pointer[2]`` to the blender's chroma product,
``u_parser.fill_mode`` to the parser's next-code table and ``u_expander.read_select[3]`` to the expander's total,
each within a few picoseconds. The clock tree will change these figures, and hold at the fast corner was not timed.
