===================================================================
Run 018: both releases from an empty build folder at commit fb0fbcf
===================================================================

Run 018 ran ``make signoff CPU_LIST=8-14 THREADS=8`` in a fresh clone of commit fb0fbcf with an empty build folder,
side by side with run 017 on the other cores, from 14:33. Commit fb0fbcf holds ECO 1's closing scripts but not yet
its views (views/eco1 came with 02ec2a8), so this run could not sign release 1.1 off: it is a rehearsal of the
one-commit run that the work statement asks for, made to see that an empty folder gives run 017's ECO. Seven cores
ran the eight threads of each step.

Release 1.0
===========

The release half ended as run 015 did::

    SIGNOFF PASS spu: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` passed 16 of 16 items against release 1.0's committed views, and every own check passed and every
self-test failed on its bad input, as it must (VT 2.94% of 56,851 cells, UTIL 56.61%, SCAN 8,253 flip-flops and 1,160
shift cycles, 1,766 hold buffers, MODEL PASS in both modes at SS, TT and FF, STACK PASS). The sign-off report's
figures equal those of run 015's release run in every entry but the RTL simulation's run time. The final database
was written at 15:49 and the sign-off and checks ended at 16:44.

ECO 1
=====

The ECO stage gave run 017's lines, step for step::

    eco1: routed patch, slow setup 3.5 hold 11.5, fast setup 204.2 hold -3.6 ps, misses 0 1 0 0
    eco1: round 1: 1 added, 0 resized, 0 removed, 23 nets rerouted, 0 DRC, slow setup 3.5 hold 11.5, fast setup 203.6 hold 3.8 ps, misses 0 0 0 0, 21.1 min
    eco1 changes: 476 cells added, 190 removed, 0 resized, 0 moved

Its sixteen committed views (LEF, twelve Liberty models, two SDC files, compressed netlist) are byte for byte the
files in views/eco1 that run 017 wrote, and so is its final netlist; its SPEF differs from run 017's only in the
``*DATE`` line. Its sign-off ended::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.committed: there is no file views/eco1/spu.lef
    SIGNOFF FAIL spu_eco1 (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

``rebuilt`` failed because commit fb0fbcf has no views/eco1; every other check passed, and the report's figures
equal run 017's in every entry but the RTL simulation's run time. The own checks of the ECO's layout then passed
with run 017's figures (STACK PASS, CLOCKS PASS in both modes at SS, TT and FF, VT 2.92% of 57,137 cells, UTIL
56.74%, SCAN 8,302 flip-flops and 1,182 shift cycles, XCHECK PASS, SHIFT VIEW PASS at SS and FF with every register
clocked, HOLD 1,767, ABSTRACT PASS, MODEL PASS in both modes at SS, TT and FF), and the shift-view self-test failed
on its bad input, as it must. ``make signoff`` ended with exit status 2 after 249.5 minutes, from the ECO sign-off's
``rebuilt`` alone; on seven cores beside run 017, so a run on eight free cores should take less.

What it shows and what it does not
==================================

An empty build folder at the ECO's script commit gives the closed ECO of run 017 and its views exactly, so a run at a
later commit that changes no design or ECO source gives them again. Release 1.1 is still not signed off: the
one-commit ``make signoff`` at a commit that holds views/eco1, and both ``--release`` runs on its build, are not made.
