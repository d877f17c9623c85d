=====================================
R17 Clock Gating Check in the Bench
=====================================

Run
===

R17 adds a check of every clock gate to the testbench and runs it in two
ways: sign-off's bench, coverage and mutant checks
(``signoff run signoff/aligner.toml --only bench,coverage,mutants``, the
tool's default mutant draw as in run R03, 9 minutes with four jobs), and the
project's own bench runs in the simulator (``make bench-gating``).

Cause
=====

Survivor 7 of run R03 holds the test enable of record quarter 2's clock gate
at 1. The quarter's macros and read registers then see every edge, but
reload the values that they already hold, so no output changed. The Block
Specification named the gates without saying when each may be open, so the
bench had no rule to hold the gates to.

Rule and check
==============

The Block Specification, section 6.2, now gives the operations in which each
gate may pass edges and the edges that each access takes. With ``scan_en``
low a gate is closed whenever its unit has no work, and every gate is closed
in ``IDLE``, ``SOLVE`` and ``UPDATE``. The one exception is histogram bank 0,
whose clear starts with the core reset, so its gate runs while the reset is
asserted.

A probe (``tb/gate_watch.sv``) is bound to every ``sg13g2_slgcp_1`` cell by
``tb/gate_bind.sv`` and marks each rising edge of its gated clock. It finds its gate from the
generate block in its own path, so the same check runs on the RTL and on a
netlist, including the mutant netlists of sign-off and the SRAM gate copies
of a routed netlist. The bench follows the block from its ports and its own
counts of beats, samples and updates. Each accepted beat or sample grants the
gates of its pixel's quarter the edges of its accesses, to be spent within
eight cycles. The first MAC cell edge at least 256 cycles after the last
sample is taken as the accumulator clear. From there the bench grants the
record and error gates two edges for each pixel, in ascending order, one
pixel every six cycles, and the MAC cells the pass 2 budget of 12,309
cycles. An edge without a grant fails the run and names the gate and the
operation.

Results
=======

With the probe bound inside the bench, the bench, coverage and mutant checks
of sign-off all passed::

    PASS  bench        16 of 16 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  mutants      2 of 2 items passed, 517 s
        note: survivor 90 (control): rtl/ldl_solver.sv:221: u_solver.issue_stall stuck at 0 in '!issue_stall', in the logic of u_solver.issue
        note: survivor 92 (control): rtl/mac_array.sv:120: u_mac_array.rd_en stuck at 1 as the condition of 'rd_data <= rd_select;', in the logic of u_mac_array.rd_data

Mutant 7 now fails the workload test at the first edge after the core reset
is asserted::

    [6.522 ns] ERROR clock gate g_record[2].u_gate passed an edge in core reset with no access of its own

Survivor 91 (the weight unit's ``pixel_valid`` without its reset) is caught
as well. From the bench's random start it powers up high, which opens the
MAC cell gates for the first edge of the core reset::

    [6.522 ns] ERROR clock gate u_mac_array.g_cell[0].u_gate passed an edge in core reset with no access of its own

Sign-off's design check refuses that bench, because a bench may not reach
inside the design. The whole sign-off of layout L19, started on it, ended
its design group with::

    FAIL  design       13 of 14 items passed, 2 s
        fail bench/inside: 1 places where the bench reaches inside the design: tb/aligner_tb.sv:818 bind sg13g2_slgcp_1

The bind therefore stands in ``tb/gate_bind.sv``, which the project's bench
runs add to ``tb/sim.f`` and sign-off's bench list in ``design.json`` leaves
out. The four-state reset check, whose top is another bench, reads
``tb/sim.f`` without the probes.
Without the probes the check sees no edge and passes, so sign-off's mutant
run on the committed bench lists survivors 7 and 91 again (29 of 30 and 17
of 20, as in R03)::

    PASS  mutants      2 of 2 items passed
        note: survivor 7 (all): rtl/clock_gate.sv:11: u_mac_array.g_cell[0].u_gate.test_enable stuck at 1 at pin SCE of g_record[2].u_gate.u_cell
        note: survivor 91 (control): rtl/weight.sv:234: u_weight.pixel_valid is never reset

In the project's runs ``+gate_check`` makes a run that sees no gated edge fail. ``make bench-gating`` runs the
twelve tests of ``tb/runs.txt`` that way, and each saw between 155,710 and
865,329 gated edges. The item stays open in ``signoff/pending`` with a reason
that names the sign-off rule.

The figures before and after are given in the following table. The R17
column is the run with the probe inside the bench.

========================  =====================  =====================
Figure                    R03 (commit ea4d5b0)   R17
========================  =====================  =====================
Mutants, all (30)         29 caught              30 caught
Mutants, control (20)     17 caught              18 caught
Survivors                 7, 90, 91, 92          90, 92
Line coverage             99.0%                  99.0%
Branch coverage           96.2%                  96.2%
Iteration cycles          15,075                 15,075
========================  =====================  =====================

Failing input
=============

The plusarg ``+open_record_gate=2`` forces the enable pin of record quarter
2's gate cell to 1, which holds the gate open as mutant 7 does.
``make bench-gating-fails`` runs it in the simulator on the workload test,
and the bench fails at the gate check, as it does in Verilator::

    clock gate aligner_tb.dut.g_record[2].u_gate.u_cell.u_gate_watch held open
    [6.522 ns] ERROR clock gate g_record[2].u_gate passed an edge in core reset with no access of its own
    BENCH FAIL

The test enable pin cannot serve for this, because its net is ``scan_en``
itself and forcing it opens every gate.

The twelve tests also passed in the simulator on the RTL and on the routed
netlist of layout L14, where the forced gate and its two SRAM gate copies
failed the check in the same way.

Not checked
===========

* The check judges extra edges only. A gate that stays closed when it should
  open is left to the data checks.
* While samples arrive in every cycle, a record quarter's gate is rightly
  open in every cycle of its 512 samples, so a gate held open there shows
  only once its quarter's samples end. The same holds for the histogram bank
  through pass 1 and the median scan, and for the MAC cells through pass 2.
* The bench never raises ``scan_en``, so the rule for scan mode is covered
  by the scan shift simulation alone.
* Sign-off's gate-level bench (check ``gatesim``, about an hour) was not run.
  The routed netlist runs above started from unknown register values. The
  twelve tests also passed on the mutant check's netlist without a mutant,
  from random register values.
* Only ``MAC_CELLS`` = 5 was run.
