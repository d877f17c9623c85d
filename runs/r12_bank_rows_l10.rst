====================================
R12 Nets Kept Off the Bank Rows, L10
====================================

Changes
=======

Layout L10 follows the diagnosis of run R11. Its floorplan places the read
registers of each macro in a strip of three rows at the macro's pin edge,
closed to other cells, and closes Metal2 and Metal4 over the record banks
and the die margins beside the record rows. Metal5 is open over the banks
again. After global placement, the cells of every net that would cross a
record row outside the spine move to the spine's edge at their own height.
Estimates still followed the kit's extraction rules, as on L9.

The first pass of the moves shifted 751 cells, and 18 nets stayed across a
row because fixed pins (macro pins and ports) held both ends. A second round
of moves after the placement repairs was tried and dropped: it moved 1,284
cells that the repairs had placed back between their pins, and took the
placed setup slack from -0.65 to -1.20 ns.

Results
=======

The following table compares L10 with L9. Nets across a record row are
counted on the placed DEF, where no pin lies within 40 um of the spine.

==========================================  ==============  ==============
Figure                                      L9 (R11)        L10
==========================================  ==============  ==============
Nets across a record row after placement    311             42
Global-route overflow after the tree        8,715           5,342
Global-route overflow after its repair      8,495           4,763
Router violations                           0               0
Setup and hold (sign-off, 36 items)         passed          passed
Slew pins over 1.0 ns, slow / typ / fast    59 / 15 / 4     4 / 0 / 0
Worst slew, slow                            1.879 ns        1.277 ns
core_clk register skew, slow (extracted)    0.641 ns        0.227 ns
core_clk register skew, fast (extracted)    not read        0.115 ns
==========================================  ==============  ==============

The register skew figures are those of ``scripts/clock_tree.tcl``, latest
less earliest register arrival. The latest registers sit behind the clock
gates of MAC cells 2 and 3, whose gated trees zigzag between C2 and the
spine.

Remaining slew
==============

All four pins sit on two nets from the west arm of C0 to the R0 gap and to
the spine north of it. The router took both round the top row of macros, by
the die's west margin and its top margin (1.5 mm and 2.5 mm), where no
buffer can stand::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst output14042/A 1.277 ns (at most 1)

Fix
===

Layout L11 closes every routing layer in the top margin outside the R0 gap
and the vertical layers in the side margins beside row R0 as well. It also
takes the fitted layer values of run R09 for the estimates and extracts at
the slow corner's capacitance, as sign-off does.

Not run
=======

The whole sign-off, DRC and LVS were not run on L10.
