==============================================
R10 B-Stepping ECO Trial on the Routed Layout
==============================================

Run
===

R10 is a trial of the B-stepping ECO (``flow/eco.tcl``) on layout L6, the
pre-closure routed A database whose whole sign-off is run R08. L6 was built at
flow commit 14721d8. It was copied for the trial when the flow's last commit
was 7efe7fd, so it lacks the fill and extraction changes made since. The A
layout is being rebuilt, and the ECO will be run again on it.

The ECO read L6 with the B constraints (hold uncertainty 60 ps, transition
limit 0.75 ns) and sign-off's extraction. It ran two rounds and met every
limit on its own timing. Sign-off's timing, logic, frozen and routing checks
were then run on the result with ``signoff/aligner_eco.toml``.

Starting point
==============

On L6 no hold end fails at 60 ps in either mode at any corner. Hold by class
of path, on the ECO's extraction at the fast corner in mode ``func``, is given
in the following table. Mode ``shift`` gives the same figures, without the
reset removal paths, and the slow and typical corners have at least 0.11 ns
in every class. The three ends
within 30 ps are scan paths in channel C1, and no SRAM output comes within
0.5 ns of a hold miss, since the SRAM clock-to-output delay is long.

================  ===========  ==============  ============  ===============
Class             Failing, L6  Worst, L6 (ns)  Failing, R10  Worst, R10 (ns)
================  ===========  ==============  ============  ===============
Scan              0            0.024           0             0.081
Macro to flop     0            over 0.5        0             over 0.5
Flop to macro     0            0.074           0             0.083
Flop to flop      0            0.070           0             0.094
Ports             0            0.071           0             0.103
Reset removal     0            0.083           0             0.084
================  ===========  ==============  ============  ===============

The transition limit is what the ECO is for. At 0.75 ns, the ECO's timing
of L6 has 110 pins over the limit at the slow corner, 19 at typical and 10 at
fast, with the scan enable and test mode left free. Sign-off counts 107, 20
and 10. The worst is ``rebuffer21163/A`` at 1.429 ns::

    rebuffer21163/A   net net23018  fanout 1  pin box 929 um  wire 2264.6 um
    driver load_slew23297 (sg13g2_buf_8)

Cause and fix
=============

Most of the pins over the limit are loads of nets from channel C2 or C1 that
cross a record band. The SRAMs close Metal1 to Metal4, and Metal5 runs
horizontally, so such a net has no vertical layer over the macros and is led
round through the spine, at 1.5 to 6 times the length of its pin box. The
first try buffered by the pin box, as the repair does. Its buffers stood
beside the straight line between the pins, the router took the same detours
to reach them, and the slow corner ended with 59 pins over the limit, up to
1.82 ns, and setup at -0.55 ns.

The ECO now walks the routed wire of each detoured net over the aim of
0.675 ns and puts an ``sg13g2_buf_8`` on the route every 700 um, off the
macros. The repair then buffers the remaining nets, hold repair pads the
narrow ends, and only new cells are placed. Every cell of the A database
stays locked while the repairs run. An earlier try without the lock let the
buffering push neighbours aside, one clock-tree buffer among them, which the
ECO's own check of the clock nets stopped. Fill cells are taken out before the repairs,
since with the rows full the repair left a buffer to legalization that put
it far away, and setup fell to -1.63 ns.

The rounds are given in the following table, in figures of the ECO's own
timing (slow corner for slew and setup, fast corner for hold).

=====  ================  ==================  ===========  ================
Round  Pins over 0.75    Worst hold (ns)     Setup (ns)   Nets routed
=====  ================  ==================  ===========  ================
0      110, 19, 10       0.024               0.257        none
1      6, 0, 0           0.079               0.240        1,164
2      0, 0, 0           0.081               0.227        84
=====  ================  ==================  ===========  ================

Before and after
================

The sign-off figures with the B limits, on L6 and on the ECO's result R10,
are given in the following table. Setup slack at the slow corner falls by
45 ps, to the read path from ``g_record[3].u_hi`` (``A_DOUT[3]``), which now
runs through three route repeaters round the spine.

===========================================  ==============  ==============
Figure                                       L6              R10
===========================================  ==============  ==============
Slew pins over 0.75 ns, slow, typical, fast  107, 20, 10     0, 0, 0
Worst slew, slow                             1.432 ns        0.685 ns
Setup WNS, slow                              0.334 ns        0.289 ns
Worst hold, fast (60 ps)                     0.026 ns        0.030 ns
Hold ends failing, every corner and mode     0               0
Cells added                                  none            722
Cells resized, removed                       none            0, 0
Cells moved                                  none            0 (0.00%)
Hold buffers added                           none            254, 1,869 um2
Hold-buffer area, all                        0.41%           0.60%
Fill cells added                             none            57,313
Nets routed again (sign-off's count)         none            3,067
Router violations, opens, shorts             0, 0, 0         0, 0, 0
===========================================  ==============  ==============

The 722 added cells are 159 route repeaters, 309 repair buffers and 254
hold buffers. Hold repair pads 147 ends that meet the 25 ps margin narrowly,
as its allowance for coupling, which gives most of the hold buffers. L6 had no
fill cells, so the ECO's fill adds them all.

Some lines of sign-off on R10::

    PASS  slack        36 of 36 items passed
    hold/func/fast_1p32V_m40C pass 0.030139 ns, tpl_data[124] to u_ctrl.rec_wdata[124]$_DFF_PP0_/D
    slew/func/slow_1p08V_125C pass 0 pins over; worst clkbuf_leaf_42__001682_/A 0.6851 ns (at most 0.75)
    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: smp_valid

Left open
=========

Sign-off of R10 fails in two items, both inherited from L6. ``smp_valid``
has no port buffer, which the flow restores from L7. The die area of L6,
3,171,923 um2, is over the locked 3,170,000 um2, which the frozen outline of
the rebuilt A layout meets. The goal on iteration cycles was not measured,
since the bench was not run.

Input port paths read better in the ECO than in sign-off. The budgets count
from a reference register that the sign-off helper picks near the mean clock
arrival, and in the layout tool it picks another one. On R10 that is
``u_ahb_regs.u_bridge.hold_rdata[18]``, clocked 0.210 ns later at the slow
corner than sign-off's ``u_mac_array.g_cell[4].u_cell.product[20]``. Sign-off
reads the hold of ``tpl_data[124]`` at 0.125 ns at the slow corner where the
ECO reads 0.353 ns (0.328 ns with the slow corner alone), and at 0.030 ns at
the fast corner where the ECO reads 0.103 ns. The 25 ps margin does not cover
that, so the port row of the class table is only a guide, and the other
stages' repairs read port paths the same way.

Run only on R10: placement, routing, antenna, slack, electrical, frozen,
equiv, rtl and goals, and in a second run sdc, constrained, exceptions,
clocks, corners and parasitics, which all pass. Not run: DRC, LVS, power,
IR drop, structure, crossings, the bench and gate-level simulation. Of the project's checks, the hold-buffer
area, TopMetal2 spacing, fill holes and the scan shift pass. The clock check
fails its new 0.2 ns skew limit on the frozen tree (0.625 ns at the slow
corner, 0.611 ns on L6 itself).

The equivalence check of the routed netlist against the RTL
(``make equivalence-eco``) ran out of its 900 s budget with no answer, which
is no pass, and a copy of the job with 3,600 s ended the same way. The job
on the routed netlist of L6 also ends without an answer, with 37,452 register
inputs among its compare points where the placed netlist proves in seconds,
so the routed netlists and not the ECO's edits exceed the budget. Sign-off's
``equiv`` and ``rtl`` checks prove R10.

The ECO took 2 min 20 s for two rounds with four threads, and 3 min 30 s
with the GDS. Sign-off's two runs took 19 and 12 min, and the equivalence check
15 min (60 min in the copy) to its budget.
