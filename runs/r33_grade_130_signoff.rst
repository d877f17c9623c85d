=====================================
R33 The 130 MHz Grade: Whole Sign-Off
=====================================

The grade of run R32 (files of commit feeb4e7) was signed off in full with
``signoff run signoff/aligner_130.toml --record -j 4`` (sign-off 1.6d),
with the project's CI and, later, a power run on the machine beside it. The
grade was then rebuilt from the same files: its DEF, netlist and GDS equal
those that were signed off, byte for byte.

Verdict
=======

::

    SIGNOFF FAIL aligner_130 (not signed off): 26 passed; failed: rtl, power, ir; not applicable: frozen, rebuilt, levels, faults, record

* **power and ir** failed to run: the workload test ran the core clock at
  the bench's default period of 8.696 ns, and sign-off computes power only
  at the signed-off period. The bench takes the period as a plusarg
  (``+period_ns``), so the grade's configuration now names the workload
  ``test=workload +period_ns=7.692``. Run again with ``--record --only
  power,ir`` (the configuration of commit 07dab3f), both passed::

      PASS  power        4 of 4 items passed, 341 s
      PASS  ir           2 of 2 items passed, 520 s
      figures: power_mw=39.107

* **rtl** failed after 3,781 s with the signature of run R29: the 16 SRAM
  clock pins unmatched and 498 of 7,608 registers' next states undecided
  (MAC cell partial sums), with every difference coming through the 14 SRAM
  gate copies, which have no partner in the RTL. Sign-off's ``equiv`` check
  passed (6 of 6) on the same netlist against the grade's synthesis. The
  check ran with CI and a power run beside it; the grade's time-outs are now
  multiplied by six, and the check runs again in the release run R34.

Figures
=======

* Setup at slow +0.395 ns, the worst path in the solver
  (``x_operand[1][5]`` to ``slice_1[18]``); typical +1.919 ns, fast
  +2.506 ns. Hold +0.243 / +0.142 / +0.077 ns at slow / typical / fast,
  the worst at fast into ``g_record[3].u_hi.u_macro`` from
  ``u_ctrl.rec_wdata[76]``. Shift mode: setup +30.124 ns, hold as in
  ``func``.
* Worst slew 0.713 ns at slow against 0.75 ns; no pin over a slew,
  capacitance or fanout limit.
* Workload power at typical, 130 MHz: 39.11 mW (34.71 mW with the bench at
  8.696 ns). Static IR drop 0.137% (VDD) and 0.149% (VSS) against 3%.
* Cell area 1,000,812 um2, die 3,061,452 um2 (goal 3,062,000), aspect
  1.492, 15,075 cycles an iteration, 39,282 cells by the size check's
  count (buffers and ties aside).
* DRC (the kit's deck, 862 rules) and LVS (98,832 instances, 59,437 nets,
  440 ports, 0 opens, 0 shorts) passed.
* The mutant run lists survivor 7 as before (``signoff/pending``), with the
  control survivors 90, 91 and 92 of run R03.

By group of cells (``scripts/power_groups.py`` on the power run's table),
beside A0 of release 1.3 at 115 MHz:

===========================  ===============  ===============
Group                        A0, 115 MHz      grade, 130 MHz
===========================  ===============  ===============
flip-flops                   14.83 mW         16.55 mW
of which enable registers    4.61 mW          5.16 mW
clock tree                   11.89 mW         13.23 mW
clock gates                  1.48 mW          1.67 mW
logic from synthesis         3.51 mW          3.94 mW
repair cells                 2.74 mW          3.12 mW
SRAM macros (estimate)       0.27 mW          0.30 mW
spare cells                  0.27 mW          0.30 mW
total                        35.00 mW         39.11 mW
===========================  ===============  ===============

Project checks
==============

On the grade, with the parasitics of this run where a check reads
sign-off's:

* ``make grade-checks``: ``ci: 9 passed, 0 failed``. Register skew of
  ``core_clk`` 0.151 ns at slow and 0.150 ns at fast (aim 0.2 ns),
  insertion 2.593 to 2.744 ns at slow and 1.050 to 1.200 ns at fast, SRAM
  advance 0.463 to 0.586 ns at slow against the grade's setting of 0.5 ns
  (+- 0.15 ns), 719 hold buffers of 7,443 um2 (0.74% of the cell area
  against 10%), scan shift through all 8 chains, every gate's test pin on
  ``scan_en``. ``make grade-checks-fail`` saw each check fail on its bad
  input, the advance check among them at an aim of 2.0 ns.
* Read registers: on the routed grade each one's data pin lies 8.6 to
  32.3 um from its SRAM data output pin (median 16.1 um, 90% within
  19.9 um; 6 um of it is the macro's pin halo), at most 22.9 um aside
  (median 5.8 um). Their hold at fast is at least +1.925 ns (run R32's
  ``scripts/sram_paths.tcl`` on the same database).
* Clock gating setup at slow (``scripts/gating_checks.tcl``): 654 gates
  timed, none failing, worst +1.436 ns (``clockgate$_291``); the SRAM gate
  copies' worst +1.497 ns.
* Spare report: 1,018 spare cells in 26 clusters, every check passed.
* Views (``make grade-views grade-views-check grade-views-check-fails``):
  7 of 7 read back, the models within 5.8 ps of the block, and each failing
  case failed. Mean register arrival of ``core_clk`` 2.429 / 1.532 /
  1.024 ns and of ``ahb_clk`` 0.436 / 0.281 / 0.195 ns at slow / typical /
  fast.
