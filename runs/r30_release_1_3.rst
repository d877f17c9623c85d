==================================
R30 Release 1.3 from a Clean Clone
==================================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of
commit 19eae6c, with an empty build folder (a link to a new folder under
``/var/cache``) and an empty HOME, as a new user would run it. It exited 0
after 130 minutes: 118 minutes of sign-offs and 12 of builds and checks, A0 and
A1 side by side with three jobs each and B once A0's had ended, with every
tool's time-out multiplied by four.

Builds
======

* The rebuilt A0 matched ``eco/base.sha256`` (``6_final.def: OK``,
  ``6_final.v: OK``), the patch made again equalled ``eco/metal_patch.tcl``
  and passed every next-state check, and the A0, A1 and B DEFs are byte for
  byte those of the record runs R27 to R29.

Verdicts
========

::

    SIGNOFF PASS aligner: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aligner_rev2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS aligner_eco: 31 passed; not applicable: rebuilt, levels, faults

The logic check passed on all three (A0 in 2,980 s, A1 in 3,751 s, B in
3,623 s), the last with the same RTL that failed it beside other jobs in run
R29. The mutant runs list survivor 7 as before (``signoff/pending``). Every
recorded figure lies within 2% of ``runs/signoff.csv`` (``record`` passed).

Project checks
==============

After the sign-offs the recipe ran the worst-path report, the clock gating
setup checks at slow (654 gates timed, none failing, worst +1.697 ns on A0
and A1 and +1.345 ns on B) and their failing case, the spare report (every
check passed), the mask comparison (416 nets changed, TopMetal1 and TopVia1
unchanged) and ``make checks`` on A0, A1 and B, each ``ci: 9 passed, 0
failed``.
