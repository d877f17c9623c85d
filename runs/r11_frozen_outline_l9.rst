==============================================
R11 Frozen Outline, Estimates and Layout L9
==============================================

Changes
=======

Layout L9 is the first on the frozen outline (core 2,152.32 x 1,436.40 um,
starting utilization 56.01%). Its flow also takes the kit's extraction rules
and the technology LEF's via resistances (20 ohms a cut) for every estimate,
keeps the SRAM delay chains' long wires off the clock tree, bounds the tree's
skew at 50 ps, and sets the global router's layer adjustments from the pin
access measured on layout L8. Synthesis of the frozen RTL gave the same
netlist byte for byte. Metal5 was closed over the record banks for the global
router, which this run withdrew (see below).

Layer adjustments
=================

On the routed DEF of L8, pin stubs and Via1 landings took 7% of the Metal2
tracks over the free core, and Via2 landings 3% of Metal3. The adjustments of
0.65 and 0.5 took 66% and 52% of those layers away, which is where the
reported overflow sat. The following table gives the global route of the L9
clock tree database with each setting, before the repair on global routes.

=====================================  ===============  =================
Adjustments (Metal2, Metal3, above)    Metal5 over      Overflow (tracks)
                                       record banks
=====================================  ===============  =================
0.65, 0.5, 0.15 (before)               closed           31,436
0.5, 0.3, 0.15                         closed           16,789
0.4, 0.2, 0.1 (kept)                   closed           9,040
0.4, 0.2, 0.1                          open             6,372
=====================================  ===============  =================

The router's own estimate of what detailed routing can fill read 7% of the
die above capacity in every case, up to 160% at (763, 1224) um, where C0
meets the spine below histogram 0. The overflow is horizontal, in the channel
arms beside the spine: 1,217 nets cross the spine's edge in the east arm of
C1, against 842 horizontal tracks in that channel on Metal3 and Metal5.

Clock tree
==========

The SRAM delay chains hung their long wires on tree nets, so every register
behind a tap net came later. The following table gives the register skew of
core_clk (slow corner, latest less earliest arrival) on estimates after each
step of the clock tree stage.

==============================  ==============  =============  ==============
Step                            Skew bound      Chains at      Chains at tap
                                                gate (ns)      (ns)
==============================  ==============  =============  ==============
tree built                      150 ps          0.140          0.140
tree built                      50 ps           0.101          0.101
SRAM delay chains added         50 ps           0.251          0.134
setup and hold repair           50 ps           0.250          0.130
==============================  ==============  =============  ==============

The chains now keep one buffer at the tap and one at the gate copy, and the
SRAM advance came out at 0.446 to 0.554 ns (slow) on estimates.

Sign-off of L9
==============

The timing groups of sign-off on L9 read::

    PASS  slack        36 of 36 items passed
    fail slew/func/slow_1p08V_125C: 59 pins over; worst rebuffer2618/A 1.879 ns (at most 1)
    fail slew/func/typ_1p20V_25C: 15 pins over
    fail slew/func/fast_1p32V_m40C: 4 pins over

Setup slack at slow was +0.248 ns and hold slack at fast +0.093 ns. On the
extracted layout core_clk had 0.641 ns of register skew (insertion 2.103 to
2.744 ns), against 0.130 ns on estimates.

Diagnosis
=========

Every failing slew pin and every late register sat on a net that crossed a
row of record banks outside the spine. With Metal5 closed over the banks, the
router took such nets through the gaps in the banks' Metal2 and Metal4
obstructions and along the die margins beside them, where no buffer can
stand. The worst net (``net2622``, an ``sg13g2_inv_2`` in the east arm of C1
driving two loads in C0) ran 3.8 mm, up to the die's top margin, with 36
Via4 cuts. The latest registers were read registers of quarter 3 that the
placer had drawn from C2 into C1, whose clock and data nets crossed rows R3
and R4 (0.602 ns of clock slew at ``clkbuf_leaf_33__001682_/A``). Counted on
the placed DEF, 311 nets crossed a record row outside the spine: 159 around
the quarter selection of the record read registers, the rest in the solver,
the MAC cells and the scan chains.

Fix
===

Layout L10 (run R12) places the read registers of each macro in a strip of
three rows at its pin edge, closes Metal2 and Metal4 over the record banks and
the die margins beside them, opens Metal5 over the banks again, and moves the
cells of every net that would cross a record row to the spine's edge after
global placement.

Not run
=======

The whole sign-off, DRC and LVS were not run on L9.
