==================================
R14 The A Database, Layout L14
==================================

Layouts
=======

Three layouts followed run R13, each built from the clock tree stage of
layout L11 onwards. The following table gives what changed in each.

======  ========================================================  ===========================
Layout  Change                                                    Result
======  ========================================================  ===========================
L12     the layout tool's option to even out the tree on routed   DEF files byte for byte
        wires                                                     those of L11
L13     an enable buffer beside each SRAM's clock gate copy       the repairs removed 12 of
                                                                  the 14 buffers again
L14     the same buffers, kept through the repairs                the A database
======  ========================================================  ===========================

Before L13 and L14 were built, an L11 netlist with the 14 buffers edited in
passed sign-off's logic check (7 of 7 items, 668 s), which on L11 itself had
left the 16 SRAM clock pins unproved.

Sign-off
========

The whole sign-off of L14 (``build/signoff-A``, run with ``--record``)
ended::

    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aligner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record's figures are committed in ``runs/signoff.csv``. The project's
checks (``make checks``) passed on L14 but for the register skew of the
clock check, which stays in ``signoff/pending``::

    func slow core_clk: 7385 registers, insertion 2.544 to 2.783 ns, mean 2.622 ns, skew 0.239 ns (over 0.2 ns)

The run took 67 minutes with four jobs while the B database's sign-off ran
beside it.

Figures
=======

The figures of layout L14 are given in the following table, slow corner and
mode ``func`` unless named. The project's checks ran on the same database.

=======================================  ==========================
Figure                                   L14
=======================================  ==========================
Setup slack, slow / typical / fast       0.941 / 2.722 / 3.394 ns
Hold slack, slow / typical / fast        0.178 / 0.123 / 0.076 ns
Shift mode setup / hold (worst)          30.449 / 0.076 ns
Slew pins over 1.0 ns                    0
Clock skew (sign-off figure)             0.233 ns
core_clk register skew, slow / fast      0.239 / 0.099 ns
SRAM advance, slow / fast                0.413 to 0.557 / 0.190 to 0.254 ns
Hold buffers                             192 cells, 0.18% of cell area
Cell area                                998,337 um2
Die area, aspect                         3,169,822 um2, 1.489
Static IR drop, VDD / VSS                0.131% / 0.122%
Power, workload at typical               57.1 mW
DRC markers, router violations           0, 0
Global-route overflow after the tree     4,716 tracks
Equivalence, routed against the RTL      exit 0 (two steps, run R15)
=======================================  ==========================

Hold and slew under the B-stepping limits
=========================================

``make eco-plan`` timed L14 with 60 ps of hold uncertainty and a 0.75 ns
slew limit. No hold end fails, and none lies within 30 ps of failing, in any
class of path (scan, macro to flop, flop to macro, flop to flop, ports,
resets), region, corner or mode. The worst hold slack at the fast corner is
64 ps, on the data inputs of the record banks (``g_record[3].u_lo.u_macro``,
flop to macro). No pin is over 0.75 ns, and 39 pins at the slow corner lie
between the ECO's aim of 0.675 ns and the limit. The regions were at 65% to
70% after placement, so the ECO needs no room made for it now.
