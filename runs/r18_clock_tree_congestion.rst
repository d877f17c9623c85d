============================================
R18 Core Clock Tree and C1 Crossing, L15-L19
============================================

The core_clk tree of layout L14 reached the registers after 13 to 16 levels
and 2.54 to 2.78 ns at the slow corner, with 0.239 ns of register skew on
extracted wires against the aim of 0.2 ns. Global routing after the tree left
4,716 tracks of overflow, most of it in the channel arms beside the spine.
This record reads both on L14, gives the trials that were judged on global
routes, and the layouts L15 to L19 that followed. Layout L19 is the A
database of runs R19 and R20.

Reading the tree of L14
=======================

``make tree-report`` (``scripts/tree_levels.tcl``) walks the tree from the
clock port. The following table gives L14's tree by level on the extracted
final database at the slow corner. Delay is the mean stage delay of the level
and the arrival the mean at its outputs.

=====  =====  =====  ======  ========  ==========  ===========
Level  Cells  Gates  Fanout  Wire um   Delay (ns)  Arrival ns
=====  =====  =====  ======  ========  ==========  ===========
1      1      0      1.00    678       0.140       0.180
2      1      0      1.00    728       0.178       0.385
3      1      0      3.00    1,029     0.233       0.652
4      3      0      3.00    2,025     0.240       0.909
5      9      0      1.22    778       0.179       1.104
6      11     0      1.55    4,116     0.231       1.343
7      17     3      1.76    3,642     0.196       1.536
8      30     5      1.47    4,998     0.183       1.674
9      41     2      1.27    8,204     0.173       1.824
10     52     4      1.31    6,323     0.155       1.997
11     65     8      1.85    13,532    0.154       2.160
12     112    2      4.21    24,675    0.166       2.373
13     470    5      4.83    46,761    0.159       2.571
14     988    0      5.11    59,158    0.168       2.611
15     299    0      4.34    14,093    0.153       2.613
16     13     0      5.15    665       0.165       2.630
=====  =====  =====  ======  ========  ==========  ===========

The trunk runs from the west clock pin through a ``sg13g2_buf_16`` and two
``sg13g2_buf_8`` with 678, 728 and 1,029 um of wire to the spine's centre,
which it reaches after 0.65 ns. Levels 5 to 11 have a mean fanout of 1.2 to
1.9, which is the builder padding the ungated branches to the gated ones: the
MAC cell gates are reached after 1.23 to 1.68 ns and their branches need 1.2
ns more, because the registers of MAC cell 2 lie in the spine and in the east
arm of C1 (a 1,055 um net at its fourth level) and those of MAC cell 4 in C2,
215 um from their gate. The late registers (2.78 ns) are those of MAC cell 2
in C1 east, the early ones (2.54 ns) the weight table in the R0 gap.

The placement estimates read the tree almost even (0.087 ns of skew) because
they read the long nets of the gated branches short and the short nets of the
padding chains long. On the extracted wires the stage behind the 1,055 um net
took 0.252 ns against 0.204 ns estimated. Global routes read 0.285 ns, the
right way round, so the trials below were judged there.

Trials on the placement of L14
==============================

Each trial rebuilt the tree on L14's placement and was read on global routes
(``GLOBAL_ROUTE=1``). The following table gives the results.

=============================  ======  =========  ==========  =======  =======
Trial                          Depth   Tree (ns)  Mean (ns)   Skew ns  Buffers
=============================  ======  =========  ==========  =======  =======
as built (L14)                 13-16   2.51-2.57  2.807       0.274    2,060
gates at their registers       15-16   2.64-2.71  3.241       0.320    2,088
buffers at most 200 um apart   23-25   3.26-3.32  3.674       0.265    2,251
buffers at most 300 um apart   20-23   3.05-3.11  3.453       0.345    2,205
leaf slew aimed at 0.15 ns     11-14   2.33-2.40  2.719       0.251    2,072
clusters up to 100 um across   12-14   2.35-2.41  2.673       0.299    1,759
both of the last two           8-12    2.05-2.21  2.528       0.809    1,428
=============================  ======  =========  ==========  =======  =======

Tree is the builder's own latency figure, mean and skew the register arrivals
on global routes. Moving each clock gate to the centre of its registers made
the tree later and no tighter, because the builder had already placed the
gates between the root and their registers. Shorter distances between
buffers only added levels. The leaf slew of 0.15 ns (far inside the 1.0 ns
limit, 89 ps reached at a register) took two levels out and was kept. With
larger clusters as well, one branch missed the builder's own bound by 108 ps.

The builder's tree evening (``repair_clock_tree``) on L14's routed database
judged the skew as 684 ps, because its figure counts the SRAM pins, which are
clocked 0.5 ns early on purpose, and it undid its only round.

Evening on extracted wires
==========================

``flow/clock_balance.tcl`` runs at the start of the routed repair. It reads
every register arrival of core_clk on extracted wires and puts one
``sg13g2_buf_2`` ahead of each branch whose registers all arrive more than
0.15 ns before the latest, as high in the tree as the branch allows, while
no register may pass the latest. It places and routes the buffers in place
and repeats until no branch qualifies. On L14's routed database::

    clock balance round 0: 7385 registers from 2.544 to 2.783 ns, skew 0.239 ns
    clock balance round 0: 89 branches delayed
    clock balance round 1: 7385 registers from 2.598 to 2.784 ns, skew 0.185 ns
    clock balance round 2: 7385 registers from 2.629 to 2.784 ns, skew 0.154 ns
    clock balance round 3: 7385 registers from 2.633 to 2.784 ns, skew 0.150 ns

A first version also gave the latest leaves stronger drivers. The larger
input loads made their parents later, and the skew went 0.239, 0.162, 0.231
and 0.351 ns in four rounds, so that part was dropped.

Crossing of the spine's edges
=============================

``make crossings`` (``scripts/crossing_buses.py``) counts the nets that must
cross each vertical edge of the spine inside a channel. The channel arms are
named by channel and side. On L14 the busiest edges were C0 west (666 nets),
C1 east (768) and C1 west (715), against 523, 645 and 645 tracks that the
global router could use there. The totals are lower than the 1,200 named in
the pending list, which counted both edges of C1. The largest buses at the
C1 edges were the record write data (128 bits at each edge, because both
halves of quarter 1 sat west and both of quarter 2 east), the solver's own
logic (184 nets west), quarter 1 and 2 read data (59 to 64 bits each), and
the weight unit and MAC front ends (about 160 nets east).

Three changes followed from this reading:

* Every low half of a record lies west and every high half east, so that
  each arm of C1 takes 64 write data bits, as C0 and C2 already did.
* The channels share the height in proportion to the busiest edge of each
  (C0 0.37, C1 0.38, C2 0.25, from 0.32, 0.39 and 0.29).
* Metal5 carries straps only over the macros. The straps over the cells
  took 77 of the 420 Metal5 tracks at each C1 edge.

Combining the record quarters before the spine in the RTL was not done: no
arm holds two quarters, so each must send its 108 read bits out once anyway,
and with the halves as placed now it would save another 44 to 64 nets an
edge at most. Placing the consumers of a crossing bus on its producer's side
would need the spine, at 60.8% after placement, to take the weight and MAC
front ends out of C1 east.

Layouts
=======

The following table gives the layouts. Skew, insertion and advance are read
on extracted wires by the clock check at the slow corner, overflow after the
tree on global routes.

======  ===========================================  ========  =========  =======  ===========
Layout  Change                                       Overflow  Skew (ns)  Mean ns  Advance ns
======  ===========================================  ========  =========  =======  ===========
L14     release 1.0                                  4,716     0.239      2.622    0.413-0.557
L15     leaf slew 0.15 ns, evening on routed wires   5,247     0.153      2.506    0.453-0.575
L16     L15 with the halves, shares and straps       2,216     0.150      2.215    0.088 (1)
L17     L16, taps judged by their route round rows   1,971     0.151      2.149    0.148 (1)
L18     L17, taps within 800 um                      2,810     0.149      2.138    0.306 (1)
L19     L18, a ``sg13g2_buf_8`` at each chain's tap  2,253     0.153      2.137    0.451-0.578
======  ===========================================  ========  =========  =======  ===========

(1) Error bank 0 only. Its SRAM sits in the north-west corner, which the
shorter tree of L16 reaches late, so its delay chain took the first net of
the tree at the west clock pin. The route from there runs round the record
rows through the spine, 2,400 um that the estimate read as 690 um, and its
``sg13g2_buf_2`` gave 1.58 ns of slew (L16) and 1.43 ns (L17). Taps are now
judged by that route (``flow/clock_distance.tcl``), kept within 800 um, and
driven by a ``sg13g2_buf_8``: the worst clock-pin slew of L19 is 0.224 ns.

The following table compares L14 and L19 on the extracted final databases.

=================================  ==============  ==============
Figure                             L14             L19
=================================  ==============  ==============
Levels to the registers            13-16           9-11
Tree cells (gates included)        2,113           1,943
Tree wire                          191,403 um      190,752 um
Register insertion, slow           2.544-2.783 ns  2.076-2.229 ns
Register skew, slow                0.239 ns        0.153 ns
Register insertion, fast           1.035-1.134 ns  0.837-0.961 ns
Register skew, fast                0.099 ns        0.124 ns
SRAM advance, slow                 0.413-0.557 ns  0.451-0.578 ns
Worst clock-pin slew, slow         0.642 ns        0.224 ns
Overflow after the tree            4,716           2,253
Busiest arm edge (nets / tracks)   768 / 645       752 / 673
=================================  ==============  ==============

Not met and not checked
=======================

Overflow is not zero. On L19 the busiest edges are the west ones (C0 752,
C1 715 and C2 464 nets against 673, 683 and 423 tracks), where the solver's
logic, pulled towards the update ports on the west edge, lies on both sides
of the spine's edge (176 nets of its own logic and 81 solution bits at C1
west), and 1,062 of the 2,478 tracks of the congestion report lie in C0
west. The detailed router ends with no violation. The fast-corner skew rose
from 0.099 to 0.124 ns, because the evening works at the slow corner only.
The MAC cell 2 gate still sits 363 um from the centre of its registers.
The crossing counts are static counts of the placed netlist, one per net,
and are a lower bound on the tracks used.
