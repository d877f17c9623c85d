=================================================================
R37 The 130 MHz Grade of Release 1.5 and the A0 Tree Trial
=================================================================

The flow files of commits 515a11e and f182664 (the grade's clock structure
of run R36's trial T15, with its settings written into ``flow/cts.tcl``)
were built and read as follows, four threads a step (eight for routing),
with at most three jobs side by side.

Builds
======

* ``make released-check`` rebuilt A0, A1 and B with the new files: six
  ``OK`` lines, A0, A1 and B equal to ``eco/base.sha256``,
  ``eco/rev2.sha256`` and ``eco/eco.sha256``.
* ``make grade`` rebuilt the grade. Its synthesis and placement are byte
  for byte those of release 1.4 (start density of the R0 gap 65.7%, as
  before), and its routed DEF and netlist byte for byte those of trial T15.
  The clock stage's log::

      gate structure: 211 enable and clock pairs for 625 gates; pairs by gates: 1: 19, 2: 92, 3: 29, 4: 34, 5: 23, 6: 14
      gate structure: gates before 640, gates after 503, merged groups 133, gates removed 137, direct 5,
      single buffer 200, builder, spread 17, builder, RTL and SRAM 15, sg13g2_buf_2 540, sg13g2_buf_4 243

* ``make a0-tree`` built A0's netlist at 115 MHz with ``TREE=gate`` in
  ``build/aligner_tree`` (131 gates merged, 509 left besides the SRAM gate
  copies).

Sign-off of the grade
=====================

``signoff run signoff/aligner_130.toml --record`` with the timing, layout
and power checks (size, placement, routing, power, ir, parasitics,
electrical, corners, slack, clocks, exceptions, sdc; 1,292 s), and beside
it the logic checks (structure, crossings, equiv, gatesim, rtl; 1,446 s),
all passed. The record renewed the grade's rows of ``runs/signoff.csv``
(power, setup, hold, cell area, wire, timed endpoints). The whole sign-off
with the release bars is run R38.

=======================================  =========================  =========================
Figure                                   Release 1.4 (R33, R34)     Release 1.5 (R37)
=======================================  =========================  =========================
workload power at 130 MHz                39.11 mW                   35.45 mW
setup, slow / typical / fast             +0.395 / +1.919 / +2.506   +0.344 / +1.862 / +2.489
hold, slow / typical / fast              +0.243 / +0.142 / +0.077   +0.157 / +0.095 / +0.051
scan shift setup, slow                   +30.124                    +30.346
worst data transition (limit 0.75 ns)    0.713 ns                   0.723 ns
clock-pin slew at typical (limit 150)    55.8 ps                    116.5 ps
IR drop, VDD / VSS                       0.137% / 0.149%            0.157% / 0.164%
cell area                                1,000,812 um2              958,361 um2
routed wire                              4.62 m                     4.55 m
hold buffers (area share)                719 (0.74%)                989 (1.02%)
register skew, slow / fast               0.151 / 0.150 ns           0.152 / 0.145 ns
register insertion, slow                 2.593 to 2.744 ns          2.724 to 2.876 ns
register insertion, fast                 1.050 to 1.200 ns          1.118 to 1.262 ns
SRAM advance, slow                       0.463 to 0.586 ns          0.473 to 0.575 ns
clock gating setup, slow                 654 gates, worst +1.436    517 gates, worst +0.344
global-route overflow after the tree     3,351 tracks               2,678 tracks
logic check against the RTL              3,046 s (R34)              1,446 s, 437 of 26,056
                                                                    points on random cycles
=======================================  =========================  =========================

The setup, hold and slack figures are in ns. The limiting paths (``make
worst-paths`` on this run's parasitics):

* setup at slow: the clock gating check of the fifth MAC cell's gate,
  ``u_ctrl.mac_clear`` to ``u_mac_array.g_cell[4].u_gate.u_cell``, +0.344
  ns; the gate now stands at the centre of its registers, away from its
  enable logic. Next come the solver's paths, ``u_solver.data_kind[0]`` to
  ``word_value[31]`` at +0.402 ns and ``y_operand[11]`` to ``slice_1[15]``
  at +0.410 ns, each captured 0.255 to 0.299 ns earlier than it is
  launched (release 1.4: 0.236 ns on ``x_operand[1][5]`` to
  ``slice_1[18]``), so the rebuilt tree keeps that skew and widens it
  slightly; the read paths of the record banks follow at +0.456 ns.
* hold at fast: ``u_ctrl.rec_wdata[93]`` into ``g_record[3].u_hi.u_macro``,
  +0.051 ns with the 60 ps of hold uncertainty.

The clock network (``scripts/tree_split.tcl`` with this sign-off's power
table) is given in the Block Specification, section 12.5, and the power by
group in README section 2. The top tree has 718 buffers (454 drive, 86
padding, 178 routed balance) and 69,298 um of wire; behind the gates stand
1,744 buffers, of which 398 balance buffers that the balance put behind
their gates.

The project's checks: ``make grade-checks`` 9 of 9 (hold-buffer area
1.02%, skew and advance at slow and fast in both modes, TopMetal2, fill,
scan shift through all 8 chains, and 517 gates with their test pins on
``scan_en``), and ``make grade-checks-fail`` exit 0; ``make
grade-equivalence-routed`` proved the routed grade equal to its placed
netlist with ``tools/eqcheck_routed_merged.yaml`` (exit 0), and its failing
case ended INCONCLUSIVE (exit 2) with ``smp_ready`` as the point that
differs, as its rule asks; the clock gating setup check timed 517 gates,
none failing; ``make grade-views grade-views-check`` 7 of 7, the models
within 5.7 ps, ``core_clk`` arriving at 2.550, 1.628 and 1.099 ns at slow,
typical and fast.

Global-route overflow
=====================

``make congestion-sources`` read the congestion reports of A0, of release
1.4's grade and of this grade (listed tracks; the routing stage's total
after the tree is 1,543, 3,351 and 2,678):

==============  ====================  ==================  ==================
Where           A0                    grade, 1.4          grade, 1.5
==============  ====================  ==================  ==================
C0 west, H      758                   1,305               1,422
C1 west, H      483                   1,819               1,764
C0 spine, H     147                   374                 330
C2 west, H      1                     198                 138
R0, H and V     131                   517                 498
elsewhere       472                   370                 184
total           1,992                 4,583               4,336
==============  ====================  ==================  ==================

Shared among the nets that cross each edge, the nets that reach a buffer
of timing repair carry 1,384, 3,612 and 3,460 of these tracks, the SRAM
read data 113, 120 and 128, the clock nets 97, 204 and 110, the solver's
named nets 34, 124 and 121. The grade's extra overflow thus lies in the
west of C0 and C1, where setup repair at 7.692 ns strings its buffers on
the solver's and the update ports' paths; the read registers' outputs are
not its cause.

A0 tree trial
=============

``signoff run signoff/aligner_tree.toml`` with placement, electrical,
slack, routing, power and clocks passed (the trial is not released, and had
no other sign-off check); ``make a0-tree-checks`` passed 9 of 9.

=======================================  ==================  ==================
Figure                                   A0, release 1.3     A0 tree trial
=======================================  ==================  ==================
workload power at 115 MHz                35.00 mW            32.78 mW
clock network                            13.38 mW            11.23 mW
  top tree                               6.89 mW, 788        5.59 mW, 796
  behind the gates                       4.37 mW, 3,509      3.86 mW, 3,504
  clock gates                            1.45 mW, 640        1.11 mW, 509
setup at slow / hold at fast             +1.001 / +0.068     +0.805 / +0.082
register skew, slow / fast               0.150 / 0.122 ns    0.155 / 0.163 ns
register insertion, slow                 2.365 to 2.515 ns   2.690 to 2.846 ns
hold buffers (area share)                (0.48% on A1)       599 (0.68%)
global-route overflow after the tree     1,543 tracks        1,445 tracks
=======================================  ==================  ==================

In A0's placement 61 gates' registers lie too far apart for one buffer
(17 in the grade), so the builder's trees behind them keep 3,504 buffers
behind the gates; the top tree and the gates give the saving. A later
full-layer stepping of the 115 MHz block would take these figures as its
starting point.
