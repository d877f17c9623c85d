=====================================
R13 Whole Sign-off of Layout L11
=====================================

Layout
======

Layout L11 is the first built entirely from the closure changes: the frozen
outline, read registers at their macros, the vertical layers closed over the
record rows and in the margins beside the macro rows, nets kept off the
record rows, the fitted layer values of run R09 for the estimates and the
extraction at sign-off's corner scale (flow commit a950d85). Its global
route read 5,765 tracks of overflow after the clock tree and the detailed
router ended with no violation. A rebuild from the clock tree onwards in
another folder, with the layout tool's option to even out the tree on routed
wires switched on as a fourth try at the register skew, gave byte-identical
DEF files from the tree to the final layout: the option changed nothing, and
the flow repeats exactly.

Sign-off
========

The whole sign-off of L11 (``build/signoff-A``) ended::

    SIGNOFF FAIL aligner (not signed off): 26 passed; failed: rtl, drc, electrical; open: record

Two of the failures were rows of ``signoff/pending`` that L11 no longer
needs, since nothing failed under them::

    fail pending/slew/*: nothing fails under the pending row aligner:electrical:slew/*: remove the row
    fail pending/port_buffers: nothing fails under the pending row aligner:electrical:port_buffers: remove the row
    fail pending/rule/*: nothing fails under the pending row aligner:drc:rule/*: remove the row

The kit's DRC deck found no marker (3,503 on L6), no pin was over the slew
limit at any corner (16 on L6), and ``smp_valid`` has its port buffer. The
third failure is real::

    fail macros: 16 of 3008 macro inputs differ from the RTL: g_record[3].u_lo.u_macro/A_CLK, ...
    note: 14 registers of the final netlist have no partner: g_error[0].u_bank.u_macro_clock_gate, ...

Diagnosis
=========

Each SRAM is clocked through a copy of its bank's clock gate at the macro
(``flow/macro_tap.tcl``). On L11 the copy sat on the very enable and test
enable nets of the original gate, and the logic check found no RTL partner
for the copy's latch, so every SRAM clock pin stayed unproved. On layout L6
the original gate's enable had been buffered by a repair, the copy's had not,
and the same check passed; run again today on L6 it still passes (7 of 7
items). The copy now gets an enable buffer of its own beside it, which the
long enable net to the SRAM also wants. A netlist of L11 edited that way is
checked in run R14.

Figures
=======

The figures of this run, slow corner and mode ``func`` unless named, are
given in the following table.

=======================================  ==========================
Figure                                   L11
=======================================  ==========================
Setup slack, slow / typical / fast       0.543 / 2.556 / 3.305 ns
Hold slack, slow / typical / fast        0.138 / 0.102 / 0.088 ns
Shift mode setup / hold (worst)          30.142 / 0.088 ns
Slew pins over 1.0 ns                    0
Clock skew (sign-off figure)             0.217 ns
core_clk register skew, slow / fast      0.224 / 0.099 ns
SRAM advance, slow / fast                0.431 to 0.571 / 0.192 to 0.263 ns
Hold buffers                             198 cells, 0.19% of cell area
Cell area                                1,005,328 um2
Die area, aspect                         3,169,822 um2, 1.489
Static IR drop                           0.149% (1.78 mV)
Power, workload at typical               57.1 mW
DRC markers, router violations           0, 0
Global-route overflow after the tree     5,765 tracks
=======================================  ==========================

The register skew is the project's clock check, which fails its 0.2 ns aim
(``signoff/pending``). The run took 88 minutes with four jobs, most of it in
the DRC deck, while the B database's sign-off ran beside it.
