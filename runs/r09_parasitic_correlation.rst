===================================================
R09 Parasitic Estimates against Sign-off Extraction
===================================================

1 Run
=====

The flow sees wire parasitics three ways: the placement estimate, the
global-route estimate, and the layout tool's extraction in the routed
repair. Each was timed against sign-off's extraction of layout L6 (run R08),
on sign-off's DEF of L6, in the layout tool with the kit's slow Liberty and
the ``func`` constraints. Derates were taken off, so that clock figures read
as sign-off's do. The timer reproduces sign-off's worst slew (1.432 ns at
``rebuffer21163/A``) and its core_clk skew (0.629 ns here, 0.627 ns in
sign-off's figures). Global routes were made afresh on L6's placement with
the routing stage's layer adjustments. Each source ran once with the
platform's RC settings and once with ``flow/rc.tcl``.

``scripts/rc_compare.tcl`` times one source a session in the layout tool
(``LAYOUT_RUN`` of the make include), and ``scripts/rc_compare.py`` reads
the DEF and SPEF files, fits the values and prints the tables below. For
example::

    BUILD_DIR=build/rc-dev LAYOUT_DEF=<L6 DEF> PARASITICS=placement TAG=l6_place_rc \
        RC_FILE=flow/rc.tcl PINS='rebuffer21163/A ...' $(LAYOUT_RUN) scripts/rc_compare.tcl
    python3 scripts/rc_compare.py compare --def <L6 DEF> --lef <technology LEF> \
        --spef <sign-off SPEF> --folder build/rc-dev --reference l6_signoff l6_place_rc ...

Layout L8 could not be compared, because no database of it was kept. The
build folder held L6 itself, whose final DEF equals the one sign-off read.
Layout L9 appeared during this run and serves as a cross-check in section 7.

2 Worst Slew Nets
=================

The five worst slew nets of sign-off, with their routed wire and sign-off's
figures at the slow corner, are given in the following table. Capacitance
includes sign-off's slow-corner scale of 1.12.

==========  ============  ========================  ===============  ======  =====  =====  =====
Net         Driver        Metal2/3/4/5 (um)         Via1/2/3/4 cuts  R       C      Delay  Slew
                                                                     (ohm)   (pF)   (ns)   (ns)
==========  ============  ========================  ===============  ======  =====  =====  =====
net23018    sg13g2_buf_8  108/132/597/1,425         2/12/18/98       3,611   0.455  0.717  1.432
net5869     sg13g2_inv_8  8/20/857/1,776            7/7/8/71         3,042   0.495  0.606  1.231
net21439    sg13g2_buf_8  4/48/710/1,267            2/4/12/76        2,790   0.489  0.574  1.156
net22894    sg13g2_buf_4  108/85/517/1,102          2/14/22/56       2,690   0.388  0.514  1.131
net2905     sg13g2_inv_8  72/54/954/1,699           4/10/16/60       3,037   0.442  0.525  1.128
==========  ============  ========================  ===============  ======  =====  =====  =====

The driver of net23018 (``load_slew23297``) stands at (1733, 19) um below
the east record banks, and its one load (``rebuffer21163``) at (2155, 529)
um just above them. ``g_record[3].u_hi`` and ``g_record[2].u_hi`` fill x
1379 to 2164 um and y 131 to 518 um. Over them only Metal5 is free, and it
runs horizontally, so the router does not cross the stack vertically. It
leaves westward along the bottom to x = 1175 um, climbs past the banks'
west edge, and returns east in the channel between the bank rows, changing
tracks about 49 times on the way (98 Via4 cuts). The route is 2,263 um long
against 932 um Manhattan. Its 130 cuts carry 2,600 of the 3,611 ohm, and
the wire 1,011 ohm (0.447 ohm/um). Each of the other four nets also has
loads on both sides of a pair of east record banks.

Each cause was removed alone from sign-off's SPEF of net23018, by scaling
its resistors or capacitors or by swapping its driver, as given in the
following table.

==============================================  ======  ======  ==========  =========
Case                                            R       C       Delay (ns)  Slew (ns)
==============================================  ======  ======  ==========  =========
As routed                                       1       1       0.717       1.432
Cuts at 2 ohm, as L6's repair extracted them    x0.35   1       0.287       0.647
4 Via4 cuts in place of 98                      x0.48   1       0.379       0.800
Capacitance without the slow-corner scale       1       x0.89   0.643       1.285
Straight route of 932 um with 10 cuts           x0.17   x0.41   0.060       0.205
Driver sg13g2_buf_16                            1       1       0.666       1.326
==============================================  ======  ======  ==========  =========

The 1.43 ns is the detour and its track changes. A straight route would
give 0.21 ns, and the track changes alone account for 0.63 ns of the slew.
A stronger driver gains 0.11 ns, since the slew is made in the wire. The
routed repair extracted the cuts at 2 ohm and read 0.552 ns (0.550 ns in
run R08), so it saw no miss.

3 Agreement Before and After
============================

Each source's R, C, wire delay and sink slew on the five nets, as a share
of sign-off's, lowest to highest, are given in the following table.

====================  =============  ==========  ==========  ==========  ==========
Source                Settings       R           C           Delay       Slew
====================  =============  ==========  ==========  ==========  ==========
Placement estimate    platform       0.54-1.08   0.29-0.62   0.22-0.52   0.24-0.54
Placement estimate    rc.tcl         0.39-0.78   0.35-0.76   0.18-0.46   0.22-0.55
Global-route est.     platform       0.37-0.84   0.56-1.00   0.22-0.85   0.25-0.87
Global-route est.     rc.tcl         0.63-0.98   0.88-1.11   0.61-1.14   0.63-1.14
Extraction            L6's repair    0.35-0.46   0.89-0.91   0.33-0.47   0.39-0.57
Extraction            repair now     0.99        0.89-0.91   0.88-0.90   0.88-0.90
Extraction            proposed       0.99        1.00-1.02   0.98-1.02   0.98-1.02
====================  =============  ==========  ==========  ==========  ==========

No estimate comes within 10% on these nets, with either set of values. The
placement estimate does not know of the detour and prices 820 to 1,580 um
of wire where 1,812 to 2,780 um are routed. The global route draws the
detour (1,778 to 2,743 um, varying from one route to the next) but none of
the track changes. Only the routed extraction can agree, and it does with
the settings of section 6.

Over all signal nets the new values bring the estimates close to sign-off
on average, as given in the following table. The ratios are sums over the
nets of each length class, and the slack figures compare setup slack at
sign-off's 2,000 worst endpoints, source less sign-off.

====================  =============  ===========  ===========  =======  =======  =======
Source                Settings       R, C over    R, C         Worst    Mean     RMS
                                     500 um       100-500 um   (ns)     (ns)     (ns)
====================  =============  ===========  ===========  =======  =======  =======
Sign-off                                                       0.826
Placement estimate    platform       1.40, 0.68   1.08, 0.78   0.675    +0.265   0.371
Placement estimate    rc.tcl         1.03, 0.84   0.98, 0.95   0.240    +0.004   0.179
Global-route est.     platform       0.82, 0.81   0.65, 0.83   0.284    +0.082   0.222
Global-route est.     rc.tcl         0.95, 0.94   1.23, 0.95   0.098    +0.008   0.172
Extraction            L6's repair    0.41, 0.90   0.31, 0.91   1.006    +0.093   0.133
Extraction            repair now     0.99, 0.90   0.99, 0.91   0.956    +0.078   0.109
Extraction            proposed       0.99, 1.01   0.99, 1.02   0.723    -0.086   0.100
====================  =============  ===========  ===========  =======  =======  =======

The worst path of the placement estimate with ``flow/rc.tcl`` runs through
net22907, a straight wire of 408 um, mostly on Metal5, in a quiet corner
with 8 cuts. The estimate prices it at the average per um (628 ohm and
0.087 pF against 341 ohm and 0.051 pF), so that path's slack reads 0.59 ns
low.

4 Clock Skew
============

The insertion delay of core_clk at its register clock pins is given in the
following table for each source. The five earliest pins (accumulators of
``u_mac_array.g_cell[1]``) share one path, as do the five latest
(``g_error[1].bank_rd``), and each group lies within 2 ps.

====================  =============  ========  ========  ========  ========
Source                Settings       Earliest  Latest    Mean      Skew
                                     (ns)      (ns)      (ns)      (ns)
====================  =============  ========  ========  ========  ========
Sign-off                             1.945     2.575     2.093     0.629
Placement estimate    platform       1.826     2.051     1.876     0.280
Placement estimate    rc.tcl         1.967     2.327     2.070     0.375
Global-route est.     platform       1.898     2.240     2.029     1.117
Global-route est.     rc.tcl         2.163     2.793     2.387     1.113
Extraction            L6's repair    1.804     2.313     1.915     0.533
Extraction            repair now     1.885     2.459     2.007     0.582
Extraction            proposed       1.954     2.579     2.101     0.624
====================  =============  ========  ========  ========  ========

The tree builder balanced L6 to 0.143 ns in its own model (0.108 ns on the
layout of run R05). The timer on the same placement read 0.282 ns with the
platform's values right after the tree, and 0.280 ns on the final
placement, so later stages left the register skew alone. The project's
clock check read 0.56 ns with derates, on the flow's extraction of L6 with
cuts at 2 ohm.

The rest of the gap lies in a few clock nets that, like the data nets of
section 2, have loads on both sides of a bank stack. The latest pin of all,
``g_record[3].hi_rd[10]`` (2.573 ns), gets its clock from
``clkbuf_3_5__f__001682_`` (``sg13g2_buf_8``) at (1879, 113) um below
``g_record[3].u_hi``. Five of its six loads stand beside it, and
``clkbuf_leaf_42__001682_`` at (2022, 529) um above ``g_record[2].u_hi``.
The two stages compare as given in the following table.

==========================  ==============  =====  =============  =============
Stage                       Length (um)     Cuts   Sign-off       Placement est.
                            routed / est.          delay, slew    (rc.tcl)
==========================  ==============  =====  =============  =============
clknet_3_5__f__001682_      2,259 / 526     71     0.534, 0.678   0.222, 0.178
clknet_leaf_42__001682_     8 / 8           4      0.353, 0.069   0.199, 0.042
==========================  ==============  =====  =============  =============

These two stages hold 0.47 of the 0.50 ns by which the estimate misses this
pin, the second one only through the slow edge that the first hands on.
The path to ``g_error[1].bank_rd`` runs through two nets along the top SRAM
row, ``clknet_leaf_2_core_clk`` (2,680 um routed, 1,363 um estimated) and
``clknet_0__001684_`` (2,672 um routed, 909 um estimated). The new values
take the placement estimate's skew from 0.280 to 0.375 ns, and the detours
hold the rest, which no value per um can carry.

The global-route estimate reads 1.1 ns of skew with either set of values.
Its layer values serve signal nets, while clock nets, at twice the spacing,
carry 15 to 25% less capacitance per um. This was not examined further.
The flow uses that estimate only for the reports after global routing.

5 Values of flow/rc.tcl
=======================

The wire's own values, the platform's and those chosen are given in the
following table. Capacitance is typical, and the file scales it by 1.12 at
the slow corner and 0.88 at the fast one, as sign-off does. Resistance is
the same at every corner.

==============  ======================  ====================  ====================
Layer           Sign-off wire           Platform              flow/rc.tcl
                R (ohm/um), C (fF/um)   R, C                  R, C
==============  ======================  ====================  ====================
Metal1          0.688, 0.169            8.546, 0              0.688, 0.169
Metal2          0.441, 0.170            2.535, 0.169          0.793, 0.155
Metal3          0.442, 0.229            1.543, 0.183          0.793, 0.153
Metal4          0.440, 0.184            0.631, 0.166          0.793, 0.130
Metal5          0.440, 0.163            0.684, 0.086          0.793, 0.144
TopMetal1       0.011, 0.183            none                  0.011, 0.183
Via1 to Via4    20 ohm a cut            2 ohm                 20 ohm
TopVia1         4 ohm a cut             0.4 ohm               4 ohm
Signal wire                             2.073, 0.173          1.446, 0.190
Clock wire                              2.486, 0.145          1.525, 0.192
==============  ======================  ====================  ====================

The values were derived as follows.

* The wire's values are a least-squares fit of sign-off's typical SPEF
  over the 18,380 signal nets of 50 um or more, against each net's routed
  length by layer and cuts by layer. The fit returns the rules' 0.44 ohm/um
  and the kit's 20 ohm a cut (20.0 to 20.2). Nets lying 90% on one layer
  give 0.15 to 0.19 fF/um.
* Metal1 and TopMetal1 carry no signal routing in this block. Their
  resistance is the rules' own, and their capacitance is read from the
  rules for neighbours at twice the minimum spacing on both sides, a
  reading that gives 0.18 to 0.19 fF/um on Metal2 to Metal5.
* Metal2 to Metal5 are fitted to the global-route estimate. L6's global
  routes were estimated with each layer alone at 1 ohm and 1 fF a um, and
  sign-off's totals were fitted to them, capacitance over signal nets of
  100 um or more, one resistance over those of 500 um or more. Global
  routes run 1.25 times the routed length, so capacitance per um comes out
  below the wire's. Resistance comes out above it, because long routed nets
  carry about 0.35 ohm/um of track-change vias that a global route does not
  draw. A refit on routes made with the chosen values gives 0.79 to
  0.81 ohm/um and capacitance within 4%.
* The signal wire's resistance is fitted to sign-off's totals against the
  placement estimate's Steiner length, less 20 ohm for the pin via that the
  estimate adds at each pin. The same fit gave 0.219 fF/um, which left the
  endpoints 0.22 ns pessimistic, since long nets weigh most in it and short
  logic nets carry less per um. 0.190 fF/um removes that offset and reads
  long nets 16% light.
* The clock wire is fitted the same way on clock nets with the routing
  layers unset. Where they are set, as in the flow, the layout tool prices
  clock nets by the layer values, and the clock wire values go unused.

Note that the platform's Metal5 capacitance is half the wire's, and its
cuts are a tenth of the kit's.

6 Routed Extraction of the Repair
=================================

The platform's ``rcx_patterns.rules`` is a link to a copy of the kit's
``IHP_rcx_patterns.rules`` that is equal byte for byte, so the rules are
not the difference. Net23018's slew and the core_clk skew under each
extraction setting are given in the following table.

=============================================  ===========  ============  =======
Extraction                                     net23018     Five nets     Skew
                                               slew (ns)    slew share    (ns)
=============================================  ===========  ============  =======
Platform cut values (2 ohm), as L6's repair    0.552        0.39-0.57     0.533
Kit's cut values (20 ohm), as the repair now   1.288        0.88-0.90     0.582
Same, every net priced exactly                 1.283        0.88-0.90     0.582
Kit's cut values, capacitance x1.12            1.435        0.98-1.02     0.624
Sign-off                                       1.432        1             0.629
=============================================  ===========  ============  =======

The repair should extract as follows to read within 10% of sign-off.

* Keep the kit's cut values, which the technology LEF holds. The
  platform's settings lowered them to 2 ohm in the database, and the LEF
  step of ``flow/routed_repair.tcl`` puts them back. With ``flow/rc.tcl`` in
  their place the database keeps the LEF's values at every corner, so that
  step only guards them.
* Name the kit's rules file by its kit path, and scale its capacitance by
  1.12 to the slow corner, as sign-off's SPEF does through its C_UNIT. A
  copy of the rules scaled at run time into the build folder serves
  (``scripts/rc_compare.py scale-rules`` writes one).
* Review the repair's slew aim of 0.7 ns, which was set to cover a 0.9 ns
  gap that no longer exists.

With these settings the five nets read within 2% of sign-off in R, C,
delay and slew, and all signal nets of 500 um or more within 10% in R and
C. Nets under 100 um read 10% heavier than sign-off in the layout tool's
extraction, and setup slack at the worst endpoints reads 0.086 ns
pessimistic on average.

The repair extracts once for both corners, so a slow-scaled extraction
makes the fast corner's wires 27% heavier than sign-off's scale of 0.88.
Sign-off's fast SPEF timed at 1.12 lowered the worst fast-corner hold slack
from 0.099 to 0.074 ns (derates off). Hold then reads pessimistic, which
leaves the hold repair on the safe side.

7 Cross-Check on Layout L9
==========================

Layout L9 has not been through sign-off. Its reference here is the layout
tool's extraction with the proposed settings, which agreed with sign-off
within 2% on L6. The figures are given in the following table, in the same
terms as section 3.

====================  =============  ===========  =======  =======  ========
Source                Settings       R, C over    Mean     RMS      Skew
                                     500 um       (ns)     (ns)     (ns)
====================  =============  ===========  =======  =======  ========
Reference                                                           0.682
Placement estimate    platform       1.40, 0.66   +0.326   0.374    0.231
Placement estimate    rc.tcl         1.02, 0.81   +0.047   0.168    0.284
Global-route est.     platform       0.85, 0.77   +0.154   0.249    1.021
Global-route est.     rc.tcl         0.93, 0.90   +0.080   0.207    0.681
Extraction            repair now     1.00, 0.89   +0.168   0.184    0.611
====================  =============  ===========  =======  =======  ========

The values hold on a layout that they were not fitted to. The latest clock
pins of L9 are again ``g_record[3].hi_rd`` (2.759 ns), reached across the
east record banks.

8 Left Open
===========

* No estimate meets 10% on the five worst slew nets, and no value per um
  can, since their length is the router's detour. Only a layout change can
  remove that slew, such as a repeater beside the banks or a route planned
  round them. Neither was tried here.
* ``flow/rc.tcl`` is not wired into the flow, and no flow stage or sign-off
  has run with it. Its effect on the tree builder was not checked.
* Estimates that follow the kit's extraction rules (the tools hook of
  commit 2744ac1) were timed too. On the five nets their slews read 0.17 to
  0.41 of sign-off's at placement and 0.49 to 0.66 after global routing.
  At the worst endpoints they read -0.165 ns (placement) and +0.061 ns
  (global route) on average, with skews of 0.336 and 0.570 ns. Where both
  they and ``flow/rc.tcl`` are sourced, the one read last is meant to
  decide, which was not tried.
* The global-route estimate of the clock tree (1.1 ns of skew) was not
  examined, and the typical corner was not timed.
