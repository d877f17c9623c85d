=======================================================
R35 The 130 MHz Grade's Clock Network of Release 1.4
=======================================================

The routed grade of release 1.4 (run R34, byte for byte the database of
R33) and A0 of release 1.3 (run R34, equal to ``eco/base.sha256``) were
read with the files of the first commit of release 1.5: the clock network
was walked from the clock ports on each final database
(``scripts/tree_split.tcl``) and joined with the per-instance power of
R34's sign-off power checks, at the typical corner on the workload test
(``scripts/tree_split.py``, ``scripts/power_groups.py``). The grade's
workload runs at 130 MHz (``+period_ns=7.692``), A0's at 115 MHz. No
database was rebuilt.

Power groups
============

The power groups now take the clock network from the walk, not from cell
names: every cell that the walk reaches from ``core_clk`` or ``ahb_clk``
(buffers of the builder, routed balance, SRAM tap chains and gate copies,
gate buffers, gates, and any cell that a later step puts on a clock net)
counts in the clock network, and a cell with a clock step's name or a
clock gate outside the walk stops the script (``make power-groups-fails``:
a walk with one top-tree buffer left out is refused). A cell's power
includes the net that it drives, so the registers' clock pins count with
whichever network cell drives them.

========================================  ================  ================
Group (mW, cells)                         Grade, 130 MHz    A0, 115 MHz
========================================  ================  ================
flip-flops                                16.55 (7,474)     14.83 (7,473)
  of which enable registers               5.16 (5,041)      4.61 (5,040)
clock network                             14.90 (4,818)     13.38 (5,031)
  of which top tree                       8.06 (852)        6.89 (788)
  of which SRAM tap chains and gates      0.51 (72)         0.44 (71)
  of which clock gates                    1.64 (640)        1.45 (640)
  of which behind the gates               4.49 (3,234)      4.37 (3,509)
  of which AHB clock tree                 0.21 (20)         0.22 (23)
logic                                     3.94 (29,968)     3.51 (29,355)
repair                                    3.11 (14,651)     2.74 (12,391)
SRAM macros                               0.30 (14)         0.27 (14)
spare cells                               0.30 (1,018)      0.27 (1,018)
total                                     39.11             35.00
========================================  ================  ================

The walk finds 3 clock cells more than the name patterns of release 1.4
did (0.01 mW, which had counted in repair); the clock network's 14.90 mW
equals the 13.23 mW of tree and 1.67 mW of gates that the old groups gave.

The grade's network by part and class
=====================================

The top tree runs from the port to the gates' clock inputs and the
ungated registers, and switches every cycle; the SRAM tap chains and gate
copies switch every cycle too. Behind a gate, the cells switch only in the
cycles that the gate passes. Levels count cells from the port; "behind
gate" counts them from the gate.

======================  =======  =====  ======  ===========  =======  ========
Part                    Buffers  Gates  Levels  Behind gate  Wire um  Power mW
======================  =======  =====  ======  ===========  =======  ========
top tree (every cycle)  852      0      1-15    -            77,896   8.06
SRAM tap chains         58       0      5-11    -            5,687    0.48
SRAM gate copies        0        14     10-12   -            471      0.03
RTL gates               0        15     4-12    -            174      0.06
behind RTL gates        608      0      5-14    1-7          57,169   2.96
nested gates            0        168    9-11    -            2,834    0.56
behind nested gates     1,029    0      10-13   1-3          55,472   1.21
enable gates            0        457    9-13    -            6,144    1.01
behind enable gates     1,597    0      10-14   1-4          84,134   0.32
AHB clock tree          20       0      1-3     -            2,465    0.21
total                   4,164    654                         292,611  14.90
======================  =======  =====  ======  ===========  =======  ========

The nested gates are the accumulator gates behind the 5 MAC cells' gates
(the RTL's); the enable gates are the other 457 gates that synthesis put
on register enables (3 to 8 bits each). The buffers of each part by kind,
count and power (mW):

==========================  ==========  ============  ============  ============  ============
Kind                        Top tree    Behind RTL    Behind        Behind        SRAM tap
                                        gates         nested gates  enable gates  chains
==========================  ==========  ============  ============  ============  ============
drive                       514 / 6.56  434 / 2.39    961 / 1.18    1,530 / 0.31  -
padding                     40 / 0.39   88 / 0.43     -             10 / 0.00     -
routed balance              298 / 1.11  86 / 0.15     68 / 0.03     54 / 0.01     -
gate buffer (no tree)       -           -             -             3 / 0.01      -
tap chain and retap         -           -             -             -             58 / 0.48
==========================  ==========  ============  ============  ============  ============

*Drive* buffers carry fanout or sinks; *padding* is a buffer of the builder
whose one load is another buffer, put in to delay a branch;
*routed balance* is ``flow/clock_balance.tcl``'s ``clock_balance_*``, put in
ahead of an early branch on the extracted wires; the *gate buffer*
is the ``sg13g2_buf_4`` that ``flow/gated_buffers.tcl`` puts behind a gate
that the builder left without a tree; *tap*
is the delay chain and retap buffers of an SRAM gate copy.

Sinks of the top tree, by kind: 1,443 ungated registers and the clock
inputs of 472 gates (457 enable gates and the 15 RTL gates); the 168 nested
gates hang on the MAC cells' gates, and the 16 SRAM clock pins on the 14
gate copies behind their tap chains. The gated-register report
(``scripts/gated_registers.py`` on the grade's synthesis) gives 640 gates
(15 of the RTL, 625 on enables), 4,842 bits behind the enable gates and
1,153 directly behind the RTL's gates; the walk counts 5,995 registers
behind gates (4,842 + 1,153) and 1,443 without, which with the 36
registers of ``ahb_clk`` makes the Block Specification's 1,479 registers
with no gate. On the final database the 654 gates' enable pins lie on 252
nets (56 nets with one gate, 102 with two, 25 with three, 36 with four, 23
with five, 10 with six); at placement the 625 gates that synthesis made lie
on 211 pairs of one enable and one clock net (``flow/gate_structure.tcl``'s
count).

A0's network has the same structure (top tree 788 buffers and 6.89 mW,
behind the gates 3,509 buffers and 4.37 mW, 308,782 um of wire).

Cause
=====

* **A tree behind every gate.** The builder made each of the 640 gated
  nets a clock net of its own, with a root of ``sg13g2_buf_16`` (the
  ``-root_buf`` meant for the port: 415 of them behind enable and nested
  gates, 0.71 mW) and leaves clustered at 60 um, so that 8 registers got 2
  to 6 leaf buffers: 2,626 buffers behind 625 enable and nested gates,
  139,606 um of wire and 1.53 mW. A single buffer at the registers' centre
  carries 8 registers within the clock-pin slew limit where they span up
  to some 300 um.
* **Balance above the gates.** The routed balance put its 298 buffers of
  the top tree ahead of early branches (152 of them directly ahead of a
  gate's clock input), where they switch every cycle (1.11 mW).
* **Padding in the every-cycle part.** The builder padded the top tree with
  40 single-load buffers (0.39 mW) to meet the latest branches, which run
  through the MAC cells' gates, their trees and the nested gates.
* **Gates far from their registers.** The placer leaves a gate near its
  enable logic; the builder moved the RTL's gates itself (the record
  quarter 3 gate from (1776, 1070) to (1193, 98) um), not the others.
