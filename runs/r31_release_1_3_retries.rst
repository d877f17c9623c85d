=================================================
R31 Release 1.3: Open Checks Tried Again on L21
=================================================

After release 1.3 (commit 1c99649) the checks that release 1.3 had left open
or not run were run once more on its databases, from the files of that
commit, one at a time on an otherwise idle machine. No file that builds a
database changed, and no database was rebuilt: A0, A1 and B are those of
runs R27 to R30.

Mutant run
==========

``signoff run signoff/aligner.toml --only mutants -j 4`` (sign-off 1.6d)
ended in 478 s::

    PASS  mutants      2 of 2 items passed, 478 s
        note: survivor 7 (all): rtl/clock_gate.sv:11: u_mac_array.g_cell[0].u_gate.test_enable stuck at 1 at pin SCE of g_record[2].u_gate.u_cell
        note: control: set aside by rule, without proof, and redrawn: 111. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        note: survivor 90 (control): rtl/ldl_solver.sv:221: u_solver.issue_stall stuck at 0 in '!issue_stall', in the logic of u_solver.issue
        note: survivor 91 (control): rtl/weight.sv:234: u_weight.pixel_valid is never reset
        note: survivor 92 (control): rtl/mac_array.sv:120: u_mac_array.rd_en stuck at 1 as the condition of 'rd_data <= rd_select;', in the logic of u_mac_array.rd_data

The draw and the verdicts equal those of runs R17, R22, R23 and R27:
mutant 7 is still listed as survived, not set aside, so the ``tool:`` row
``gating_mutant`` of ``signoff/pending`` stays. Survivors 90, 91 and 92 of
the control draw change no output that the specification allows (run R03
gives the reasons); the project's gate probes catch 7 and 91 (run R17).

Routed A0 proved in two steps
=============================

``make equivalence-routed`` ran both steps on L21 in 86 s with four threads:
the placed netlist against the RTL (library clock gates taken as enables,
with the synthesis hints) and the routed netlist against the placed one
(registers paired by name, the SRAM clock gate copies paired with their
sources). Both proved the netlists equal (exit 0); the second dropped the
42,708 fill cells of the routed netlist. ``make equivalence-routed-fails`` then
inverted the driver of ``smp_ready`` in a copy of the routed netlist and
passed in 17 s: the check ended in exit 2 with ``smp_ready`` as the only
point that differs.

Direct proof of A1
==================

The placed job of ``make equivalence`` (with the A0 synthesis hints) with copies
of a clock gate allowed to pair with their source was run once on the routed
A1 netlist against the revision 2 RTL. It ended without an answer (exit 2)
when its wall budget of 900 s ran out. The direct runs on L11 (the routed A
against the RTL) and L20 (A1 against the revision 2 netlist) had also ended
without an answer.
A1 and B stay proved by sign-off's ``equiv`` check against the revision 2
netlist and its ``rtl`` check against the revision 2 RTL (run R30).

Timing views by corner
======================

``flow/views_timing.tcl`` writes each corner's model in a session of its
own, with one corner loaded. The clock-to-output arc of ``hrdata[0]`` at the
smallest load and slew reads 0.855, 0.534 and 0.356 ns at slow, typical and
fast in the functional and shift models of A1 and of B (those of runs R28
and R29), so no fast model carries the slow corner's delays. ``make
views-check`` compares each model with the block's own timing at its corner
(within 5.9 ps in run R28), and ``make views-check-fails`` shows that a
fast model read against the slow layout fails that comparison.
