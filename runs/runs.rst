===================
Semmering-SPU runs
===================

Every run that decided something is listed in the following table, with its record beside it. Slacks are the worst
of ``clk_pix`` in the ``func`` mode at SS, in ps.

===== ========= ============= ========= ========== ========= ========= ======= ========= ======== =========================
Run   Commit    Stage         WNS       TNS        Hold      Overflow  DRC     Area um2  Cells    Record
===== ========= ============= ========= ========== ========= ========= ======= ========= ======== =========================
001   ae4e1d7   synthesis     n/a       n/a        n/a       n/a       n/a     6,557     50,373   001-synthesis-taps.rst
002   3bd145c   placement     -3.0      -9.5       +16.6     n/a       n/a     7,540     53,741   002-first-placement.rst
003   0ab6242   placement     -2.9      -11.1      +26.3     n/a       n/a     7,527     50,677   003-placement-head.rst
===== ========= ============= ========= ========== ========= ========= ======= ========= ======== =========================

Hold at placement is with ideal clocks. Overflow and DRC counts come from global and detailed routing, which these
runs did not reach.
