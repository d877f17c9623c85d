====================================================
R08 Well Clearance, Tie Cells and SRAM Taps on Wires
====================================================

Runs
====

Three routed layouts follow L4 of run R06: L5 (flow commits 3466388 and
ac2352b) with the well clearance and the tie nets kept whole, L6 (commit
14721d8) with the SRAM delay chains tuned on extracted wires, and L7 with the
port buffers restored.

Well rules at the SRAM edges
============================

All 598 markers of the kit's wells deck on L1b were strips from a macro's
side edge to 1.04 um outside it. The SRAM views carry NWell up to their
outline, and a standard cell's NWell reaches 0.24 um past its side and
0.39 um past its top. The rows stopped 1 um from each macro and still got
filler cells under the halo blockages, which left 0.99 um of PWell where the
rules ask for 1.8, 2.2 and 3.2 um. The floorplan script now takes the widest
rule (NBL.c, 3.2 um), adds the overhang and cuts the rows that far from every
macro. The nearest row then leaves 3.39 um of PWell at the sides and tops.

Slew on tie-driven reset pins
=============================

The SRAM read registers have no reset and are mapped onto flops with
``RESET_B`` tied high. The two tie nets of the netlist (1,546 and 1,326
loads) were buffered into trees across the macro rows by timing-driven
global placement, so the tie-fanout repair found only six loads. Tracing the
worst pin of L4 read::

    net684 driver rebuffer684 (sg13g2_buf_1) sinks 8, x 1,252 to 1,989 um
    net683 driver rebuffer683 (sg13g2_inv_2) sinks 6
    net15053 driver rebuffer467_15061 (sg13g2_tiehi)

The tie nets are now kept whole through global placement, and the repair
places one tie cell beside each pin (2,872 cells, 20,800 um2).

SRAM advance tuned on extracted wires
=====================================

The delay chains had been tuned on placement estimates, which misjudge the
long tree wires by up to 0.7 ns. The routed repair stage now extracts the
layout, measures each SRAM's advance, and adds or removes one buffer or moves
a tap at a time, with only the changed cells and nets placed and routed,
until every SRAM lies within 90 ps of 0.5 ns. L6 took three rounds.

Before and after
================

The figures of sign-off's timing groups and of the project's clock check,
slow corner and mode ``func`` unless named, are given in the following table.

===================================  ============  ============  ============
Figure                               L4            L5            L6
===================================  ============  ============  ============
Pins over 1.0 ns, slow               46            18            16
Pins over 1.0 ns, typical            7             8             7
Pins over 1.0 ns, fast               1             1             1
Worst slew, slow                     1.527 ns      1.405 ns      1.432 ns
Setup and hold (36 items)            passed        passed        passed
SRAM advance                         0.288 to      not read      0.438 to
                                     0.688 ns                    0.577 ns
SRAM pins outside 0.5 +- 0.15 ns     4             not read      0
core_clk skew                        0.516 ns      not read      0.560 ns
PWell at an SRAM side edge           0.99 um       3.39 um       3.39 um
===================================  ============  ============  ============

Left open
=========

Fifteen of the 16 pins still over the slew limit on L6 lie on nets from C2
to C1 that cross the east record banks, and one on a net across the west
banks. No buffer can stand over a macro, so each such net runs 450 to 510 um
unbuffered. On the worst one a ``sg13g2_buf_8`` drives 510 um into one load.
The routed repair's extraction reads 0.550 ns there and sign-off 1.432 ns, so
the repair, aimed at 0.7 ns, sees no miss. L6 also lost the port buffer of
``smp_valid``, which L7 restores.

Whole sign-off of L6
====================

L6 went through the whole sign-off (flow commit 14721d8). Every check passed
but drc, electrical and record::

    drc         rule/NW.b: 3425 of '5.1.NW.b : Min. NWell space or notch (same net) ... is 0.62 um'
    drc         rule/pSD.b: 78 of 'Min. pSD space or notch ... = 0.31'
    electrical  slew/func/slow_1p08V_125C 16 pins over; worst rebuffer21163/A 1.432 ns (at most 1)
    electrical  port_buffers 1 ports meet logic with no buffer or pad between: smp_valid
    record      runs/signoff.csv has no row for aligner: run once with --record, and commit it

The well markers of L1b are gone. The new NW.b and pSD.b markers are notches
of the same net at single sites that the routed repair and the SRAM chain
edits leave empty. The finishing stage now places fill cells again after
those edits (57,874 on L8, commit 5d3891b); the DRC has not been rerun. The sign-off figures of L6 are
given in the following table.

=====================  ==========  ==========  ==========
Figure                 slow        typical     fast
=====================  ==========  ==========  ==========
setup WNS, func        0.334 ns    2.723 ns    3.452 ns
hold WNS, func         0.146 ns    0.086 ns    0.046 ns
setup WNS, shift       29.956 ns   31.293 ns   32.055 ns
hold WNS, shift        0.146 ns    0.086 ns    0.046 ns
=====================  ==========  ==========  ==========

Power is 53.9 mW on the workload at the typical corner, the static IR drop
0.16% of the supply, the cell area 978,303 um2 and the router violations 0.
L7 and L8 (flow commits c2ec293, dffe8cc and 5d3891b) were not taken
through sign-off. The project's checks (``make checks``) passed all seven
steps on both, with hold buffers at 0.51% and 0.60% of the cell area and
the SRAM advance at 0.47 to 0.59 ns.
