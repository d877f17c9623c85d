=================================================
R32 The 130 MHz Grade: Placement and Route Trials
=================================================

The 130 MHz grade was built from the revision 2 RTL with the files of
commits 2932615 to feeb4e7 (``make grade``, four threads), three times to
placement and once to GDS, and its timing was read by sign-off's timing
groups. A0, A1 and B were rebuilt with the same files.

Released databases
==================

A0, A1 and B were rebuilt twice from the new files, once after the
constraints took the grade's period and the advance became a setting, and
once after the read register step and the Makefile's grade targets were
added. Each time ``make released-check`` found the DEF and the netlist of
all three equal to ``eco/base.sha256``, ``eco/rev2.sha256`` and
``eco/eco.sha256`` (six ``OK`` lines). ``make released-check-fails`` passed:
a copy of A1 with the filler ``FILLER_0_0`` moved and a copy of B with one
net renamed in its netlist each failed their comparison (``6_final.def:
FAILED`` and ``6_final.v: FAILED``).

Synthesis
=========

Synthesis at 7.692 ns with the clock gating rule of release 1.3 gave 40,683
cells (40,422 for revision 2 at 8.695 ns), 7,474 registers and 640 clock
gates, 625 of them inferred for 4,842 enable bits. Its own estimate met the
period with 0.20 ns to spare. The netlist fills the core of release 1.3 to
56.20% at start (57.03% with the spare cells).

Trial 1: read registers free in their strips
============================================

At placement (ideal clocks, placement parasitics, slow corner) the worst
setup slack was -0.171 ns, on the read paths of the record banks::

    -0.171  g_record[3].u_lo.u_macro  ->  g_record[3].lo_rd[62]$_DFF_P_/D
    -0.163  g_record[3].u_lo.u_macro  ->  g_record[3].lo_rd[59]$_DFF_P_/D
    -0.151  g_record[0].u_lo.u_macro  ->  g_record[0].lo_rd[27]$_DFF_P_/D

``scripts/sram_paths.tcl`` found that these registers stood up to 755.5 um
from their data output pins: within each macro's strip of read rows the
placer had drawn them towards their loads at the spine, and the wire back
needed a buffer and an inverter pair (A0 of release 1.3 shows the same, up
to 633 um). The enables kept at least +3.247 ns (``A_MEN``), +3.294 ns
(``A_WEN``) and +3.914 ns (``A_REN``), and the 10 clock gates of the SRAMs
+3.735 ns.

Trial 2: read registers under their pins
========================================

``flow/read_registers.tcl`` moved the 560 read registers to the x of their
pins after global placement and removed the 518 buffers that had stood
before them. At placement the longest SRAM-to-register wire was 29.4 um,
the read paths +0.215 ns with no advance, and the worst path in the
solver::

    +0.094  u_solver.slice_1[1]$_DFF_PP0_  ->  u_solver.half_low[57]$_DFF_PP0_/D
    +0.148  u_solver.slice_1[1]$_DFF_PP0_  ->  u_solver.half_low[52]$_DFF_PP0_/D
    +0.168  u_weight.weight_value[2]$_DFFE_PP0P_  ->  u_weight.partial_high_a[23]$_DFF_PP0_/D
    +0.215  g_record[1].u_lo.u_macro  ->  g_record[1].lo_rd[0]$_DFF_P_/D

The enables kept +3.006 (``A_MEN``), +3.106 (``A_WEN``) and +3.997 ns
(``A_REN``). The advance was therefore kept at 0.5 ns (Block Specification,
section 12.3). The whole flow then ran in 13 minutes. The tap step put the
SRAM clocks 0.457 to 0.549 ns ahead of the mean register arrival, and gave
3 gated nets a buffer and 637 a tree. The routed retap ended within its
band, the routed repair's own estimate read +0.327 ns of setup and
+0.101 ns of hold, and the detailed router ended with 0 violations. The
global-route overflow after the tree was 3,351 tracks (A0: 1,543).

Sign-off's timing groups (``signoff run signoff/aligner_130.toml --only
slack,electrical,clocks``) passed 36, 19 and 16 items: setup +0.395 ns at
slow and hold +0.243, +0.142 and +0.077 ns at slow, typical and fast. The
paths that limit them::

    setup, slow   +0.395  u_solver.x_operand[1][5]$_DFF_PP0_  ->  u_solver.slice_1[18]$_DFF_PP0_
    setup, slow   +0.443  u_solver.y_operand[21]$_DFF_PP0_    ->  u_solver.slice_2[47]$_DFF_PP0_
    hold, fast    +0.077  u_ctrl.rec_wdata[76]$_DFF_PP0_      ->  g_record[3].u_hi.u_macro

On the routed grade and the parasitics of that run, ``scripts/sram_paths.tcl``
read the read paths at +0.466 ns, ``A_MEN`` +2.777, ``A_WEN`` +2.971,
``A_REN`` +3.647, the address +2.983, the write data +1.375 and the enables
of the 14 SRAM gate copies +1.497 ns at slow, the read registers' hold at
fast +1.925 ns, and the longest SRAM-to-register wire 32.3 um.

Trial 3: a lower placement target
=================================

The R0 gap started at 65.7%, above the region budget of 65% (A0: 64.3%). A
placement target of 0.64 in place of 0.65 left the R0 gap at 65.7% and the
worst setup slack at placement at -2.619 ns, so it was taken back. The
region budget stays missed in the grade (README section 5).
