===========================================
Run 013: the ECO's later rounds lose setup
===========================================

Run 013 is ``make signoff CPU_LIST=0-7 THREADS=8`` at commit 79c9119, in a fresh clone with an empty build folder.
It carries the two mends of run 012's own-check misses: clock drivers sized up where their loads see more than 65 ps
in the placement estimate, and the timing-model check driving each pin as the models are written. It stopped in the
ECO stage after 73 minutes, so it reached no sign-off run and no own check.

Clock tree and routing
======================

The tree stage sized up 15 clock drivers before the balancing and none after the SRAMs joined the tree. On the tree
stage's database the project's clock-tree report, run with placement estimates, gave a worst clock-path slew of
64.8 ps at SS (75.0 ps for run 012's tree) and 42.4 ps of ``clk_pix`` register skew. The worst slacks of each stage
are given in the following table, in ps.

=================================== ========== ========== ========== ==========
Stage                               SS setup   SS hold    FF setup   FF hold
=================================== ========== ========== ========== ==========
Tree, after repair (estimate)       -5.6       +12.1      +257.5     +5.8
Global route, after repair          +6.4       +10.8      +214.0     +9.6
ECO, before repair (extracted)      +9.3       +6.6       +199.6     -0.0
ECO, after round 1                  -22.7      +11.8      +181.1     +8.4
ECO, after round 2                  -42.5      +11.8      +176.7     +10.0
=================================== ========== ========== ========== ==========

The tree stage added 1,435 hold buffers and global route 216. Detailed routing converged to no marker in 23 minutes.

ECO
===

The routed database had 29 slew and load misses, most of them the 128 loads of one net driven by a BUFx24 that
placement had inserted (``load_slew439``), at 336 ps against the 320 ps limit at SS. The rounds went as follows::

    eco: routed database, slow setup 9.3 hold 6.6, fast setup 199.6 hold -0.0 ps, 29 slew or load violators
    eco: round 1: 279 nets rerouted (0 for DRT-1231), 0 DRC, slow setup -22.7 hold 11.8, fast setup 181.1 hold 8.4 ps, 25 slew or load violators, 16.7 min
    eco: round 2: 40 nets rerouted (0 for DRT-1231), 0 DRC, slow setup -42.5 hold 11.8, fast setup 176.7 hold 10.0 ps, 0 slew or load violators, 11.6 min

In the third round the setup repair stopped on an error of the resizer::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_51538_/Y' and net '_14144_' at grid (89775, 126255): found route to 1 pins, expected 2
    Error: eco.tcl, 283 RSZ-0074

The worst endpoints after round 2 are the line buffer's ``held_word`` registers behind the SRAM read data. Each round
repaired on one extraction and was judged on the next, after the router had also moved wires it was not asked to
move, so the repair's own estimate of a round was not what the next extraction showed. Whether the slew repair's
buffer on the 128-load net lies on those paths was not traced. Run 012's ECO had needed one round and met every bar; rounds two
and three had not run before this one.

What follows
============

The ECO must judge a round before it keeps it: a round that leaves setup worse than it found it is to be rolled back
and its misses repaired without rerouting, and the global routes must be rebuilt for the nets that the repair touches
(RSZ-0074). The 128-load net needs its own buffer tree at placement, since one BUFx24 cannot drive it within the slew
limit once routed. None of this was built or run here.
