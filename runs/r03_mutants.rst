================================
R03 Mutants and Their Survivors
================================

Run
===

The sign-off's coverage and mutant checks on the RTL and testbench, first at
commit 64c40d6 and again after the new tests, at commit ea4d5b0, with the
tool's default draw.

Result
======

Coverage reached 99.0% of lines and 96.2% of branches. The mutant counts are
given in the following table.

=============================  ===================  ===================
Draw                           Commit 64c40d6       Commit ea4d5b0
=============================  ===================  ===================
all modules (30)               26 caught            29 caught
control logic (20)             16 caught            17 caught
=============================  ===================  ===================

Both runs pass the bars of 26 of 30 and 14 of 20. Log excerpt of the second
run::

    PASS  mutants      2 of 2 items passed, 438 s
        note: survivor 7 (all): rtl/clock_gate.sv:11: u_mac_array.g_cell[0].u_gate.test_enable stuck at 1 at pin SCE of g_record[2].u_gate.u_cell
        note: survivor 90 (control): rtl/ldl_solver.sv:221: u_solver.issue_stall stuck at 0 in '!issue_stall', in the logic of u_solver.issue
        note: survivor 91 (control): rtl/weight.sv:234: u_weight.pixel_valid is never reset
        note: survivor 92 (control): rtl/mac_array.sv:120: u_mac_array.rd_en stuck at 1 as the condition of 'rd_data <= rd_select;', in the logic of u_mac_array.rd_data

Better tests
============

Four survivors of the first run were answered with tests:

* 19 and 24 (the shifted pivot floor and the exponent compare): the case
  ``floor_equal`` puts the last pivot exactly on a shifted floor with bit 27
  set, and the bench reads ``EXPONENT`` during every solve.
* 28 (a bit of a stored factor): the case ``collinear`` makes one pivot about
  ``2^-12`` of the others, so a low factor bit moves the update.
* 104 (``hrdata`` during wait states): the Interface Specification now
  defines ``hrdata`` outside reads, and the bench checks it at every AHB edge.

Remaining survivors
===================

The four that remain change no output under any input that the
specification allows. The reasons were worked out by reading the RTL and
confirmed by simulation probes outside the repository.

* 7, a record quarter's clock gate held open: the macro drives the same read
  data until its next read, so the extra edges reload unchanged values. It
  costs power only. Run R17 later added a check of every clock gate,
  against the gating rule of the Block Specification, section 6.2, which
  catches it in the project's bench runs. Sign-off's bench may not carry
  the check's probes, so its mutant run still lists the survivor.
* 90, the solver's stall left out of its issue decode alone: the sequencer
  still waits, so the extra products rewrite the same factor slot, and the
  last, correct one lands last. The scale step never stalls, since it comes
  at least 56 cycles after the last division starts, which takes 33.
* 91, the weight unit's ``pixel_valid`` without reset: during reset it loads
  the weight pipeline's last stage, which is held at 0, and the array is held
  in reset until that edge.
* 92, the array's read register loaded every cycle: both users read it only
  in the cycle after their request, in which both designs hold the same
  value.

Not checked: whether a gate-level run shows survivor 7 as a power difference.
