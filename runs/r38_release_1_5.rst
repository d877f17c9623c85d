==================================
R38 Release 1.5 from a Clean Clone
==================================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of
commit 2da3ce7, with an empty build folder (a link to a new folder under
``/var/cache``) and an empty HOME, as a new user would run it, on an
otherwise idle machine (15 cores). It exited 0 after 5,241 s (87 minutes):
12 minutes of builds, 72 minutes of sign-offs in two lines side by side (A0
then B, A1 then the 130 MHz grade, three jobs each) and 3 minutes of the
project's checks. An earlier start of the same run was cut off when the
machine stopped during its sign-offs, and gave no result.

Builds
======

* A0, A1 and B were rebuilt with the files of release 1.5 and equal their
  committed checksums (``make released-check`` before the sign-offs and
  again at the end: six ``OK`` lines each time). The patch made again from
  A0 equalled ``eco/metal_patch.tcl``.
* The grade was built from the revision 2 RTL with the grade's clock
  structure. Its clock stage merged 137 gates (503 left besides the 14
  SRAM gate copies), as in run R37, and its global route after the tree
  ended at the same overflow. The build folders of runs R36 and R37 were
  lost when the machine stopped, so the grade's files could not be
  compared byte for byte with theirs; its sign-off figures equal those that
  R37 recorded in ``runs/signoff.csv`` to every recorded digit (below).

SHA-256 of the final files (first 16 hex digits)::

    A0     6_final.def  b38f451c0775275f   6_final.v  0db69859b570ea1d
    A1     6_final.def  b51506e881709920   6_final.v  9ff7a61556be7a3c
    B      6_final.def  6de3d0d294eb29c8   6_final.v  b90a0ece7908311f
    grade  6_final.def  7b31077a54ba2759   6_final.v  d1581b104bd91065

Verdicts
========

Sign-off 1.6d::

    SIGNOFF PASS aligner: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aligner_rev2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS aligner_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS aligner_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

The logic check against the RTL passed on all four, on the grade in 2,151
s, with 437 of 26,056 compare points (MAC cell partial sums) resting on
20,000 random cycles, as on the other databases. DRC passed on the grade
in 1,047 s, LVS in 1,384 s and antenna in 124 s. The mutant runs list
survivor 7 as before (``signoff/pending``). ``record`` passed on each
(17 of 17 items on the grade): every figure lies within its tolerance of
``runs/signoff.csv``.

The sign-off figures (``figures:`` lines of the four logs):

=====================  ==========  ==========  ==========  ==========
Figure                 A0          A1          B           grade
=====================  ==========  ==========  ==========  ==========
power_mw               34.997      35.000      35.033      35.452
setup_slack_ns         1.0007      1.0007      1.0034      0.34428
hold_slack_ns          0.068459    0.068459    0.07234     0.051338
cell_area_um2          9.7572e+05  9.7572e+05  9.796e+05   9.5836e+05
wire_length_um         4.3386e+06  4.3436e+06  4.3504e+06  4.5546e+06
timed_endpoints        40145       40148       40148       39875
=====================  ==========  ==========  ==========  ==========

The grade's power, setup and hold slack, cell area, wire and endpoints are
those of run R37 (35.4516 mW, 0.34428 ns, 0.051338 ns, 958,361 um2,
4.55461e+06 um, 39,875).

Project checks
==============

After the sign-offs the recipe ran:

* the worst-path report on all four databases;
* the power groups of A0 and of the grade from the clock network walk
  (grade: 35.45 mW, clock network 11.39 mW, top tree 718 buffers and 6.15
  mW, 503 gates and 1.24 mW, 1,744 buffers behind the gates and 3.28 mW)
  and their failing case (a walk with one top-tree buffer left out,
  refused);
* the clock gating setup checks at slow: 654 gates timed on A0, A1 and B
  and 517 on the grade, none failing, worst +1.697 ns (A0, A1), +1.345 ns
  (B) and +0.344 ns (grade, ``u_mac_array.g_cell[4].u_gate.u_cell``), and
  the failing case (654 failing at a least slack of 10 ns);
* the spare reports of A0 and of the grade (every check passed);
* the mask comparison of A1 with A0;
* ``make checks`` on A0, A1, B and the grade, each ``ci: 9 passed, 0
  failed``;
* the checksums of A0, A1 and B once more.

The ``tool:`` row tried again
=============================

Before the clean run, ``signoff run signoff/aligner.toml --only mutants -j
4`` (sign-off 1.6d) ran alone on the files of 2da3ce7 in 265 s: ``PASS
mutants 2 of 2 items passed``, with survivor 7 (the test enable of a record
quarter's clock gate stuck at 1) listed as survived, not set aside, and
survivors 90, 91 and 92 of the control draw as in run R31. The four mutant
runs of the clean run gave the same notes, so the ``tool:`` row
``gating_mutant`` of ``signoff/pending`` stays.
