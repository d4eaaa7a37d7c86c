=====================================
Run 001: first synthesis and H_TAPS
=====================================

The full RTL was synthesized with the project's Yosys script at the three smallest tap counts, onto ASAP7 LVT at
the slow corner, before scan. The cell counts decide ``H_TAPS``, which the plan leaves open between 2 and 6 until the
first synthesis gives the area. The counts come from ``make synth H_TAPS=N`` at commit ae4e1d7, read from
``reports/synth_cells.txt``.

The results are given in the following table.

======== ========= ============ ======== ============
H_TAPS   Cells     Cell area    Flops    Clock gates
======== ========= ============ ======== ============
2        44,568    5,813 um2    7,630    154
3        50,373    6,557 um2    8,176    186
4        57,631    7,445 um2    8,703    218
======== ========= ============ ======== ============

Each added tap costs about 6,500 cells, mostly in the two horizontal filters (four 8 by 10-bit products per tap) and the
coefficient table (32 phases of 10 bits per tap). At 4 taps the design is 15% over the planned 50,000 instances before
scan, clock tree and repair, and at 2 taps it is 11% under. ``H_TAPS`` is therefore set to 3, which comes nearest the
planned size. The box that 3 taps give at 53% starting utilization is about 278 um high, so the outer SRAM column of
OBUF0, OBUF1 and LBUF2 fits, and no SRAM moves to the short arm.
