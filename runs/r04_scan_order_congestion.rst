==========================================
R04 Routing Congestion from the Scan Order
==========================================

Run
===

Global route of the placed design, flow at commits 4a9aa1f and 1ff2fe1, with
layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above.

Failing lines
=============

Before any change the global router read::

    Metal2          147843        260369          176.11%             0 / 14 / 148046
    Metal4          419050        382371           91.25%             0 / 20 / 102701
    Total          1492735       1215552           81.43%            19 / 34 / 299463
    [WARNING GRT-9012] 71% of the die asks for more than detailed routing can fill

Diagnosis
=========

The congestion map showed vertical overflow over the whole spine and over
the macro rows, not only at the mouths of channel C1. The placed design had
4.17 m of vertical wire against 2.40 m horizontal, and 4,900 nets spanned
more than 300 um vertically. Most were scan links, for example an
accumulator flop in C1 feeding a weight-table flop in C0 at the same x. The
stitching script sorted the flops by row band and then sorted the result
again along the band. Tcl's ``lsort`` keeps the earlier order only among
equal keys, so the chains went by x alone, climbed every column of the die
and crossed both macro rows about 7,000 times, always through the spine.

A second cause was the supply via stacks from the Metal1 rails to the
TopMetal1 straps, which were as wide as the strap and closed eight Metal2 and
Metal4 tracks under every strap.

Fix
===

The chains are now ordered by band first and along the band second, and
each via stack is two cuts wide (one cut broke the two-cut rule of Via4 and
TopVia1 at 1,617 places). The trials are given in the following table, in
tracks of overflow.

=================================================================  ========
Trial                                                              Overflow
=================================================================  ========
first placement, R02                                               307,331
routability-driven global placement                                321,227
zones per unit (solver north, MAC and weight in C1 and south)      345,430
spine capped at 45% density                                        303,826
starting utilization 0.45 instead of 0.56 (outline experiment)     236,799
rail via stacks narrowed (kept)                                    299,463
scan chains ordered by band, then along it (kept)                  26,632
after the clock tree                                               29,673
=================================================================  ========

Left open
=========

Global route still ends with overflow, mostly horizontal on Metal3 and Metal5
in the channel arms beside the spine, where the record buses and the MAC
cells' nets meet. The aim of zero overflow before detailed routing is missed.
The detailed router cleared it in eight rounds with no violation, so the run
went on. Not tried: a zone for the MAC cells in C1, and Metal1 as a signal
layer.
