=======================================
R23 Revision 2 through Metal Alone, A1
=======================================

Database A1 is revision 2 (Interface Specification, section 3.4) made on
the routed A0 of run R22 by ``make change``: ``scripts/metal_patch.py``
writes the patch from A0's netlist (``eco/metal_patch.tcl``) and
``flow/metal_change.tcl`` connects it and routes the changed nets. The
whole sign-off ran with ``--record`` on configuration ``aligner_rev2``,
whose reference netlist is the revision 2 RTL synthesized again and whose
frozen table starts from A0.

Patch
=====

The first patch set ``floor_hit`` at every scan in the gate-level
workload of sign-off's power check, although no scan of that workload meets
the floor::

    ERROR power  the workload test=workload fails on the final netlist: BENCH FAIL ...
        workload iteration 2 results, singular and floor_hit  read 0x008: 0x00000012, expected 0x00000000 (mask 0x00000018)

A gate-level run of the same test on the project's simulator showed bit 0
of the scale compare differing at every ``finish``. ``scale_work[0]`` resets
to 1 on a flip-flop that can only reset to 0, so synthesis stores its
complement, and the generator had compared the stored bit the wrong way up.
Its own simulation had read the flip-flop's output as the register's value,
so it could not see this. The generator now takes a register that resets to
1 as holding its complement. The same first patch also took the unbuffered
outputs of the raw-scale adder, 450 um from the status cluster, which broke
the slew limit on 42 pins (2.02 ns at the slow corner). Of equal nets the
generator now reuses the one nearest the scale registers (the repair
buffers' outputs beside them), and the change stage stops on any pin over
the slew limit. The run recorded here is on the corrected patch, which
passes the workload, ``test=ahb`` (with the floor tests), ``test=core_reset``
and ``test=extremes`` at gate level on the project's simulator.

The patch holds 44 gates and one flip-flop. The spares used against those
placed in each cluster are given in the following table.

=======  ==============  ====  ======
Cluster  Cell            Used  Placed
=======  ==============  ====  ======
status   ``xor2_1``      16    20
status   ``nand2_1``     13    16
status   ``nor2_1``      6     12
status   ``inv_1``       3     8
status   ``o21ai_1``     1     4
status   ``sdfrbpq_1``   1     2
ahb      ``nand2_1``     1     6
ahb      ``nor2_1``      1     6
ahb      ``inv_1``       2     6
ahb      ``a21oi_1``     1     4
=======  ==============  ====  ======

No spare diode was needed: the change stage's antenna check found no net
over the ratio. The reused nets are the 16 raw scale bits, the ``STATUS``
read select, the three terms of the write that clears ``singular``, the read
data of bit 4 at the load of ``hold_rdata[4]`` and the load of ``ID`` into
``hrdata``. The new flip-flop takes its reset from a buffer of the core
reset tree with room for a ninth load.

Routing and masks
=================

The stage reconnected 48 cells and touched 108 nets (44 new, 65 routed
afresh), and added, removed, moved or resized no cell, fill included. The
new nets hold 1,262 um of wire. ``make layer-changes`` compares A1 with A0
layer by layer, as given in the following table.

=========  ============  =============================================
Layer      Nets changed  Of which moved aside, pins unchanged
=========  ============  =============================================
Metal1     116           in the 140 below
Metal2     136
Metal3     134
Metal4     28            7
Metal5     12            4
TopVia1    0
TopMetal1  0
=========  ============  =============================================

In all 140 nets changed, 108 with changed pins and 32 moved aside by the
router. The aim of keeping Metal4, Metal5 and TopMetal1 unchanged was met
for TopMetal1 (and TopVia1) only. The masks that change are Metal1 to Metal5
and Via1 to Via4. Metal4 and Metal5 change for two reasons: the router
routes again in full every net that gains a pin, although new nets are held
to Metal2 and Metal3 and nets that only gain a pin keep their wires until
then, and it moves neighbouring wires aside on every layer. Holding those
masks would need the other nets' wires made fixed special wires in a
scratch session and the new wiring spliced back, which was not done. The
base layers (every cell and fill cell in its place) do not change, which
the frozen check confirms.

Checks and views
================

``make checks`` on A1 passed 8 of 8: the scan shift through all eight
chains with the new flip-flop on chain 5 (position 312, leaf ``clknet_leaf_74_core_clk``), the register skew of 0.149 ns at
the slow corner with that flip-flop in use, and the clock-pin slew. The views
of A1 (``make views views-check views-check-fails BUILD=build/aligner_rev2``)
pass, the shift models included, with the worst model difference -6.2 ps at
the slow corner (``scan_out[6]``).

Sign-off
========

Every check passed but the logic check against the revision 2 RTL, which
ran side by side with run R24 and left the 16 SRAM clock pins unmatched, as
on layout L19 in run R19::

    PASS  frozen       6 of 6 items passed
        base_layers 0 changes; pins, pin_order, outline, layer/TopMetal1, layer/TopVia1 0 changes
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   19 of 19 items passed
        worst slew, slow: spare_status_nand2_1_4/B 0.8203 ns (at most 1)
    FAIL  rtl          4 of 6 items passed, 4141 s
        error registers: 497 of 7608 registers' next states are undecided, with differences elsewhere: ...
        fail macros: 16 of 3008 macro inputs differ from the RTL: g_record[3].u_lo.u_macro/A_CLK, ...
    SIGNOFF FAIL aligner_rev2 (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record

Run again alone on the same DEF (``--only rtl``, with every time-out
tripled), the check passed::

    PASS  rtl          7 of 7 items passed, 675 s
        note: not a full proof: 497 of 26056 compare points rest on 20000 random cycles

The configurations now triple every tool's time-out, and the release run of
``make signoff`` judges the check again with two sign-offs side by side.

The figures of A1 equal A0's (run R22) but for the wire: setup +0.869 ns,
hold +0.264 / +0.157 / +0.085 ns (slow / typical / fast), IR drop 0.150%,
power 54.37 mW, cell area 999,493 um2, register skew 0.147 ns by sign-off's
count. Mutants: 29 of 30 and 17 of 20, with survivors 7, 90, 91 and 92 as in
revision 1. Coverage of the revision 2 RTL: 99.04% of lines, 96.48% of
branches.

The slack of the paths that the change made, on sign-off's parasitics
(``scripts/change_paths.tcl``), is given in the following table.

==============================  ===========  ==========  ===========  ==========
Endpoint                        Setup, slow  Hold, slow  Setup, fast  Hold, fast
==============================  ===========  ==========  ===========  ==========
``floor_hit`` (spare flop) D    +2.815       +0.943      +6.253       +0.339
``hold_rdata[4]`` D             +2.211       +0.731      +6.132       +0.268
``hrdata[0]`` D                 +9.474       +0.970      +11.356      +0.326
``hrdata[1]`` D                 +9.817       +0.854      +11.490      +0.289
==============================  ===========  ==========  ===========  ==========

The paths from ``floor_hit`` have +6.594 ns of setup slack at the slow
corner (into ``hold_rdata[4]``) and +0.275 ns of hold slack at the fast
corner (its scan output).
