==================================
R34 Release 1.4 from a Clean Clone
==================================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of
commit 07dab3f, with an empty build folder (a link to a new folder under
``/var/cache``) and an empty HOME, as a new user would run it, on an
otherwise idle machine. It exited 0 after 7,847 s (131 minutes): 22 minutes
of builds, 109 minutes of sign-offs in two lines side by side (A0 then B,
A1 then the 130 MHz grade, three jobs each) and the project's checks.

Builds
======

* A0, A1 and B were rebuilt with the grade's files and equal their
  committed checksums (``make released-check`` before the sign-offs and
  again at the end: six ``OK`` lines each time). The patch made again from
  A0 equalled ``eco/metal_patch.tcl`` and passed every next-state check.
* The grade's DEF and netlist are byte for byte those that run R33 signed
  off (its GDS differs only in the header that the merge writes).

Verdicts
========

::

    SIGNOFF PASS aligner: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aligner_rev2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS aligner_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS aligner_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

The logic check against the RTL passed on all four: A0 in 2,764 s, A1 in
2,988 s, B in 3,044 s and the grade in 3,046 s, the grade with time-outs
multiplied by six after its failure beside CI in run R33. On the grade it
rests 437 of 26,056 compare points (MAC cell partial sums) on 20,000 random
cycles, as on the other databases. The mutant runs list survivor 7 as
before (``signoff/pending``). Every recorded figure lies within 2% of
``runs/signoff.csv`` (``record`` passed, 17 of 17 items on the grade).

The grade's sign-off figures equal those of runs R32 and R33: setup +0.395
ns at slow, hold +0.243 / +0.142 / +0.077 ns at slow / typical / fast,
worst slew 0.713 ns, 39.107 mW of workload power at 130 MHz, 1,000,812 um2
of cells. ``scripts/timing_summary.py`` on the sign-off reports of A1, B
and the grade of this run writes the same table as ``doc/timing_summary.rst``.

Project checks
==============

After the sign-offs the recipe ran:

* the worst-path report on all four databases;
* the clock gating setup checks at slow: 654 gates timed on each, none
  failing, worst +1.697 ns (A0, A1), +1.345 ns (B) and +1.436 ns (grade),
  and the failing case (654 failing at a least slack of 10 ns);
* the spare reports of A0 and of the grade (every check passed);
* the mask comparison of A1 with A0 (Metal4 238 nets and Metal5 151, as in
  release 1.3; TopMetal1 and TopVia1 unchanged);
* ``make checks`` on A0, A1, B and the grade, each ``ci: 9 passed, 0
  failed``; on the grade the register skew of ``core_clk`` is 0.151 ns at
  slow and the SRAM advance 0.463 to 0.586 ns against its setting of 0.5 ns;
* the checksums of A0, A1 and B once more.
