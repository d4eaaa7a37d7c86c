==================================
Semmering-SPU Integration Notes
==================================

.. sectnum::

These notes give what the SoC must provide to ``spu`` and what it receives. The ports and registers are specified in
the Semmering-SPU Interface document.

Clocks
======

The SoC's clock controller drives ``clk_pix`` and ``clk_axil`` from one source, with ``clk_axil`` the pixel clock divided
by two. Paths between the two clocks are timed as synchronous paths of one pixel period, so the two clock ports must
arrive with their rising edges aligned at the block boundary.

The clock requirements are given in the following table.

======================================== ============ ==================================================
Requirement                              Value        Note
======================================== ============ ==================================================
clk_pix period                           930 ps       1,075 MHz
clk_axil period                          1,860 ps     clk_pix divided by two
clk_fab period                           1,250 ps     Asynchronous to both
clk_axil edge against clk_pix edge       ±20 ps       At the block's clock pins, every corner
======================================== ============ ==================================================

The block's constraints add the 20 ps of port skew to the setup and hold uncertainty of every path between ``clk_pix``
and ``clk_axil`` in both directions, on top of the specification's uncertainty. A larger skew at the SoC level must be
checked by flat timing of the two clocks' paths.

Resets
======

The three resets are asynchronous, active low, and each must be held low for at least 3.72 ns with all clocks running.
The block synchronizes each reset into every domain that uses it, so the SoC may assert and release them in any order.

Power
=====

The block has one supply, VDD, and one ground, VSS, at 0.7 V nominal. The SoC must land each rail on the block's M7
straps at points 50 um apart in both directions, or closer, and nowhere in the notch. These points are the sources of
the block's IR-drop analysis, which gives 15.3 mV on VDD and 14.6 mV on VSS on the final layout of run 011. A sparser
feed does not keep the block within 3%. Points 100 um apart give up to 29.8 mV, and a feed at the bottom edge, the
left edge and the top of the long arm alone gives up to 22.1 mV (Semmering-SPU Specification, section Power grid).

The drops of the block and of the SoC's grid up to the landing points add, so the specification's limit of 3% per
rail is shared between the two levels. The block's share, and what it leaves for the SoC's grid, are given in the
following table for the nominal supply and for the slow corner's 0.63 V, at which the limit is 18.9 mV. The block's
drop was analysed at the typical corner's power.

==== ========== ================ ============= ================= ==============
Rail Block drop Of 3% at 0.7 V   Left at 0.7 V Of 3% at 0.63 V   Left at 0.63 V
==== ========== ================ ============= ================= ==============
VDD  15.3 mV    73% of 21.0 mV   5.7 mV        81% of 18.9 mV    3.6 mV
VSS  14.6 mV    69% of 21.0 mV   6.4 mV        77% of 18.9 mV    4.3 mV
==== ========== ================ ============= ================= ==============

Outline and routing
===================

The block is L-shaped. The upper-right quarter of its bounding box is notched for the HDMI transmitter's link layer and
holds no cell, pin, strap or wire of the block on any layer. The block uses M1 to M7. M8 and M9 do not exist in the
reduced stack. The SoC's own M7 routing must avoid the block, whose M7 carries signals and straps.

Video pins are on the left edge, and stream, register, clock, reset and test pins on the bottom edge. The notch edges
carry no pin.

Hand-off views
==============

The block is delivered as the views given in the following table, all built by ``make views`` from the repository.

================ ====================================================================================
View             Content
================ ====================================================================================
GDS              Final layout, cells as instances, the SRAMs as the kit's fakeram abstracts
LEF              Abstract with pins, obstructions and the notch
Liberty          Timing model for each of the SS, TT and FF corners
Verilog          Final netlist with scan chains
SPEF             Extracted parasitics for each corner
SDC              Constraints for the ``func`` and ``shift`` modes
================ ====================================================================================

Test
====

In the ``func`` mode ``test_mode`` and ``scan_en`` are held at 0. In the ``shift`` mode both are held at 1 and every
clock runs at 100 MHz. Each scan chain lies within one clock domain, and the chain list is given with the netlist.
