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
What each reset clears alone is given in the Semmering-SPU Interface, section Resets.

``s_axis_tready`` falls at the first ``clk_fab`` edge after ``rst_pix_n`` is asserted, from a ``clk_fab`` register, so
the timing model has no arc from ``rst_pix_n`` to ``s_axis_tready``. ``rst_fab_n`` lowers ``s_axis_tready`` at once,
and ``rst_axil_n`` the AXI4-Lite readies and valids. After ``rst_pix_n`` is asserted, palette writes are refused from
the third ``clk_axil`` edge until the fifth edge after its release. The fabric sends one object for every commit point
that takes one, whatever the window, and each frame whose object is late discards one object (Semmering-SPU Interface,
sections Object and frame and Malformed objects).

Power
=====

The block has one supply, VDD, and one ground, VSS, at 0.7 V nominal. The SoC must land each rail on the block's M7
straps at points 50 um apart in both directions, or closer, and nowhere in the notch. These points are the sources of
the block's IR-drop analysis, which gives 15.5 mV on VDD and 14.8 mV on VSS on the final layout of run 028. A sparser
feed does not keep the block within 3%. On the final layout of run 014, points 100 um apart gave up to 30.6 mV, and a
feed at the bottom edge, the left edge and the top of the long arm alone up to 24.7 mV (Semmering-SPU Specification,
section Power grid).

The drops of the block and of the SoC's grid up to the landing points add, so the specification's limit of 3% per
rail is shared between the two levels. The block's share, and what it leaves for the SoC's grid, are given in the
following table for the nominal supply and for the slow corner's 0.63 V, at which the limit is 18.9 mV. The block's
drop was analysed at the typical corner's power.

==== ========== ================ ============= ================= ==============
Rail Block drop Of 3% at 0.7 V   Left at 0.7 V Of 3% at 0.63 V   Left at 0.63 V
==== ========== ================ ============= ================= ==============
VDD  15.5 mV    74% of 21.0 mV   5.5 mV        82% of 18.9 mV    3.4 mV
VSS  14.8 mV    70% of 21.0 mV   6.2 mV        78% of 18.9 mV    4.1 mV
==== ========== ================ ============= ================= ==============

Outline and routing
===================

The block is L-shaped. Its bounding box is 139.32 um wide and 278.64 um high, and the upper-right quarter of the box
is notched for the HDMI transmitter's link layer. The notch holds no cell, pin, strap, wire or obstruction of the block
on any layer. The block uses M1 to M7. M8 and M9 do not exist in the reduced stack. The SoC's own M7 routing must avoid
the block, whose M7 carries signals and straps.

The parts of the bounding box are given in the following table, in micrometres from the block's lower left corner.

=================== ======= ======= ======= =======
Part                x0      y0      x1      y1
=================== ======= ======= ======= =======
Lower half          0.00    0.00    139.32  139.32
Upper left arm      0.00    139.32  69.66   278.64
Notch               69.66   139.32  139.32  278.64
=================== ======= ======= ======= =======

The technology of the reduced stack has no OVERLAP layer, because the kit's technology LEF leaves that layer's
definition out and the reduced stack removes layers without adding any. The LEF abstract therefore cannot draw the L as
an outline polygon. Its SIZE is the whole bounding box, and the L shows as the obstructions, which cover the lower half
and the upper left arm on M1 to M7 and leave the notch empty.

A floorplanner that reads the abstract takes the whole box as the block's footprint, so the SoC floorplan must free the
notch itself. With the installed OpenROAD, a hard macro placed in the notch passes check_placement beside the block,
and SoC routing can cross the notch on every layer, since the abstract has no obstruction there. The detailed placer
keeps standard cells out of the block's whole box (a cell placed in the notch was moved to the box's right edge), so
the link layer must enter the notch as a hard macro or a partition with an abstract of its own. The SoC's placement
blockages and keep-outs around the block must be drawn on the L, not on the box.

Pins
====

Video pins are on the left edge, on M6, and stream, register, clock, reset, test and scan pins on the bottom edge, on
M5. The notch edges carry no pin. The supply pins are the VDD and VSS straps on M7 over the whole L. On its own layer,
the obstruction stops at the layer's minimum spacing from every pin, so that a wire from outside the block reaches the
pin without a spacing error, and the straps are open for the SoC's supply connections.

.. include:: integration_pins.rst

Hand-off views
==============

The block is delivered as the views given in the following table. ``make views`` builds all of them into
``build/backend/views`` from the final layout. ``make views-commit`` runs the views' checks and copies the text views
that integration reads into ``views/`` of the repository. Each view starts with a comment that names the script
that wrote it and the design commit: the last commit that changed the RTL, the constraints, the flow, the scripts or
the make files. A later commit that changes only documents, records or the committed views leaves that name as it
was, so sign-off can compare the committed views with those that a build at any such commit writes (``rebuilt``).
The views hold no date.

========================= =================================== ===================== =====================
View                      File                                Corner and mode       Committed
========================= =================================== ===================== =====================
LEF abstract              ``spu.lef``                         All                   Yes
Timing model, late        ``spu_MODE_CORNER.lib``             Each of the six       Yes
Timing model, early       ``spu_MODE_CORNER_early.lib``       Each of the six       Yes
Constraints               ``spu_func.sdc``, ``spu_shift.sdc`` Each mode             Yes
GDS                       ``spu.gds``                         All                   No
Netlist                   ``spu.v``, compressed ``spu.v.gz``  All                   ``spu.v.gz``
Parasitics                ``spu_SS.spef``, ``spu_TT.spef``,   Each corner           No
                          ``spu_FF.spef``
========================= =================================== ===================== =====================

MODE is ``func`` or ``shift`` and CORNER is ``SS``, ``TT`` or ``FF``, the kit's corners as its Liberty gives them (SS
at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C). The constraints of each mode hold the port budgets
resolved to delays against a register of the built clock tree, so they stand without the project's procedures. The
final netlist is committed compressed (``gzip -n``, 0.8 MB); the GDS and the parasitics are built from the repository
but not committed, and the release record gives their sizes and checksums.

Changes of release 1.2
----------------------

Release 1.2 is a new layout of the repaired RTL (Specification, section RTL freeze). Run 028 built it at design
commit 5586ffc and wrote the committed views. Release 1.1's views are in ``views/eco1`` at commit b7efc0f. What
changes for integration against them is given in the following table.

=============== ==================================================================================================
View            Release 1.2 against release 1.1
=============== ==================================================================================================
LEF             Unchanged apart from its header: same outline, pins, layers and obstructions
Netlist         Changed: 56,755 cells against 57,146, the seven SRAMs included, with 8,353 scan flip-flops
                against 8,302 (section Test)
Liberty         Changed: the cell area (15,825 to 15,817 um2), the pin capacitances (by up to 6.1 fF, on the
                video pins), the clock insertion delays and the arc values, by up to 180.1 ps at SS in ``func``
                (the clock-to-output of ``s_axis_tready``) and 299.0 ps in ``shift`` (the setup of ``rst_fab_n``
                against ``clk_pix``). The ``shift`` models no longer have the arc from ``rst_pix_n`` to
                ``s_axis_tready`` (section Resets). No other arc appears or vanishes, the pins are the same, and
                neither release's models hold limits
SDC, ``func``   Changed in form: the expanded cell lists of the exceptions into the stream FIFO's two pointer
                synchronizers follow the repaired registers (1,186 and 5,782 cells against 1,185 and 5,750),
                and the port budgets name ``u_hscale1.product[2][26]``, ``u_coef.g_phase[2].g_tap[2].entry[1]``
                and ``u_stream_fifo.g_entry[2].entry_word[57]`` as their reference registers, with the same delay
                values
SDC, ``shift``  Changed in form as the ``func`` file, with other reference registers for ``clk_pix``,
                ``clk_axil`` and ``clk_fab`` and the same delay values, and ``scan_en`` is held on the SE pins of
                the 8,353 scan flip-flops
Ports, clocks   Unchanged
=============== ==================================================================================================

Two register behaviours change for software and are given in the Semmering-SPU Interface. OBJ_ERROR is raised at
every commit point that ends a late object, so each frame of a run of late frames raises it, where release 1.1
raised it for the first frame alone. UNDERFLOW_POS.LINE keeps the line of an underflow that is counted just before a
pixel reset, where release 1.1 could give LINE 0. Commit points must be at least 8 ``clk_pix`` cycles apart
(Interface, Commit point), a bound that every video format meets by far.

Shift constraints
-----------------

``spu_shift.sdc`` holds ``scan_en`` at 1 on the SE pins of the 8,353 scan flip-flops and leaves it free at the port
and at the 186 clock gates, as the shift timing models are written. Held at the port by case analysis, the constant
would reach the SE pin of each clock gate, and OpenSTA then disables the gate's unconditional CLK to GCLK arc, which
is the only arc of the ASAP7 ICG cell that passes a rising edge. Every register behind a clock gate would be left
without its clock, and no check would end or start at it, the 1,032 word registers of the stream FIFO among them.
Each gate is open in shift all the same, and the paths from ``scan_en`` into the gates' SE pins stay timed.
``test_mode`` is held at 1 at its port, and each crossing exception carries its reason in a comment above it.
``flow/write_constraints_shift.tcl`` writes the file and refuses to write one in which an exception has no reason or
the case analysis holds any pin other than these. An SoC-level shift constraint that holds the scan enable by case
analysis at the SoC's own pin stops the block's clock gates in OpenSTA in the same way, so it must hold the scan
enable on the scan flip-flops' SE pins as the block's file does.

``make check-shift-view`` times the delivered netlist flat in OpenSTA with the parasitics and ``spu_shift.sdc``, at
SS and at FF in a session each. It counts the registers at whose clock pin the clock edge of their timing checks
does not arrive, and the scan inputs that have no setup or no hold check, and it fails unless both counts are zero.
Its results on the final layout of run 028 are given in the following table, out of 8,374 registers (scan
flip-flops, reset synchronizer stages and SRAMs) and 8,353 scan inputs.

====== =================== ===================== ================= =================
Corner Unclocked registers Untimed scan inputs   Worst setup       Worst hold
====== =================== ===================== ================= =================
SS     0                   0                     +692.98 ps        +14.19 ps
FF     0                   0                     +810.62 ps        +9.54 ps
====== =================== ===================== ================= =================

The worst shift setup slack is on the bound of one pixel period from a stream FIFO word into
``u_stream_fifo.fifo_read_data[127]``. The worst shift hold slack is at the data input of ``u_blend.y_1[6]`` at FF
and at the scan input of ``u_obj_buf.skid_data[23]`` at SS, a link of a ``clk_pix`` chain, whose worst hold at FF is
+9.85 ps.

Parasitics
==========

The SS, TT and FF parasitics files are copies of one extraction, because the kit has one set of extraction rules. The
block's timing therefore uses the same RC at every corner, in the flow and in sign-off alike, and slow and fast RC are
not separate extractions. The variation of the interconnect is covered instead by the constraints, which derate
every net delay by 5%, late and early, at every corner, as they derate cell delays.

Timing models
=============

Each mode has a late and an early timing model at each corner, written by OpenROAD's ``write_timing_model`` from the
final layout and its parasitics, with one corner loaded in each session. Both carry the same setup and hold arcs at
the inputs and the clock trees' insertion delays at the clock pins. They differ in the clock-to-output arcs, where the
late model gives the latest arrival at each output, for setup analysis, and the early model the earliest, for hold
analysis. The SoC reads them as a pair at each corner, in OpenSTA for example with ``read_liberty -max spu_func_SS.lib``
and ``read_liberty -min spu_func_SS_early.lib``.

The models' arcs start at the block's pins. The constraints drive every input with ``BUFx2_ASAP7_75t_L``, and that
cell's delay would enter every arc and be counted again by the SoC's own drivers and clock tree, so the models are
written without it. Each input keeps the slew that the cell gives it in the layout, which sets the first stage's delay
inside the block. The models hold no derate and no clock uncertainty, and the SoC applies its own to the block's arcs.
The shift models time the registers behind the clock gates with ``scan_en`` held on the scan flops alone, because
OpenSTA passes no clock edge through a clock gate whose SE pin is held at 1.

``write_timing_model`` writes one clock-to-output table for each output, which holds the latest arrival at the pin's own
load and extends it along the load axis by the driving cell's delay into a lumped load. Because the pin's wire shields
an external load from the driving cell, the table read late at the constraints' load of 5 fF, by 5.5 to 9.6 ps at SS in
run 011, and it held the latest arrival only, so that the earliest arrival at ``s_axis_tready`` lay 188 ps before it at
SS. The flow therefore moves each table so that it meets the arrival of the layout at 5 fF, the latest in the late model
and the earliest in the early model, and keeps the table's slope along the load axis.

The models are checked against flat timing of the final layout at every corner and mode by ``make view-checks``. The
check times the layout with its parasitics and the mode's constraints, and the model in a wrapper with the same
constraints, both without derates. Both drive each input pin as the models are written, without the constraints'
driving cell and with the slew that the cell gives the pin. The check compares setup and hold at the inputs and the
latest and earliest clock-to-output at the outputs, for the ports given in the following table.

=================== ======================================================================================
Interface           Ports
=================== ======================================================================================
Video in            ``vid_in_valid``, ``vid_in_sof``, ``vid_in_eol``, ``vid_in_y[0]``, ``vid_in_cb[5]``,
                    ``vid_in_cr[9]``
Video out           ``vid_out_valid``, ``vid_out_sof``, ``vid_out_eol``, ``vid_out_y[0]``, ``vid_out_cb[5]``,
                    ``vid_out_cr[9]``
Stream              ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tdata[0]``, ``s_axis_tdata[127]``,
                    ``s_axis_tready``
Registers           ``s_axil_awvalid``, ``s_axil_awaddr[2]``, ``s_axil_wvalid``, ``s_axil_wdata[0]``,
                    ``s_axil_wdata[31]``, ``s_axil_wstrb[3]``, ``s_axil_bready``, ``s_axil_arvalid``,
                    ``s_axil_araddr[11]``, ``s_axil_rready``, ``s_axil_awready``, ``s_axil_wready``,
                    ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid``, ``s_axil_rdata[0]``,
                    ``s_axil_rdata[31]``
Interrupt           ``irq``
Scan                ``scan_in[0]``, ``scan_in[15]``, ``scan_out[0]``, ``scan_out[15]``
=================== ======================================================================================

Setup and hold must agree with flat timing within 6 ps, and clock-to-output within 2 ps. A model written from the
layout at the pins' own slews and loads reproduces flat timing up to the interpolation of its tables, which gave at
most 0.001 ps in both modes at SS, TT and FF on the committed views of run 028. The tolerances are far above that and
far below the errors that the check must catch: a model with one setup arc scaled by 1.1 misses by 24 ps,
which ``make view-selftests`` shows, and one written with the driving cell's delay inside its arcs missed by 27 ps at
SS in run 011. The check does not tell the two modes apart, since their arcs at these ports are equal.

A top-level timer adds what no Liberty model can hold. It computes its own driver's delay into an input pin from the
pin's capacitance as one lumped load, while flat timing sees the wire inside the block as a resistive net, which
shields part of that load. The difference grows with the wire between pin and input buffer and is largest on the video
inputs, whose pin nets cross the SRAM columns. The following table gives the largest differences with
``BUFx2_ASAP7_75t_L`` driving every data input, in the ``func`` mode on release 1.2's layout of run 028, as
runs/030-lumped-load.sh measures them. A negative hold difference means that the model reads the hold requirement
lower than flat timing.

========== ============================== ============================== ==============================
Corner     Video inputs, hold / setup     Stream inputs, hold / setup    Register inputs, hold / setup
========== ============================== ============================== ==============================
SS         -6.1 / +5.1 ps                 -0.2 / -1.0 ps                 -0.4 / -1.5 ps
TT         -5.8 / +5.2 ps                 -0.1 / -0.7 ps                 -0.2 / -1.0 ps
FF         -5.0 / +4.6 ps                 0.0 / -0.5 ps                  -0.2 / -0.6 ps
========== ============================== ============================== ==============================

The largest difference is at ``vid_in_cr[2]`` in every corner. The SoC's hold margin on paths into the video inputs
must cover 6.1 ps at SS and 5.0 ps at FF, or the SoC must time those paths flat.

Test
====

In the ``func`` mode ``test_mode`` and ``scan_en`` are held at 0. In the ``shift`` mode both are held at 1 and every
clock runs at 100 MHz. Each scan chain lies within one clock domain, and the chain list is given with the netlist.

The block has 16 chains between ``scan_in[N]`` and ``scan_out[N]``, given in the following table with their lengths
in the netlist of run 028. The SDFH scan flip-flop has only an inverted output, so a chain inverts at every stage, and
a pattern comes out inverted when the chain's length is odd. ``make check-scan`` shifts a pattern through every chain
of the final netlist in Icarus, 1,172 shift cycles in all on run 028, twice the longest chain (578) and 16
cycles more.

========== ========== ========================================
Chains     Clock      Flip-flops
========== ========== ========================================
0 to 9     clk_pix    577, but chain 9: 578
10 to 12   clk_axil   467, but chain 10: 466
13 to 15   clk_fab    394
========== ========== ========================================

Estimates and open items
========================

The SRAM views are typical only, and the block's constraints derate them by 10% on each side, so every timing figure
through an SRAM and the SRAMs' share of the power (32.8 of 42.2 mW in run 028) are estimates. The three SPEF files are
one extraction. The block's limiting setup paths are the pixel reset's fan-out into the line buffer's held words (+10.0 ps at SS),
and its closest clock-path slew is 80.0 ps, at the 80 ps limit, on the gated tree ``u_obj_buf.skid_clk``.

The committed views are those of run 028, from an empty build folder on the design sources of commit 5586ffc. Run
030 built them again, equal byte for byte, from an empty build folder at commit b6aab83, which holds them, and signed
release 1.2 off (README, section Releases).
