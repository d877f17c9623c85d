=====================================
Robust Image Aligner: Design Review
=====================================

1 Scope
=======

The architecture plan was reviewed against the requirements before any design
work, and again later by reading the plan and the requirements alone. Each
finding was worked through a concrete case. The plan was then fixed, and every
finding is covered by a test or a run of this repository. The runs named in
the last column are the testbench runs of ``tb/aligner_tb.sv`` (by their
plusargs) and the flow and sign-off runs recorded in runs/.

2 First review
==============

The findings of the first review are given in the following table.

=====  ========  ==========================================================  ===========================================================  ==============================================
Item   Severity  Failing case                                                Fix                                                          Covered by
=====  ========  ==========================================================  ===========================================================  ==============================================
DR-1   high      After an odd number of accesses a toggle bridge replays     Four-phase level handshake; each half acts only on a         ``test=core_reset``, ``test=ahb_reset``:
                 the last access into a core domain that was reset alone.    rising level seen after the other side was seen low.         read-back after each reset alone, odd and
                                                                                                                                          even access counts, each bridge cycle
DR-2   medium    Core reset just after a read's acknowledge returns the      Holding registers without reset; a caught acknowledge        ``test=core_reset``: core reset in each core
                 cleared read data with OKAY.                                returns valid data, a missed one ends in ERROR.              cycle around a read's acknowledge
DR-3   medium    A guard on ``enable`` alone either locks ``enable`` or      ``CTRL`` always writable; other configuration writes only    ``test=ahb``: writes in each phase of an
                 lets the weight table change under a running iteration.     with ``enable`` clear and no iteration running.              iteration, response and effect checked
DR-4   medium    A median in bin 0 gives a zero scale and a division by      Scale at the bin centre, ``1.4826*(8m+4)``, with a           ``test=extremes``: all errors zero, 1,024 and
                 zero in the reciprocal.                                     programmable floor that acts as at least 1.                  1,025 errors in bin 0
DR-5   high      A registered ready delivers each update twice; registered   Handshake inputs feed the logic directly; ``upd_valid``      ``test=workload`` (``upd_ready`` held high),
                 valids accept a beat and a sample in one cycle.             falls after the transfer; a beat goes before a sample.       ``test=backpressure``
DR-6   medium    The sizing rule could pick 3, 4 or 8 cells, which miss      ``MAC_CELLS`` is chosen from 5, 6 and 7 only.                run R01 (first synthesis),
                 the throughput or add cells for nothing.                                                                                 ``FIGURE iteration_cycles`` of ``test=workload``
DR-7   high      The spine and C1 held nearly all the logic at about 85%     65% budget per region, solver reads in place, units moved    region density of each placement,
                 starting density.                                           to C0 and C2.                                                runs R02, R04 and R19
DR-8   medium    The band table left no room for halos or smaller macros.    Band heights and spine width computed from the LEF sizes,    floorplan check in CI
                                                                             the halos and the outline.
DR-9   low       Macro input hold was understated (1.38 ns address, 1.22     Figures corrected; one or two delay cells expected on each   hold slack and hold-buffer area after the
                 ns data at the slow corner).                                macro input.                                                 tree and the route, runs R05, R06, R19, R20
DR-10  low       A read that meets a write to its own bin on the two-port    Forwarding of the two preceding writes; such a read is       every bench run, with the histogram macro's
                 histogram returns undefined data.                           never used.                                                  model returning random data on a collision
=====  ========  ==========================================================  ===========================================================  ==============================================

3 Second review
===============

The cases of the second review are given in the following table.

=====  ========  ==========================================================  ===========================================================  ==============================================
Item   Severity  Failing case                                                Fix                                                          Covered by
=====  ========  ==========================================================  ===========================================================  ==============================================
SR-1   high      A write in the first cycle after ``ahb_rst_n`` releases     ``ahb_rst_n`` is released synchronously to ``ahb_clk``,      ``test=ahb_reset``: a write in the first
                 is lost but answered OKAY, since a local release            as AHB requires, and resets the AHB half directly;           cycle after release with ``hready`` from
                 synchronizer holds the slave in reset for two more edges.   recovery and removal are timed at the port.                  another slave, then a read-back
SR-2   medium    With a common exponent applied, ``LAMBDA`` and the pivot    Both are given in accumulator units and shifted by the       ``test=extremes`` case ``flat_floor``; the
                 floor change meaning with the image, and a noise-only       exponent; the exponent is taken from the 27 Hessian and      model's tests of the shifted floor
                 update passes as valid.                                     gradient terms only.
SR-3   medium    The weight-table step and the update formats were           Table step of 1/8 scale with entry 63 as the clamp;          model tests of the index and formats, every
                 undefined, so software and the block could read them        ``upd_param`` Q8.16 with floor rounding and saturation,      update compared bit for bit with the model
                 differently and a large update could wrap.                  ``upd_scale`` U13.3, ``upd_residual`` the saturated mean.
=====  ========  ==========================================================  ===========================================================  ==============================================

4 Review of the spare-cell and metal-only change plan
=====================================================

The plan of release 1.2 (spare cells in the base, revision 2 through metal
alone, the B-stepping ECO on it) was reviewed in the same way. Its findings
are given in the following table.

=====  ========  ==========================================================  ==========================================================  ===============================================
Item   Severity  Failing case                                                Fix                                                         Covered by
=====  ========  ==========================================================  ==========================================================  ===============================================
ER-1   high      A spare flop left outside the tree must be wired to an      Every spare flop is clocked from an ungated leaf of its     ``make spare-report`` on A0 (leaf, clock port,
                 existing leaf (nine sinks against the fanout limit of 8,    region and stitched into a chain with its data input        chain and position of each of the 54 spare
                 or an enable behind a bank gate), and one outside the       tied, so that a change rewires only data and reset.         flops) and ``spare-report-fails``; the scan
                 chains breaks full scan.                                                                                                shift simulation on A1 in ``make checks``
ER-2   high      Copying resynthesized fan-in cones needs well over a        The patch reuses the routed netlist's nets, found by        ``eco/metal_patch.tcl`` and its report (spares
                 hundred gates of types that the spare mix lacks.            function: 45 gates and one flop; the status and AHB         used against those placed in each cluster);
                                                                             clusters are sized from that count.                         sign-off ``equiv`` of A1 against revision 2
ER-3   high      Antenna repair and refill add and move cells, which the     The change stage mends an antenna only with a spare diode   the stage's own cell comparison, sign-off
                 metal-only frozen check refuses.                            or by the router's layers, and never touches fill.          ``antenna`` and ``frozen`` (base layers) on A1
ER-4   medium    Once spares are added make no longer rebuilds L19, and a    A0 replaces L19 (Block Specification, section 10); make     ``make base-check`` before the change, and
                 drifted base could pass, since the frozen check starts      compares the rebuilt A0 with ``eco/base.sha256`` before     ``base-check-fails`` on a base with one spare
                 from the base that the same run built.                      the change runs.                                            cell moved
ER-5   medium    Three sign-offs side by side put the deciding run at risk   At most two sign-offs side by side, each with three jobs,   the clean ``make signoff`` of release 1.2 and
                 (the logic check failed after 3,341 s with two).            as in run R21; the clean run's time is recorded.            its time (README section 6)
=====  ========  ==========================================================  ==========================================================  ===============================================

5 Review of the register clock gating and power recovery plan
==============================================================

The plan of release 1.3 (clock gates on register enables by synthesis, the
outline derived again, A0, A1 and B rebuilt) was reviewed in the same way.
Its findings are given in the following table.

=====  ========  ==========================================================  ==========================================================  ===============================================
Item   Severity  Failing case                                                Fix                                                         Covered by
=====  ========  ==========================================================  ==========================================================  ===============================================
PR-1   high      The gated netlist fills the frozen outline to 52.1%, so     The outline is derived again from the gated netlist at      the floorplan step and ``make check-floorplan``
                 the floorplan step stops below the floor of 56%.            56% by the rule of the Block Specification, section 7.1:    (56.01%, 4,410 sites by 373 rows); global-
                                                                             4,410 sites by 373 rows, die 2,136.96 x 1,432.62 um.        route overflow of the narrower channels before
                                                                             Floorplan, pins, grid and spare clusters follow by their    detailed routing; sign-off of A0 (run R27)
                                                                             scripts.
PR-2   high      Synthesis ties the test pin of the gates that it infers,    A layout step after the scan swap connects every clock      ``make gate-test-pins`` and its failing case
                 so in shift the gated registers get no edge and the         gate's test pin to ``scan_en`` (625 moved, 640 in all).     in CI; the gate check in ``make checks`` on
                 chains through them break; sign-off holds ``scan_en`` at                                                                A0, A1 and B; the scan shift simulation
                 0 and cannot see it.                                                                                                    through every chain on A0, A1 and B
PR-3   medium    The own equivalence proof compares library clock gates as   Synthesis writes its hints of the gated registers, and the  ``make equivalence`` (placed netlist) and
                 cells, so the proofs of revision 1 and revision 2 fail.     equivalence job takes library clock gates as enables with   ``equivalence-fails``, ``rev2-equivalence``
                                                                             them (``tools/``).                                          and ``rev2-equivalence-fails``, all in CI;
                                                                                                                                         the routed A0 by ``make equivalence-routed``
                                                                                                                                         and its failing case (run R31)
PR-4   medium    The tree builder may leave a gate's net of up to ten        At most 8 bits stand behind one gate; a ``sg13g2_buf_4``    sign-off ``clocks`` and ``electrical`` on A0,
                 registers without a tree, which breaks the fanout limit     goes behind every gate whose net has no tree (3 on A0;      A1 and B; ``make gating-checks`` (gating setup
                 of 8 and the clock-pin slew of 150 ps.                      the builder gave the other 637 a tree).                     at slow after the tree) and its failing case;
                                                                                                                                         ``make tree-report``
PR-5   medium    The patch generator finds the clear of ``singular`` and     The registers that the patch reuses keep their              ``make change`` on the new A0 with the patch
                 the read data by the input cones of registers; once these   multiplexers, and the generator now finds the clear from    made again (all next-state checks pass), and
                 are gated it stops, and A1 and B cannot be built.           one to three terms and the read data pin by trial at each   sign-off ``equiv`` and ``rtl`` of A1 against
                                                                             pin of the register's cone; gates are chosen from the       revision 2 (run R28)
                                                                             enables' structure, not from activity.
=====  ========  ==========================================================  ==========================================================  ===============================================


6 Review of the 130 MHz speed grade plan
========================================

The plan of release 1.4 (a second speed grade at 130 MHz, built from the
revision 2 RTL as a new full-layer database in the outline of release 1.3,
on the B-stepping's rules) was reviewed in the same way. Its findings are
given in the following table.

=====  ========  ==========================================================  ==========================================================  ===============================================
Item   Severity  Failing case                                                Fix                                                         Covered by
=====  ========  ==========================================================  ==========================================================  ===============================================
SG-1   high      The routed retap step sets its own advance of 0.5 ns and    The advance is one setting, ``macro_advance`` in            the grade's retap log and ``make grade-checks``
                 pulls every SRAM chain back into 0.5 +- 0.09 ns, so an      ``flow/setup.tcl``, read by the tap step, the retap step    (advance check at the grade's setting) on the
                 advance raised in the tap step alone is undone on the       and the advance check (``scripts/clock_tree.tcl``); 0.5 ns  routed grade; ``make released-check`` (A0, A1
                 routed database.                                            for A0, A1 and B and the grade's own entry for the grade.   and B equal their checksums) and
                                                                                                                                         ``checks-fail`` (advance aim of 2.0 ns fails)
SG-2   medium    Limits taken from the B-stepping's file carry the ECO's     The grade's limits (``signoff/aligner_130.limits.toml``)    ``signoff validate`` of the grade's limits and
                 frozen table and moved-cells goal, which fail on a          come from the A-stepping's, with 60 ps hold uncertainty,    configuration; the grade's sign-off (runs R33
                 database placed anew.                                       0.75 ns slew and 7.692 ns, without the frozen table and     and R34)
                                                                             the moved-cells goal; its configuration has no
                                                                             ``[frozen]`` table.
SG-3   medium    A0's checksum alone does not show that A1 and B are         A1 and B get committed checksums (``eco/rev2.sha256``,      ``make released-check`` before and after the
                 unchanged when the grade's settings change a shared         ``eco/eco.sha256``) beside A0's, compared by ``make         sign-offs of ``make signoff``;
                 input of the metal-only change or the ECO.                  released-check`` before the sign-offs of ``make signoff``   ``released-check-fails`` (a moved filler in A1,
                                                                             and again at its end.                                       a renamed net in B); A0, A1 and B rebuilt with
                                                                                                                                         the grade's files (run R32)
SG-4   medium    An advance of 0.9 ns costs the SRAM enables and the gate    The advance is set from the grade's read paths at           ``scripts/sram_paths.tcl`` at placement and on
                 copies' enables more than the read paths gain, and the      placement plus a margin, capped by the enables' slack; the  the routed grade (runs R32, R33); ``make
                 solver's path gains nothing from it.                        solver's path is worked on its own.                         gating-checks`` on the grade
SG-5   low       Wrong figures steered the checks: up to 1.27 ns of SRAM     The Block Specification, section 12.3, gives the slow       the Block Specification, section 12.3; the
                 input setup, a tree on every gate, and a die goal of        Liberty's figures, the 3 gates behind a buffer and the 14   grade's sign-off judges the die goal of
                 3,062,000 um2 called release 1.3's while both limits        gate copies on tuned chains (kept out of any change of the  3,062,000 um2
                 files held 3,170,000 um2.                                   tree); the die goal is tightened in the locked files.
=====  ========  ==========================================================  ==========================================================  ===============================================

7 Review of the clock tree power recovery plan
==============================================

The plan of release 1.5 (the 130 MHz grade's clock network rebuilt for
power, with every other figure of the grade held and A0, A1 and B
unchanged) was reviewed in the same way. Its findings are given in the
following table.

=====  ========  ==========================================================  ==========================================================  ===============================================
Item   Severity  Failing case                                                Fix                                                         Covered by
=====  ========  ==========================================================  ==========================================================  ===============================================
CT-1   medium    The plan counted about 2,070 ungated registers and gates    The counts come from the gated-register report and the      run R35 (the split of release 1.4's grade by
                 of at most 8 bits; one buffer or none behind every gate     walk of the clock network (1,443 ungated core registers,    part, class and kind); Block Specification,
                 breaks fanout 8 on the RTL gates' nets, and the builder's   36 on ahb_clk, 15 RTL gates, 168 nested gates, 457 other    section 6.2
                 padding in the every-cycle branches was not counted.        enable gates); the RTL gates' nets and the nested gates
                                                                             are classes of their own and get the builder's trees;
                                                                             padding and balance above the gates are measured as kinds
                                                                             of their own.
CT-2   medium    The builder's skew bound is not the register skew that the  The bound (0.15 ns) and the routed balance window (0.15     runs R36 (balance and hold buffers of each
                 check reads after extraction, and the balance window        ns) were set together from routed trials: extraction read   trial) and R37; make grade-checks (skew at slow
                 stands apart from it.                                       0.55 to 0.70 ns before the balance whatever the bound, and  and fast)
                                                                             a tighter bound only padded the every-cycle tree; the
                                                                             fast-corner skew is read and recorded.
CT-3   medium    The clock tree group is a set of instance names, so moving  The power groups take the clock network from a walk from    make power-groups and power-groups-fails; runs
                 a leaf net from a buffer to a gate, merging gates or a new  the clock ports (scripts/tree_split.tcl), whatever the      R35 and R37 (both tables with the same walk)
                 step's cell names could meet a tree aim with no saving.     names, and stop on a clock cell outside it; the aim is the
                                                                             total workload power.
CT-4   medium    Every tree file is an input of A0, so an edit of the        The grade's structure and settings stand behind             make released-check after each flow edit (runs
                 builder's settings rebuilds A0 with a new tree and A0, A1   tree_method (flow/setup.tcl: builder for 115, gate for      R36, R37); the A0 tree trial (run R37)
                 and B miss their checksums; the trial of A0 cannot use the  130) with A0's command sequence unchanged; the A0 trial
                 grade key.                                                  gets TREE=gate, build/aligner_tree and
                                                                             signoff/aligner_tree.toml.
CT-5   low       Choosing the structure from per-net power on the sign-off   Merges and the structure behind each gate follow from the   the rule in the Block Specification, section
                 workload would tune the figure that scores it.              netlist and the placement (shared enable and clock nets,    6.2; run R36 (power only as each trial's score)
                                                                             the registers' spread and load, fanout 8); the workload
                                                                             only scores each routed trial.
=====  ========  ==========================================================  ==========================================================  ===============================================
