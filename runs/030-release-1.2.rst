=================================================
Run 030: release 1.2's one-commit sign-off
=================================================

Run 030 signs release 1.2 off. It went from an empty build folder in a fresh clone of commit b6aab83, which holds
run 028's views and records and the design sources of commit 5586ffc, with ``make signoff CPU_LIST=0-7``, eight
threads per step. The checkout stayed at b6aab83 for the whole run. The ``--release`` run followed on its build.

===== ========= ====== ======== ====================================================================================
Run   Commit    Cores  Started  Outcome
===== ========= ====== ======== ====================================================================================
030   b6aab83   0-7    05:41    SIGNOFF PASS in ``make signoff`` and in the ``--release`` run; every own check and
                                self-test passed
===== ========= ====== ======== ====================================================================================

Layout
======

Every stage ran from an empty build folder. The synthesized netlist, the placed database and the clock-tree database
are equal byte for byte to run 028's. The global-route, routed and final databases differ from run 028's in a few
hundred bytes near the start of the file, while everything written from them is equal: the DEF and the route guides
of global route, the routed DEF, and the final netlist, DEF and SPEF (the SPEF's date line aside). Every instance
pin's preferred access points are the same in position and layer in both runs. In the global-route database four of
the 193,191 carry another database id, and in the routed database none does (runs/030-access-points.py). The
other differing bytes lie in the first megabyte of the file, among the data of the cell masters' pins, and were not
decoded further. The global-route logs
differ only in the run times of the pin-access step and of the router.

Detailed routing went through the same marker counts as run 028 (17,184, 2,903, 2,191, 175 and 26 after iterations
0 to 4, then 0). The stage times were: synthesis to placement 8 minutes, clock tree 21, global route 20, detailed
route 64, final and ECO 45, views 14, sign-off 53, own checks and self-tests 34, the last 18 beside the ``--release`` run.

Sign-off
========

The sign-off run of ``make signoff`` ended::

    PASS  rebuilt      16 of 16 items passed, 4 s
    SIGNOFF PASS spu: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` found the views built in this run equal to the committed ones, and the figures that the run wrote to
runs/signoff.csv are equal to the committed ones of run 028, so the checkout was left unchanged. The figures are those
of record 028: setup +10.0 ps at SS in ``func`` (``u_pix_reset.stage2`` into
``u_line_buf.g_sram[0].held_word[119]``), hold +9.8 ps at FF, IR 2.21% on VDD, DRC on 79 windows with 0 violations
in the rules judged, LVS with 0 opens and 0 shorts, bench 17 of 17, coverage, mutants (survivors 16 and 91), gate
simulation 24 of 24, ``equiv`` and ``rtl`` (runs/030-signoff-excerpt.txt).

The ``--release`` run on the same build started at 09:43, once the sign-off run of ``make signoff`` had ended, on
cores 8 to 14 with seven jobs beside the own checks, and ended::

    PASS  rebuilt      16 of 16 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS spu: 30 passed; not applicable: frozen, antenna, levels, faults

at 10:31, 48 minutes after its start (runs/030-release-excerpt.txt). ``record`` compared the run's figures with
runs/signoff.csv and found them equal.

Own checks
==========

Every layout check passed with run 028's figures: ABSTRACT, MODEL in both modes at SS, TT and FF, SHIFT VIEW at SS and
FF, STACK on the final database and GDS, CLOCKS, VT 2.70% SLVT of 56,746 cells, UTIL 56.71%, SCAN 16 chains with
8,353 flip-flops and 1,172 shift cycles, XCHECK, GRID, HOLD 1,767 hold buffers and PATHS. Every self-test failed on
its bad input, as it must (14 ``SELFTEST PASS`` lines), and ``make check-reset-crossings`` ended RESET CROSSINGS
PASS. ``make signoff`` ended at 10:01 with exit status 0, 4 hours 20 minutes after its start.

Timing models and a top-level timer
===================================

runs/030-lumped-load.sh times every video, stream and register input with the constraints' driving cell in both the
flat layout and the timing models, as a top-level timer does. It ran on run 028's build in the ``func`` mode at SS,
TT and FF, on cores 8 to 14 beside this run. The largest differences are at ``vid_in_cr[2]``::

    func SS: 896 figures of 224 inputs with the driving cell
      hold  model - flat: from -6.063 to -0.109 ps
      setup model - flat: from -1.681 to +5.072 ps

TT gave -5.8 and +5.2 ps and FF -5.0 and +4.6 ps. The stream and register inputs stay within 1.5 ps. The integration
notes give these figures (section Timing models). The ``shift`` mode was not measured this way; the model check finds
the arcs of the two modes equal at these pins.

Not done in this run
====================

The bench test ``reset_pix_edge`` (commit 8594b6a) is later than the signed-off commit, so this run's bench did not
include it. It passed in ``make ci`` at 8594b6a.
