===============================================
R15 The B Database, ECO on Layout L14
===============================================

Run
===

R15 is the B-stepping ECO (``make eco``, ``flow/eco.tcl``) on the routed A
database, layout L14, and the whole sign-off of its result on
``signoff/aligner_eco.toml``. The B rules raise the hold uncertainty to 60 ps
and cut the slew limit to 0.75 ns. The ECO repairs on sign-off's extraction
at each corner and works to aims of 0.675 ns of slew and 25 ps of hold
slack.

A first run of the ECO stopped after round 0, since L14 already met the B
limits on the ECO's timing (worst hold 64 ps at the fast corner, no pin over
0.75 ns), and left the database unchanged. Sign-off's frozen check refuses a
start database that is the final one itself, and 39 pins lay within 10% of
the slew limit, so the rounds now go on to the aims. A second run with three
rounds put two pins back over the limit in its third round; the rounds now
end once the limits are met and a round brings no pin under the aim.

Rounds
======

The rounds of the ECO on L14 are given in the following table, on the ECO's
own timing (slow corner for slew and setup, fast corner for hold).

=====  ====================  =================  ==================  ==========
Round  Pins over 0.75 ns     Pins over 0.675    Worst hold (ns)     Setup (ns)
=====  ====================  =================  ==================  ==========
0      0                     39                 0.064               0.936
1      0                     3                  0.086               0.934
2      0                     4                  0.087               0.939
=====  ====================  =================  ==================  ==========

Before and after
================

The figures of the A database under the B limits and of the B database are
given in the following table. The hold figures by class of path on L14 are
in run R14, where no class fails or comes within 30 ps of failing.

=============================================  ===================  ===================
Figure                                         L14 under B limits   B database
=============================================  ===================  ===================
Hold ends failing at 60 ps, any corner, mode   0                    0
Worst hold at 60 ps, fast (sign-off)           not run              +0.084 ns
Worst hold at 60 ps, fast (ECO's timing)       +0.064 ns            +0.087 ns
Pins over 0.75 ns, any corner (sign-off)       not run              0
Pins over 0.75 ns, slow (ECO's timing)         0                    0
Pins over the aim of 0.675 ns, slow            39                   4
Worst slew, slow (sign-off)                    not run              0.697 ns
Setup slack, slow (sign-off)                   +0.941 ns (40 ps)    +0.944 ns
Cells added, resized, removed                  none                 291, 0, 0
Cells moved                                    none                 0 (0.00%)
Hold buffers added                             none                 246, 1,785 um2
Hold-buffer area, all                          0.18%                0.36%
Nets routed again (sign-off's count)           none                 1,135
DRC markers                                    0                    0
Register skew, slow (clock check)              0.239 ns             0.243 ns
=============================================  ===================  ===================

Sign-off
========

The whole sign-off of the B database (``build/signoff-B``, run with
``--record``) ended::

    PASS  frozen       8 of 8 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        5 of 5 items passed
    goals cells_moved_pct 0 (at most 2)
    SIGNOFF PASS aligner_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its 16 figures are committed in ``runs/signoff.csv``. The frozen check found
no change to the logic, clock tree, ports, pins, pin order, outline or the
TopMetal1 grid. The project's checks on the B database passed but for the
register skew (0.243 ns, ``signoff/pending``). The ECO took 9 minutes with
four threads and the sign-off 63 minutes beside the A database's.

Equivalence
===========

The routed netlists of both databases are proved equal to the RTL by the
equivalence check in two steps, since the direct proof ran out of its 900 s
budget on the SRAM clock gate copies (run R10): the placed netlist against
the RTL (exit 0, 17 s), then the routed netlist against the placed one with
registers paired by name and each gate copy paired with its source gate (exit
0, 3 s for A and for B). ``make equivalence-routed-fails`` shows the second
step naming an inverted output port.
