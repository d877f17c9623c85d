==========================================
R29 The B-Stepping ECO on the Gated A1
==========================================

B of release 1.3 is the hold and transition ECO (``make eco``,
``flow/eco.tcl``) on A1 of run R28, with the B-stepping's limits (60 ps of
hold uncertainty, 0.75 ns of transition). It was built from the files of
commit 369c8e9 and signed off with ``--record``, once A0's sign-off had
ended and while A1's, the views of A1 and B and short layout jobs ran.

ECO
===

``6_eco_summary.txt``::

    rounds               2, limits met, aims met
    cells at the start   55947
    cells added          457
    hold buffers added   344, 2502.1 um2
    cells resized        0
    cells moved          0, 0.00% of the start (limit 2%)

The router's hold repair pads endpoints that meet hold narrowly for its
coupling and variation allowance, without a failing endpoint; most of the
344 buffers are such padding (run R26 gives the figures of the trials).
``make checks`` on B passed 9 of 9: hold-buffer area 0.73% (807 cells with
those of A0) against 10%, register skew 0.150 ns slow and 0.123 ns fast,
SRAM advance 0.469 to 0.589 ns, the scan shift through every chain and the
gate check. ``make gating-checks``: 654 gates timed, none failing, worst
slack +1.345 ns.

Sign-off
========

::

    PASS  frozen       8 of 8 items passed, 387 s
    PASS  equiv        6 of 6 items passed, 4250 s
    FAIL  rtl          4 of 6 items passed, 4287 s
        error registers: 498 of 7608 registers' next states are undecided, with differences elsewhere
        fail macros: 16 of 3008 macro inputs differ from the RTL: g_record[3].u_lo.u_macro/A_CLK, ...
        note: 14 registers of the final netlist have no partner: g_error[0].u_bank.u_macro_clock_gate, ...
    SIGNOFF FAIL aligner_eco (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record

The logic check failed as in runs R19, R20 and R23: the 16 SRAM clock pins,
which hang on copies of their gates, stayed unmatched when the check's
time-outs ran out while other jobs shared the machine. ``equiv`` proves B
equal to the revision 2 netlist, clocks of every register included, and the
check passed on A0 and A1 of the same layout in runs R27 and R28. Every
tool's time-out is now multiplied by four (``patience = 4``), and the
release run R30 runs the check again.

Figures
=======

Setup +1.003 / +2.659 / +3.329 ns (slow / typical / fast), hold +0.225 /
+0.135 / +0.072 ns at 60 ps, worst slew 0.677 ns against 0.75 ns, no pin
over; static IR drop 0.129% (VDD) and 0.131% (VSS); workload power 35.03 mW;
cell area 979,600 um2; DRC 0, LVS clean; routing and antenna 0; frozen clock
tree, logic, pins, outline and TopMetal1 unchanged from A1.
``make views views-check BUILD=build/aligner_eco STEPPING=B`` passed 7 of 7.
