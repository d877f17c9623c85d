============================================
R27 The Gated Base A0 on Layout L21
============================================

Layout L21 (database A0) is the A-stepping base of release 1.3: the frozen
RTL of revision 1 (commit 64c40d6) synthesized with clock gates on register
enables, in the outline derived again for that netlist, with the spare cells
of release 1.2. It was built by ``make`` from the files of commit 369c8e9 and
signed off with ``--record``, side by side with A1 (run R28), while the CI of
the same files and short layout jobs ran on the machine. Run R26 gives the
trials that led to this flow.

Sign-off
========

::

    PASS  slack        36 of 36 items passed, 1274 s
    PASS  power        4 of 4 items passed, 2414 s
    PASS  rtl          7 of 7 items passed, 4292 s
        note: not a full proof: 438 of 26053 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 4352 s
        note: survivor 7 (all): rtl/clock_gate.sv:11: u_mac_array.g_cell[0].u_gate.test_enable stuck at 1 at pin SCE of g_record[2].u_gate.u_cell
    SIGNOFF PASS aligner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks (``make checks``) passed 9 of 9, the new gate check
among them (654 clock gates, every test pin on ``scan_en``), and the scan
shift simulation through every chain. ``make gating-checks`` times every
gate's enable at slow after the tree on sign-off's parasitics: 654 timed,
none failing, worst slack +1.697 ns; its failing case (10 ns asked) fails
on all 654.

Figures
=======

The figures of A0 are given in the following table beside those of release
1.2's A0, at the slow corner in mode ``func`` unless named.

======================================  =============================  ============================
Figure                                  A0, L20 (run R22)              A0, L21 (this run)
======================================  =============================  ============================
Cells after synthesis                   48,527                         40,292 (640 clock gates)
Die                                     2,172.48 x 1,459.08 um         2,136.96 x 1,432.62 um
Die area, aspect ratio                  3,169,822 um2, 1.489           3,061,452 um2, 1.492
Starting utilization                    56.01% (56.78% with spares)    56.01% (56.84% with spares)
Highest start density, region           64.9%, R0 gap                  64.3%, R0 gap
Setup slack, slow / typical / fast      +0.869 / +2.723 / +3.400       +1.001 / +2.661 / +3.330 ns
Hold slack, slow / typical / fast       +0.264 / +0.157 / +0.085       +0.219 / +0.127 / +0.068 ns
Static IR drop, VDD / VSS               0.150%                         0.129% / 0.130%
Power, workload, typical                54.37 mW                       35.00 mW
Cell area (sign-off)                    999,493 um2                    975,720 um2
Hold-buffer area                        0.27%                          0.48% (463 cells)
core_clk register skew, slow / fast     0.149 / 0.121 ns               0.150 / 0.122 ns
core_clk insertion, slow                1.978 to 2.126 ns              2.365 to 2.515 ns
SRAM clock advance, slow                0.446 to 0.575 ns              0.467 to 0.588 ns
Clock tree cells (final, extracted)     1,943 (L19)                    5,008 with the 654 gates
Global-route overflow after the tree    2,086 tracks                   1,543 tracks
Tie cells                               2,754 (one a pin)              663 for 2,873 pins
DRC markers, LVS                        0, clean                       0, clean
======================================  =============================  ============================

The register skew and clock figures come from ``make checks``, the tree
cells from ``make tree-report``, the rest from sign-off. Starting densities:
spine 63.2%, C0 57.5%, C1 58.0%, C2 60.5%, R0 gap 64.3%.

Power by group
==============

``scripts/power_groups.py`` on sign-off's per-instance table:

===========================  =========  ========  ======  =========  ========  ======
Group                        L20 cells  L20 mW    Share   L21 cells  L21 mW    Share
===========================  =========  ========  ======  =========  ========  ======
flip-flops                   7,473      31.15     57.3%   7,473      14.83     42.4%
  of which enable registers  5,040      20.93     38.5%   5,040      4.61      13.2%
clock tree                   1,982      15.52     28.5%   4,374      11.89     34.0%
clock gates                  29         0.08      0.1%    654        1.48      4.2%
logic                        36,867     3.78      6.9%    29,355     3.51      10.0%
repair                       13,984     3.31      6.1%    12,394     2.74      7.8%
SRAM macros                  14         0.27      0.5%    14         0.27      0.8%
spare cells                  1,018      0.27      0.5%    1,018      0.27      0.8%
total                        118,745    54.37     100.0%  98,655     35.00     100.0%
===========================  =========  ========  ======  =========  ========  ======

The L20 column is the table of the release run R25 (A0). The 5,040 enable registers fell from 20.93 to 4.61 mW. The clock tree grew
to 4,374 buffers, since the builder gave 637 of the 640 gated nets a tree of
their own (a buffer went behind the other 3), but its power fell from 15.52 to
11.89 mW, because its branches behind the gates switch only when they open.
The SRAM figure rests on the kit's typical Liberty of the SRAMs and is an
estimate.

Clock tree
==========

``make tree-report`` on the final extracted database: registers 7,437, macro
clock pins 16, tree cells 5,008 with the 654 gates, levels 9 to 13, register
insertion 2.365 to 2.515 ns (mean 2.428 ns), tree wire 306,303 um. Each gate
on an enable stands near its registers: the distance from a gate to the
centre of its sinks is 17 um at the median, 38 um for nine gates in ten and
256 um at most. Every clock pin's slew at typical is within 58.1 ps against
150 ps (sign-off ``clocks``).

Cells by layout stage
=====================

``make stage-cells``:

================================================  ======  ==========  =======  ==========  =======  ==========
Stage                                              Added         um2  Removed         um2  Resized    um2 more
================================================  ======  ==========  =======  ==========  =======  ==========
global placement: timing buffers, spares           10978      90,954     2073      16,974     1157       2,720
placement repair: ties, ports, slew, setup          3881      31,404     2292      18,701     2576      -3,075
clock tree: tree, gate buffers, SRAM taps, hold     5357      86,823     1233       9,429     2636       5,262
global route repair and routing                      227       1,985        0           0      707      -1,060
routed repair: evening, retap, setup, hold, slew     810       7,316        0           0       45          25
finish: antenna diodes                                 0           0        0           0        0           0
================================================  ======  ==========  =======  ==========  =======  ==========

The global placement's figures include its own timing buffers and the 1,018
spare cells (11,837 um2); the placement repair's the 663 shared tie cells
and the port buffers.
