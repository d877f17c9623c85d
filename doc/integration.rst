================================================
Robust Image Aligner: Chip Integration Notes
================================================

1 Design
========

``aligner`` is a hard block in IHP SG13G2 that runs the robust
inverse-compositional alignment of the tracker SoC. It holds 14 SRAM macros
and about 40,300 standard cells after synthesis, and runs its core at 115 MHz and its AHB-Lite
slave at 80 MHz. Its function is given in the Block Specification, and its
ports, registers and reset behaviour in the Interface Specification.

The block is handed over as two routed databases of revision 2, the
A-stepping and the B-stepping of section 9, each with its GDS and the views
of section 8. Both
have the same outline, pins and supply straps, so the chip's floorplan serves
either. Each database is handed over signed off, and the README names the
release and the run that signed it off.

2 Outline and abstract
======================

The outline is a landscape rectangle. Release 1.3 derived it again from the
netlist with clock gates on register enables (Block Specification, section
7.1), so it is smaller than that of release 1.2; the pin edges, the macro
arrangement and the grid layers are those of release 1.2. Its figures,
measured on the routed A0 of release 1.3 (layout L21, run R27,
``scripts/pin_summary.py``), are given in the following table.

==========================  ==============================================
Figure                      Value
==========================  ==============================================
Die, the abstract's size    2,136.96 x 1,432.62 um
Core                        2,116.80 x 1,409.94 um (4,410 sites, 373 rows)
Core offset in the die      10.08 um in x, 11.34 um in y
Origin                      lower left corner of the die
Orientation                 R0 only
Die area                    3,061,452 um2
Release 1.2 die             2,172.48 x 1,459.08 um, 3,169,822 um2
==========================  ==============================================

The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole outline. The
chip can therefore neither route through the block on those layers nor reach a
pin anywhere but at its edge. TopMetal2 and TopVia2 are free, and the chip may
route and place its grid over the block on them.

The abstract declares no symmetry, and the block is placed in R0. A mirrored
block would swap the pin edges of section 3 against its neighbours. A block
turned by 90 degrees would put the pins on layers across their edges and run
the TopMetal1 straps parallel to the chip's TopMetal2.

The pins lie on the block's routing tracks, which start at its origin with a
pitch of 0.48 um on the vertical layers (Metal2, Metal4) and 0.42 um on the
horizontal layers (Metal3, Metal5). The origin should be placed on a multiple
of 0.48 um in x and 0.42 um in y, so that the pins fall on the chip's tracks.

3 Pins
======

The 438 signal pins are placed by edge to face the block's neighbours. Each
pin is a 0.20 um wide, 0.72 um deep rectangle at the edge, on one of the two
routing layers of that edge's direction. The pins are given in the following
table. The span runs from the first to the last pin of the group, measured
from the origin. The split between the two layers of an edge is left to pin
placement, and the figures are those of the routed A0 of release 1.3 (layout
L21, ``scripts/pin_summary.py``); A1 and B keep its pins. The abstract of the
delivered database gives the exact shapes.

=====  ============================================  ====  ==============  =========================
Edge   Ports                                         Pins  Layers on L21   Span from the origin (um)
=====  ============================================  ====  ==============  =========================
west   ``core_rst_n``, ``smp_valid``,                  15  Metal3 15       y 1,073.94 to 1,174.74
       ``smp_ready``, ``smp_data``
west   ``core_clk``, ``upd_valid``, ``upd_ready``,    179  Metal3 118,     y 515.34 to 650.58
       ``upd_param``, ``upd_scale``,                       Metal5 61
       ``upd_residual``
south  ``tpl_valid``, ``tpl_ready``, ``tpl_data``     130  Metal2 65,      x 795.36 to 1,341.60
                                                           Metal4 65
north  ``ahb_clk``, ``ahb_rst_n`` and the AHB-Lite     96  Metal2 59,      x 897.12 to 1,239.84
       slave ports                                         Metal4 37
east   ``test_mode``, ``scan_en``, ``scan_in``,        18  Metal3 13,      y 501.90 to 650.58
       ``scan_out``                                        Metal5 5
=====  ============================================  ====  ==============  =========================

The warper's samples enter at the west end of the northern logic channel, and
its update and the core clock at the west end of the central one. The template
load enters under the central spine, the AHB-Lite slave through the gap
between the northern macros, and the test ports at the east end of the central
channel.

The signal pins carry the block's antenna values, except the nine unread
AHB-Lite inputs (``hburst``, ``hprot``, ``hmastlock``, ``htrans[0]``), which
reach no gate.

4 Power
=======

4.1 Supply pins
---------------

The block's supply pins are the vertical TopMetal1 straps of its grid, given
in the following table. The straps of the two nets alternate 30.24 um apart
and run over the height of the core, from about y = 11 um to y = 1,422 um.

=======  ======  =========  =====  ======================  =========
Net      Straps  Layer      Width  Centre of first strap   Pitch
=======  ======  =========  =====  ======================  =========
``VSS``  35      TopMetal1  4 um   x = 25.20 um            60.48 um
``VDD``  35      TopMetal1  4 um   x = 55.44 um            60.48 um
=======  ======  =========  =====  ======================  =========

Inside the block the straps feed horizontal Metal5 straps over the macros,
the Metal1 rails and the vertical Metal4 supply pins of the SRAMs. The
SRAM array supply ``VDDARRAY!`` is tied to ``VDD`` inside the block, so the
chip sees two supply nets.

4.2 Connection from TopMetal2
-----------------------------

The chip joins the straps from its horizontal TopMetal2 grid with TopVia2 cuts
wherever a TopMetal2 strap crosses a TopMetal1 strap of its net. The block's
sign-off takes each TopMetal1 strap as a source over its whole length. The
chip's TopMetal2 straps should therefore cross the whole block at a regular
pitch, with both nets present, and land on each strap that they cross.

TopMetal2 belongs to the chip. The block draws no TopMetal2 shape, which
``make checks`` confirms on the final GDS. The chip's straps and rings over
and beside the block must keep the kit's rule TM2.bR. TopMetal2 lines must be
5 um apart where one of them is wider than 5 um and they run side by side for
over 50 um. This applies to power straps and rings as well as to signals.

4.3 IR-drop budget
------------------

The specification's static IR drop limit is 3% on each rail, at 1.2 V. In a
hierarchy the limit is shared out between the levels, because their drops add.
The block's share is its measured drop from its TopMetal1 straps to its cells,
and the chip's grid must keep the drop from the pads to those straps within
the rest of the 3%.

The block was held to the full 3% in its own sign-off, with the workload's
activity at the typical corner. Its drop in the sign-off of release 1.3 is
0.129% on ``VDD`` and 0.130% on ``VSS`` at 35.0 mW on A1 (run R28), and
0.129% and 0.131% on the B database (run R29).

5 Clocks and resets
===================

5.1 Clocks
----------

The block has two clocks, given in the following table. They are asynchronous
to each other, and the crossings between them are synchronized inside the
block, so the chip needs no phase relation between them.

============  =====  =========  ========  ==========
Clock         Edge   Frequency  Period    Scan shift
============  =====  =========  ========  ==========
``core_clk``  west   115 MHz    8.695 ns  25 MHz
``ahb_clk``   north  80 MHz     12.5 ns   25 MHz
============  =====  =========  ========  ==========

``core_clk`` is shared with the warper, and ``ahb_clk`` comes from the AHB
fabric. The clock uncertainties of both steppings are given in section 9.

5.2 Clock latency
-----------------

The port budgets of section 6 count from the mean arrival of each clock at the
block's registers. The chip's clock tree must therefore treat each clock pin
of the block as a sink with that insertion delay, so that the warper's and the
bus's registers are clocked together with the block's. The SRAMs are clocked
about 0.5 ns ahead of the registers at the slow corner, and are not counted
in these means. The mean arrivals are given in the
following table. They are those of the A-stepping database A1 of release
1.3 as the view check of section 8 reads them, with no driving cell at the
clock ports. The clock gates on register enables made the core tree deeper
than in release 1.2 (1.870 ns at slow), so the chip's tree must allow for
the new figures.

=========  ============  ==================
Corner     Clock         Mean arrival (ns)
=========  ============  ==================
slow       ``core_clk``  2.201
slow       ``ahb_clk``   0.397
typical    ``core_clk``  1.397
typical    ``ahb_clk``   0.253
fast       ``core_clk``  0.941
fast       ``ahb_clk``   0.174
=========  ============  ==================

The change from A0 to A1 and the ECO of the B-stepping both keep the clock
tree. The view check of B reads the same figures within 3 ps (2.204, 1.399
and 0.942 ns for ``core_clk``).

The 130 MHz grade (section 10) has a clock tree of its own, rebuilt for
power in release 1.5 (Block Specification, section 12.5). Its mean
arrivals, as its view check reads them, are given in the following table
beside those of release 1.4. Its SRAM clock advance is 0.5 ns at the slow
corner, as in A1 and B (0.473 to 0.575 ns on the routed grade of release
1.5).

=========  ============  ==============================  ==============================
Corner     Clock         Mean arrival, release 1.5 (ns)  Mean arrival, release 1.4 (ns)
=========  ============  ==============================  ==============================
slow       ``core_clk``  2.550                           2.429
slow       ``ahb_clk``   0.454                           0.436
typical    ``core_clk``  1.628                           1.532
typical    ``ahb_clk``   0.296                           0.281
fast       ``core_clk``  1.099                           1.024
fast       ``ahb_clk``   0.206                           0.195
=========  ============  ==============================  ==============================

A top that was balanced to the grade of release 1.4 must take the later
arrivals: ``core_clk`` comes 0.121 ns later at slow, 0.096 ns at typical and
0.075 ns at fast.

5.3 Resets
----------

The resets are given in the following table. Their minimum lengths, and what
each reset alone does, are specified in the Interface Specification, section
5.

==============  =====  ============  ===========================================  ======================================
Reset           Edge   Assertion     Release                                      Minimum length
==============  =====  ============  ===========================================  ======================================
``core_rst_n``  west   asynchronous  any time, through a two-flop synchronizer    5 ``core_clk`` periods (43.5 ns)
                                     on ``core_clk``
``ahb_rst_n``   north  asynchronous  synchronous to ``ahb_clk``, timed as an      2 ``ahb_clk`` periods, and 4
                                     AHB-Lite input                               ``core_clk`` periods less 2
                                                                                  ``ahb_clk`` periods
==============  =====  ============  ===========================================  ======================================

At the nominal clocks the first bound of ``ahb_rst_n`` governs. After both
resets have been released, the block is ready once ``tpl_ready`` is high.

6 Port budgets
==============

Each port is timed against an external delay that counts from the mean clock
arrival of section 5.2. An input budget is the time that the chip may take
from that arrival to the block's pin, and an output budget the time that the
chip needs after the pin. The minimum of 0 ns means that an input may change
from the arrival on and that the block holds each output until then. The
budgets are those of the specification's port budget table, as set in the
block's constraints, and are given in the following table.

==============  ============================================  ============  =====  ==========  ===========
Interface       Ports                                         Clock         Mode   Input (ns)  Output (ns)
==============  ============================================  ============  =====  ==========  ===========
warper          ``smp_valid``, ``smp_data``, ``upd_ready``    ``core_clk``  func   0 to 3.1    0 to 3.1
                in, ``smp_ready``, ``upd_valid``,
                ``upd_param``, ``upd_scale``,
                ``upd_residual`` out
template load   ``tpl_valid``, ``tpl_data`` in,               ``core_clk``  func   0 to 3.75   0 to 3.75
                ``tpl_ready`` out
AHB-Lite        ``hsel``, ``haddr``, ``htrans``, ``hwrite``,  ``ahb_clk``   func   0 to 6.25   0 to 6.25
                ``hsize``, ``hburst``, ``hprot``,
                ``hmastlock``, ``hready``, ``hwdata`` in,
                ``hreadyout``, ``hresp``, ``hrdata`` out
AHB reset       ``ahb_rst_n``                                 ``ahb_clk``   func   0 to 6.25
core reset      ``core_rst_n``                                ``core_clk``  func   8.695 at
                                                                                   most
scan, core      ``scan_in[6:0]``, ``scan_out[6:0]``           ``core_clk``  both   0 to 2.0    0 to 2.0
scan, AHB       ``scan_in[7]``, ``scan_out[7]``               ``ahb_clk``   both   0 to 2.0    0 to 2.0
all             every port                                    both          shift  0 to 2.0    0 to 2.0
==============  ============================================  ============  =====  ==========  ===========

``core_rst_n`` is bounded by one core period from the pin to its synchronizer,
without clock latency, and has no hold check. ``test_mode`` and ``scan_en``
are held constant in each mode and are not timed. The scan ports take the
tester's budget of 2.0 ns in both modes, set from the 8.695 ns core period in
which they are timed too; a quarter of the 40 ns shift period (10 ns) would
exceed it.

The block was timed with all inputs, the clock pins included, driven by
``sg13g2_buf_4`` and all outputs loaded with 20 fF. A port that the chip
drives more weakly or loads more heavily must be timed on the models, which
take the real slew and load. The transition limit of section 9 applies to the
ports as well.

7 Scan and test mode
====================

The block is fully scanned on eight chains, given in the following table. The
SRAMs are not scanned, and their BIST inputs are tied inactive inside the
block.

========  ============  ======  =================  ==================
Chain     Clock         Flops   Input              Output
========  ============  ======  =================  ==================
0 to 6    ``core_clk``  1,055   ``scan_in[6:0]``   ``scan_out[6:0]``
7         ``ahb_clk``   88      ``scan_in[7]``     ``scan_out[7]``
========  ============  ======  =================  ==================

In scan shift both clocks run at 25 MHz, with ``test_mode`` and ``scan_en``
high. The tester holds ``core_rst_n`` and ``ahb_rst_n`` high while it shifts.
``test_mode`` routes ``core_rst_n`` past its synchronizer, so in test mode the
tester controls the core reset directly. ``ahb_rst_n`` acts directly in both
modes. ``scan_en`` drives the test enable of every clock gate, so all gated
clocks run while ``scan_en`` is high.

The chains are stitched by placement, so their order is that of the final
netlist of the delivered database, and test patterns must be generated on that
netlist. The ECO of the B-stepping does not restitch them. No chain ends on
the first stage of a synchronizer. In the RTL the scan outputs are tied low,
because the chains exist only in the netlists.

Sign-off times the functional and scan shift modes. No capture mode
(``test_mode`` high, ``scan_en`` low) is timed. ``make checks`` shifts
patterns through every chain of the final netlist in a four-state simulation
with the kit's cell and SRAM models.

8 Views
=======

8.1 Files
---------

``make views`` writes the views of the following table from the final database
into ``views/`` of the build folder (``build/aligner/views/`` for the
A-stepping). None of them is committed.

==============================  ===================================================
File                            Content
==============================  ===================================================
``aligner.gds``                 layout, a link to the final GDS
``aligner.lef``                 abstract with pins, antenna values and obstructions
``aligner_<corner>.lib``        timing model of the functional mode, one a corner
``aligner_shift_<corner>.lib``  timing model of the scan shift mode, one a corner
``aligner.v``                   final netlist without supply pins
``aligner_power.v``             final netlist with ``VDD`` and ``VSS``
``aligner_<corner>.spef``       extracted parasitics, one a corner
``aligner_func.sdc``            boundary constraints, functional mode
``aligner_shift.sdc``           boundary constraints, scan shift mode
==============================  ===================================================

The corners are those of the kit's cell libraries (``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``). The SRAMs are timed with their
views of the same corner, at -55 C for the fast one. ``make views-check``
reads the views back (section 8.6).

The views are built from ``6_final.odb``, ``6_final.def``, ``6_final.v``,
``6_final_power.v`` and ``6_final.gds`` alone, so a folder that holds only
these files serves too. Such a folder is named by ``BUILD``, for example
``make views views-check BUILD=<folder>``, with ``STEPPING=B`` for a B
database.

8.2 Abstract
------------

The abstract holds the outline, pins and obstructions of sections 2 and 3 and
the supply straps of section 4.1. It is written from the routed database, so
the pins keep their shapes and antenna values.

8.3 Timing models
-----------------

Each model is written in a session of its own, with one corner loaded, on the
layout with that corner's extracted parasitics. With several corners loaded,
every model would get the slow corner's clock-to-output delays. The block's
SDC is read without its driving cells, because the model would otherwise add
the driver's delay to each arc.

Each corner has a model of the functional mode, written from
``constraints/func.sdc``, and one of the scan shift mode, written from
``constraints/shift.sdc``. The two are given in the following table, with the
ports that each holds by case analysis and the number of inputs with a setup
or a hold check and of outputs with a clock-to-output arc.

==============================  =====  ======================================  =====  ====  =======
Model                           Mode   Ports held                              Setup  Hold  Outputs
==============================  =====  ======================================  =====  ====  =======
``aligner_<corner>.lib``        func   ``test_mode`` and ``scan_en`` at 0      204    203   221
``aligner_shift_<corner>.lib``  shift  ``test_mode``, ``scan_en``,             202    202   221
                                       ``core_rst_n`` and ``ahb_rst_n`` at 1
==============================  =====  ======================================  =====  ====  =======

The held ports and the nine unread AHB-Lite inputs have no arcs, and
``core_rst_n`` has no hold check (section 6). Each check and arc has a late
and an early version, and the early one is marked by an ``sdf_cond``. A
comment at the top of each model names its mode.

The kit's scan flops keep the setup and hold checks of their data input while
``scan_en`` is high, so the shift mode removes no check at the signal ports.
On layout L19 (A database) the shift models therefore differ from the
functional models of the same corner only in the arcs of the two resets,
which the tester holds high, and elsewhere by 0.4 ps at most. The chip should
time its scan shift mode on the shift models.

The block's derates of 5% are inside the arcs, so the chip must set a derate
of 1.0 on the block's instance. A chip that derates the block again counts the
on-chip variation twice. The model writer leaves the derates out of the
clock-to-output arcs, which would then be 5% fast late and 5% slow early (0.25
ns at ``smp_ready`` at the slow corner). The flow multiplies those arcs by the
SDC's derates of 1.05 and 0.95 after writing, which is exact because the SDC
gives one derate to every cell and net. The comment at the top of each model
records this.

Each clock pin carries the range of its tree (``min_clock_tree_path`` and
``max_clock_tree_path``, section 5.2) and a least period, which the chip's
timing checks against its clock. On A1 of release 1.3 (layout L21) the least
period of ``core_clk`` is 7.695 ns at the slow corner in both modes (7.697 ns
on L19). The models have
no arcs for the exceptions between the two clocks, whose paths lie inside the
block. The functional model keeps a setup arc from ``core_rst_n`` to
``core_clk`` that counts the clock's latency. Inside the block the port is
bounded without that latency (section 6), and sign-off checks it there.

8.4 Parasitics
--------------

The SPEF is extracted as sign-off extracts it, with OpenRCX on the DEF, the
kit's extraction rules and the via resistances of the technology LEF, given in
the following table. The database keeps the lower values that the flow's
estimates use, so these are set again before the extraction.

==============  =============
Cut layer       Ohms per cut
==============  =============
Cont            22.0
Via1 to Via4    20.0
TopVia1         4.0
TopVia2         2.2
==============  =============

The kit has one set of extraction rules, so one extraction is written three
times. The slow and fast files scale all capacitances by 1.12 and 0.88 through
their capacitance unit, as sign-off's parasitics do, and keep the resistance.

8.5 Netlists and constraints
----------------------------

``aligner.v`` and ``aligner_power.v`` are the final netlists of the flow and
hold no fill cells. The power netlist serves LVS at the chip, and the other
serves simulation and timing.

The two SDC files keep the commands of the block's SDC that name only ports,
clocks or the design. These are the clocks, uncertainties, case analysis of
the mode, driving cell and load, port budgets and the bound on ``core_rst_n``.
The 8 exceptions on inner pins and cells (the crossings) and the 4 derates are
left out. The budgets count from the mean arrival of each clock at the
registers (section 5.2), not from the clock ports.

8.6 Read-back checks
--------------------

``make views-check`` reads the views back in two ways.

The abstract is read with the kit's technology LEF into a test die 40 um
larger on each side, with the block placed as a macro. Every port of the
netlist must have a pin, each pin must touch its planned edge on a layer of
that edge's direction, the supplies must lie on TopMetal1 alone, Metal1 to
TopMetal1 must be blocked over the whole outline, and nothing may lie on
TopMetal2 or TopVia2.

Each model is timed in a wrapper that holds the block as one cell, with the
abstract and the model, and compared with the block itself on its extracted
layout at the same corner and in the same mode. Both sides read the
constraints that the model was written from, without driving cells, and count
the port delays from the clock ports, since the model refers its arcs to the
clock pins. The setup and hold slack of each port must agree within 20 ps.
The clock ports are judged through the arcs of the other ports, and the
functional setup of ``core_rst_n`` is left out for the reason given in
section 8.3. In the shift mode both resets are held, which leaves 846 checks.

The views of A1 passed both checks. The model results
are given in the following table, where a negative difference means that the
model gives less slack than the block.

=========  =====  ======  ==========================  ==============================  ======
Corner     Mode   Checks  Worst setup difference      Worst hold difference           Result
=========  =====  ======  ==========================  ==============================  ======
slow       func   848     -6.2 ps (``scan_out[6]``)   -4.1 ps (``scan_out[6]``)       pass
slow       shift  846     -6.2 ps (``scan_out[6]``)   -4.0 ps (``scan_out[6]``)       pass
typical    func   848     -2.3 ps (``haddr[3]``)      -1.7 ps (``scan_out[0]``)       pass
typical    shift  846     -2.3 ps (``haddr[3]``)      -1.7 ps (``scan_out[0]``)       pass
fast       func   848     -2.5 ps (``haddr[3]``)      -1.0 ps (``upd_scale[4]``)      pass
fast       shift  846     -2.5 ps (``haddr[3]``)      -0.9 ps (``upd_scale[4]``)      pass
=========  =====  ======  ==========================  ==============================  ======

The views of B, built with ``STEPPING=B``, passed both checks as well, with
a worst difference of -6.1 ps at the slow corner.

``make views-check-fails`` shows each check failing on a bad input. An
abstract with a TopMetal2 obstruction and one with ``smp_data[0]`` moved to
Metal2 each failed with the message of its fault. The fast functional model
timed against the slow layout failed on 838 of the 848 checks, by up to
4.09 ns. The slow shift model timed in the functional mode failed because it
leaves ``ahb_rst_n`` untimed.

8.7 Limits of the views
-----------------------

The models cover the functional and scan shift modes. No capture mode is
modelled, as none is timed (section 7). The read-back compares each model
with the layout tool's timing of the block, not with sign-off's. The figures
of this section come from the views of A1, and the views of B are written and
checked by the same targets.

9 A and B databases
===================

Both steppings are delivered, each as revision 2 of the design (Interface
Specification, section 3.4). The A-stepping tapes out on the base rules. It
is database A1, made from the base A0 (revision 1 with spare cells) by a
change in the metal layers alone, so that A0 and A1 share every base layer.
The B-stepping follows fast-corner correlation on the previous camera SoC
and is an ECO script on A1, with the revision 2 RTL unchanged. The databases
differ in the limits and folders given in the following table.

Release 1.3 builds all three from the netlist with clock gates on register
enables (Block Specification, section 6.2), in the outline of section 2,
which is smaller than that of release 1.2. A chip floorplan made for the
abstract of release 1.2 must take the new size and pin positions.

=========================  ===========================  =============================  ==============================================
Item                       A0 (base, revision 1)        A1 (A-stepping)                B (B-stepping)
=========================  ===========================  =============================  ==============================================
Hold uncertainty           40 ps                        40 ps                          60 ps
Setup uncertainty          250 ps                       250 ps                         250 ps
Max data transition        1.0 ns                       1.0 ns                         0.75 ns
``ID``                     0x414C4701                   0x414C4702                     0x414C4702
Database folder            ``build/aligner``            ``build/aligner_rev2``         ``build/aligner_eco``
Build                      ``make gds``                 ``make change``                ``make eco``
Views                      ``make views``               ``make views                   ``make views BUILD=build/aligner_eco
                                                        BUILD=build/aligner_rev2``     STEPPING=B``
Sign-off configuration     ``signoff/aligner.toml``     ``signoff/aligner_rev2.toml``  ``signoff/aligner_eco.toml``
=========================  ===========================  =============================  ==============================================

A0 is not delivered. It is the base that both steppings are made from, and
its checksum is committed (``eco/base.sha256``), so that make refuses to
make A1 from a base that differs from the signed-off one. The change to A1
reconnects spare cells and reroutes only the changed nets, and keeps every
cell, fill cell, pin and the TopMetal1 straps of A0. The ECO to B adds cells
and may move at most 2% of the instances. The clock tree, macros, pins,
supply grid and outline of A1 are frozen in B, and the B-stepping's sign-off
compares the clock tree, pins, outline and TopMetal1 straps with A1. The
abstract and the pins are therefore the same for all three databases, and
the chip needs no floorplan change between them. The netlists, parasitics
and timing models differ, and must be taken from the database of the
stepping being built.

All databases read the same constraint files, and ``STEPPING`` selects the
hold uncertainty and the transition limit (``A`` when it is not set). The
views of B therefore carry 60 ps and 0.75 ns in their SDC, from which their
models are written. A1 and B are proved equivalent to the revision 2 RTL by
sign-off's equivalence check against the revision 2 netlist
(``make rev2-synth``) and its logic check against the revision 2 RTL.

10 The 130 MHz grade
====================

The 130 MHz grade is a fourth database, of revision 2 like A1 and B, for an
SoC that clocks the block at 130 MHz (7.692 ns). It is built anew from the
revision 2 RTL in the outline, pin positions, macro places, power grid and
spare clusters of release 1.3, so its abstract (LEF) has the same size,
pins and straps as A1's and B's, and a chip floorplan made for A1 takes it
unchanged. Its netlist, parasitics, timing models and clock arrivals
(section 5.2) are its own. It is signed off on the B-stepping's rules (60 ps
hold uncertainty, 0.75 ns data transition) at 7.692 ns, with the port
budgets of section 6 in ns unchanged. ``ID`` reads 0x414C4702 as in A1 and
B: the grade is told apart by the chip's part number.

=========================  ==============================================================
Item                       130 MHz grade
=========================  ==============================================================
Core clock                 130 MHz (7.692 ns) in ``func``, 25 MHz (40 ns) in ``shift``
AHB clock                  80 MHz (12.5 ns) in ``func``, 25 MHz (40 ns) in ``shift``
Hold uncertainty           60 ps
Max data transition        0.75 ns
Database folder            ``build/aligner_130``
Build                      ``make grade``
Views                      ``make grade-views``
Sign-off configuration     ``signoff/aligner_130.toml``
=========================  ==============================================================

Its views carry the period of 7.692 ns in their SDC (``aligner_func.sdc``),
from which its models are written. The view check read the grade's models
back in both modes at the three corners, 7 of 7, with the models within
5.7 ps of the block (release 1.4: 5.8 ps).

Release 1.5 rebuilds the grade's clock network for power (Block
Specification, sections 6.2 and 12.5) with the outline, pins, macro places,
grid, spare clusters and placement of release 1.4: the abstract (LEF) and
the pin positions are unchanged, while the netlist, the parasitics, the
timing models and the clock arrivals of section 5.2 are new. Of the 640
clock gates of the grade's synthesis, 137 that shared an enable and a clock
with another are merged, so the routed netlist holds 517 gates with the 14
SRAM gate copies; no port, register or memory changes.
