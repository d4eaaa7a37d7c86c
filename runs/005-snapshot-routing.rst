===========================================================
Run 005: clock trees, global and detailed route, snapshot
===========================================================

The placed database built from the working tree after commit 0207585 went through the clock-tree stage, the global
route and the detailed route on 8 threads. The first clock-tree runs took an earlier placement of the same commit. The slacks below are the resizer's own, on placement or
global-route parasitics, at the slow (SS) and fast (FF) corners with both loaded in one session.

Clock trees
===========

The first runs of the clock-tree stage repaired timing against paths that sign-off does not time. The flow frees
``scan_en`` during repair, so that the shift paths into SI get their hold repair, and the placement had left that net
unbuffered under its case analysis. Its paths to SE then read -33.7 ns::

    Startpoint: scan_en (input port clocked by clk_pix)
    Endpoint: u_regs.video_width[3]$_SDFFE_PN0P_
                                -481.8   slack (VIOLATED)

The stage now buffers ``scan_en`` with ``repair_design`` and cuts the paths that start at it. Setup repair then met
at -0.8 ps, where before it had stopped at -1,117 ps.

The SRAMs were first hung on the nearest leaf net of the register tree. Their 25 fF clock pins slowed those leaves,
the SRAMs were clocked up to 180 ps after the earliest registers, and hold repair took 9,772 buffers. A copy of the
leaf buffer at the leaf's own level left the SRAMs about 35 ps late, and hold repair stopped at its buffer limit
(RSZ-0060, 11,170 buffers, -100 ps left at ``u_palette.u_palette0.u_ram/addr_in[1]``). Each SRAM now takes a copy of
its nearest leaf buffer, fed one or more levels up so that it is at least 40 ps ahead of that leaf's registers, and
``clk_axil``, which the tree builder made about 77 ps earlier than ``clk_pix``, gets eight BUFx12f stages at its root.
The gated and free branches of each clock came out within 16 ps of each other on average, so none was padded.

The figures of the stage are given in the following table.

=========================================== ============== ==============
Item                                        First run      Final run
=========================================== ============== ==============
Placement                                   earlier        later
SRAM clock                                  nearest leaf   copied buffer
``scan_en`` paths                           timed          cut
Hold buffers inserted                       9,772          8,096
Hold endpoints found (10 ps margin)         4,966          4,933
SLVT cells after repair (global route)      n/a            1.8%
Setup WNS, SS                               -1,116.5 ps    -0.8 ps
Hold WNS, SS / FF                           10.0 / 6.4 ps  10.5 / 6.3 ps
Stage run time                              n/a            5 min 43 s
=========================================== ============== ==============

Most of the remaining hold endpoints are SRAM inputs, which need 50 ps of hold at every corner, and SI pins of chains
that the stitch ordered by location across leaves with different arrivals.

Global route
============

The global route on M2 to M7, with 0.50 of M2, 0.30 of M3, 0.20 of M4 and M5 and 0.10 of M6 and M7 held back, ended
without overflow. Repair on its parasitics added 495 hold buffers and left setup at +9.6 ps (SS) and hold at +10.8 ps
(SS) and +9.9 ps (FF). The layer usage is given in the following table.

===== ========== ======== =========
Layer Resource   Demand   Usage
===== ========== ======== =========
M2    362,476    128,811  35.5%
M3    652,199    229,469  35.2%
M4    557,025    91,195   16.4%
M5    602,085    120,686  20.0%
M6    657,751    38,489   5.9%
M7    623,156    21,962   3.5%
===== ========== ======== =========

Utilization over the L-shaped core polygon was 57.8% after this stage, against 53% at the floorplan.

Detailed route
==============

Fill went in before the router (76,494 filler and decap cells). The violations fell from 17,540 after the first
iteration to 247 after the tenth and then stayed near 234, all on M4 and M5 at the pin edges of the seven SRAMs, for
example::

    violation type: Short
        srcs: inst:u_obj_buf.u_buffer0.u_ram net:u_obj_buf.ram_read_data0\[58\]
        bbox = (17.7970, 19.9200) - (17.8000, 19.9440) on Layer M4

The mirrored SRAMs' pin edges lie at x = 17.800, 38.485 and 38.533 um, off the M3 and M4 track grid. This run did not
reach the final database; the GDS, the views and the layout checks were not run on it.

Checks on bad inputs
====================

Each of the project's own layout checks was seen to fail once on a bad input, as the following table gives. The
inputs marked as routed were made from the global-route database of this run; the clock-tree check was tried on a
10,000-cell test layout made outside this repository, since this run had no extracted layout yet.

================== ============================================================= ===========================================
Check              Bad input                                                     Result
================== ============================================================= ===========================================
clock tree         a 30 ps clock-path transition limit added to the constraints  CLOCKS FAIL, 154 pins over the limit
SLVT share         every third LVT cell swapped for its SLVT twin                VT FAIL, 34.5% SLVT
utilization        one scan flop moved into the notch                            UTIL FAIL, 1 instance in the notch
grid report        no sign-off report.json                                       GRID FAIL, IR drop missing
scan shift         one flop left out of chain 4 in the chain list                SCAN FAIL, chain 4
reset X check      ``irq`` cut from its driver in the netlist                    XCHECK FAIL, irq unknown
================== ============================================================= ===========================================

On the unaltered global-route netlist the scan shift passed on all 13 chains (8,253 flops, 1,374 cycles, 3.5 min in
Icarus), and the reset check found all 10 control outputs known in each of 200 ``clk_pix`` cycles after the minimum
reset.

Fix that followed
=================

The SRAM pins are 24 nm M4 bars at the LEF's left edge, on a 288 nm pitch from 48 nm. Mirrored at x = 1.08 um and at
y = 3.24 um, the outer column's pins lay 5 nm off the nearest M3 track and 24 nm off the M4 tracks, exactly between two
of them. The floorplan now places every SRAM at a y that is a multiple of 2.16 um (48 nm tracks, 270 nm rows) and at
an x that centres its pins on an M3 track, which moves each SRAM by at most 36 nm in x and 2.16 um in y.
