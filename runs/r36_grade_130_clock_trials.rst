================================================
R36 The 130 MHz Grade's Clock Network: Trials
================================================

Each trial rebuilt the grade from its clock stage onwards on the placed
database of release 1.4 (``3_place.odb`` of run R34; the placement is not
changed by this release), in a folder of its own, with the flow files of
the commits between 13fdd79 and 515a11e and trial settings passed to
``flow/cts.tcl``. Each was judged first at the clock stage (the tree's
cells, wire, levels and register skew on placement estimates, from
``scripts/tree_split.tcl`` and ``scripts/tree_levels.tcl``) and those worth
it were routed and scored by sign-off's power check alone (``signoff run
--only power``, the workload at 130 MHz, typical corner). The structure was
chosen from the netlist and the placement; the workload only scored it.
Four threads for the clock stage, seven for routing, two trials side by
side.

Trials
======

Figures: clock stage (estimates) = register skew and the cells of the
core clock's network as ``scripts/tree_levels.tcl`` counts them (buffers
and gates);
routed = the routed balance's skew before and after, top-tree buffers with
the balance buffers among them, balance buffers behind gates, hold buffers
(cells ``hold*``), global-route overflow after the tree, and workload power.

====  =================================================  ===============  ==========================================================  ========
Run   Change                                             Clock stage      Routed                                                      Power
====  =================================================  ===============  ==========================================================  ========
1.4   release 1.4 (builder on every gated net)           0.188 ns, 4,284  0.385 to 0.150 ns; top 852 (298); behind 208; hold 719;     39.11 mW
                                                                          overflow 3,351
T1    one buffer behind each enable gate; the builder    2.096 ns, 2,556  not routed                                                  -
      on the port and RTL gate nets in one pass
T2    the RTL gates' trees in a pass before the top      0.338 ns, 2,545  0.531 to 0.155 ns; top 1,426 (832); behind 296; hold 696;   46.08 mW
      tree                                                                overflow 2,576; 507 buffers behind the RTL gates sized up
                                                                          to sg13g2_buf_16 by the top pass
T3    each gate moved to the centre of its registers     0.225 ns, 2,374  0.379 to 0.167 ns; top 987 (400); behind 107                -
T6    the earlier trees kept at their sizes while the    0.177 ns, 2,343  0.413 to 0.177 ns; top 752 (188); behind 354; hold 632;     37.83 mW
      top tree is built; the routed balance delays a                      overflow 2,994
      gated branch behind its gate
T8    registers too spread for one buffer get the        0.159 ns, 2,457  0.346 to 0.152 ns; top 705 (168); behind 355; hold 568;     37.71 mW
      builder's tree, built before the RTL gates'                         overflow 2,867
V2    T8, the top tree's leaves within 80 um             0.163 ns, 2,380  0.395 to 0.150 ns; top 565 (99); behind 223; hold 579;      36.70 mW
                                                                          overflow 2,807
V7    V2, sg13g2_buf_2 among the cells of every tree     0.206 ns, 2,397  0.428 to 0.153 ns; top 605 (125); behind 224; hold 525;     36.12 mW
                                                                          overflow 2,797
T13   T8, gates on one enable and clock merged (137 of   0.236 ns, 2,524  0.518 to 0.152 ns; top 711 (136); behind 646; hold 842;     38.03 mW
      625)                                                                overflow 2,862
T14   T13 with V7's builder settings                     0.272 ns, 2,492  0.571 to 0.152 ns; top 600 (72); behind 422; hold 935;      36.03 mW
                                                                          overflow 2,728
T15   T14 with the builder's skew bound at 0.15 ns       0.212 ns, 2,456  0.553 to 0.153 ns; top 718 (178); behind 398; hold 989;     35.45 mW
                                                                          overflow 2,678
T16   T14 with the builder's skew bound at 0.10 ns       0.296 ns, 2,361  0.700 to 0.151 ns; top 613 (112); behind 541; hold 862;     35.53 mW
                                                                          overflow 2,737
====  =================================================  ===============  ==========================================================  ========

Trials read at the clock stage alone, and taken back:

* A leaf slew aim of 0.2 ns in place of 0.15 ns (552 top-tree cells against
  537, insertion 0.4 ns later), with or without leaves within 80 um.
* Leaves within 90 or 100 um for every tree (insertion 3.2 ns).
* Merged gates with the builder's trees behind them (1,456 to 1,628
  buffers behind the enable gates, almost all ``sg13g2_buf_8``, skew 1.1 to
  1.6 ns), and merged gates with the flow's own trees of one to three levels
  (skew 1.083 ns: the branches behind the gates no longer had one depth).
* Merged gates only where the gate drives its buffers at 25 fF (45 of 625
  merged, skew 0.200 ns), which the 45 fF of T13 replaced.

What each step showed
=====================

* **T1.** With one call for the port and the RTL gates' nets, the builder
  built ``core_clk`` before the trees behind the RTL gates and balanced it
  without them: registers arrived from 2.17 to 4.27 ns.
* **T2.** The placer had left the gates near their enable logic (the record
  quarter 3 gate 1,757 um from its registers), so each gated branch carried
  a long wire, and on extraction the gated branches came 0.53 ns late; the
  routed balance delayed 832 every-cycle branches. The top pass also sized
  the RTL gates' buffers up to ``sg13g2_buf_16`` (9.21 mW behind the RTL
  gates against 2.96 mW).
* **T6 and T8.** Keeping the earlier trees' sizes, moving the gates to their
  registers and delaying early gated branches behind their gates took the
  network from 14.90 to 13.56 mW (T8). A gate's 8 registers span up to
  1,174 um in the grade (``u_solver.divisor``): one buffer at their centre
  left 0.47 ns of clock slew at the slow corner, so such gates get the
  builder's tree (24 of them).
* **V2 and V7.** The top tree's sinks are the 1,443 ungated registers and
  the gates' clock inputs, sparse enough that its leaves drove 4.7 sinks on
  average within 60 um; within 80 um, and with ``sg13g2_buf_2`` (half the
  internal power of ``sg13g2_buf_4``) allowed, the top tree fell from 7.66
  to 6.37 mW.
* **T13 to T16.** Merging the gates that share an enable and a clock saves
  a gate and a clock pin of the top tree for each gate removed (clock gates
  1.55 to 1.25 mW). With the first builder settings the top tree grew
  deeper (levels up to 19) and ate the gain (T13); with V7's settings it
  did not (T14). The routed balance read 0.55 to 0.70 ns of register skew
  on the extracted wires in every trial whatever the builder's bound, and
  ended at 0.151 to 0.153 ns; a bound of 0.05 ns only added padding to the
  every-cycle tree (79 single-load buffers in T14), and 0.15 ns gave the
  lowest power (T15).

T15 was taken. The flow with its settings (commit 515a11e) builds a clock
stage equal to T15's byte for byte. Its routed database is also the one on
which the routed proof with merged gates was first run
(``tools/README.rst``, section 4).
