==============================================
R28 Revision 2 by Metal on the Gated Base, A1
==============================================

A1 of release 1.3 is revision 2 made on A0 of layout L21 (run R27) through
the metal layers alone, by the patch that ``scripts/metal_patch.py``
generated again from that base with no hand edit. It was built by ``make
change`` from the files of commit 369c8e9 and signed off with ``--record``,
side by side with A0.

Patch
=====

The generator met two changes of the gated base and one of its own
weaknesses, each fixed in the generator (Block Specification, section 11.1):

* the clear of ``singular`` is now built of two terms, not three, so the
  generator takes one to three;
* the pin at which ``hold_rdata[4]`` loads the read data had moved, and the
  old pin search found one that also fed the hold term (95 of 2,048 lanes of
  the next-state check differed); every pin of the register's cone is now
  tried by simulation, and the nearest that sets the next state only where
  the register loads is taken;
* a reference kind (``pin_net``) that the change stage did not read, and two
  branches from drive-1 nets over 400 um and 216 um, which broke the slew
  limit (1.16 and 1.03 ns); such branches now go through a spare buffer taken
  nearest the driver.

On the release 1.2 base the generator without the buffer rule still wrote
the committed patch of release 1.2 byte for byte; with the rule it puts six
of that patch's branches through buffers (50 gates and one flip-flop), which
that patch did not need, since the change stage found no pin over the limit
there (run R23). The patch of
release 1.3 holds 47 gates (4 of them buffers) and one flip-flop; the spares
used against those placed are given in the following table.

=========  ============  ====  ======
Cluster    Cell          Used  Placed
=========  ============  ====  ======
status     xor2_1        16    20
status     nand2_1       13    16
status     nor2_1        5     12
status     inv_1         2     8
status     o21ai_1       1     4
status     buf_2         1     2
status     sdfrbpq_1     1     2
AHB        inv_1         3     6
AHB        nand2_1       1     6
AHB        nor2_1        1     6
AHB        a21oi_1       1     4
C0, 2      buf_2         2     2
R0 gap     buf_2         1     2
=========  ============  ====  ======

Every next-state check of the generator passes (4 draws of 2,048 lanes),
and the change stage found no pin over the slew limit and no antenna
violation.

Routing and masks
=================

The stage reconnected 51 cells and touched 113 nets, of which 47 are new
with 2,478 um of wire, and added, removed, moved or resized no cell, fill
included. ``make layer-changes`` compares A1 with A0: 416 nets differ, 113
with changed pins and 303 moved aside, on Metal1 (155 nets), Metal2 (292),
Metal3 (342), Metal4 (238), Metal5 (151) and the vias; TopMetal1, TopVia1
and every base layer are unchanged. The aim of keeping Metal4 and Metal5
unchanged is missed by more than in release 1.2 (28 and 12 nets).

New flip-flop and changed paths
===============================

``floor_hit`` is the spare flop ``spare_status_flop_core_clk_0``, clocked
from the ungated leaf ``clknet_leaf_193_core_clk`` and at position 533 of
chain 5 (``make spare-report``). ``scripts/change_paths.tcl`` on sign-off's
parasitics gives the changed paths' slack: setup at least +2.241 ns at slow,
hold at least +0.243 ns at fast.

Sign-off
========

::

    PASS  frozen       6 of 6 items passed, 235 s
    PASS  equiv        6 of 6 items passed, 3961 s
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS aligner_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

``equiv`` proves A1 equal to the resynthesized revision 2 netlist (7,499
registers' next states, clocks and resets, 3,008 macro inputs) and ``rtl``
matches it to the revision 2 RTL. The figures equal A0's but for power
(35.00 mW) and the hold slack of the output ports. ``make checks`` passed 9
of 9 (skew 0.150 ns slow, 0.122 ns fast; SRAM advance 0.467 to 0.588 ns;
hold-buffer area 0.48%), the scan shift through every chain and the gate
check among them. ``make views views-check BUILD=build/aligner_rev2`` passed
7 of 7, the model timing within 5.9 ps of the block's in both modes.
