=============================================
R26 Gated Netlist and the Outline, Trials
=============================================

Release 1.3 turns register enables into clock gates in synthesis and derives
the outline again from the smaller netlist (Block Specification, sections
6.2 and 7.1). This record gives the trials that led to the flow of layout
L21. Each trial was built by ``make`` through A0, A1 and B and judged on A0
by a partial sign-off (``--only slack,electrical,clocks,power`` and, from
the second, ``placement``), which leaves the other checks out.

Synthesis
=========

The first synthesis with ``set_clock_gating`` on the mission-mode
constraints gated nothing::

    Note: [SEQ-011] module aligner: 0 clock gates for 0 bits, of which 0 keep a
    multiplexer; no gate for 39 bits in small sets and 0 with a late or untimed
    enable; 7 register bits are kept

Each unit synthesized alone was gated (``ldl_solver`` 336 gates for 1,580
bits, ``mac_array`` 290 for 1,392, ``weight`` 354 for 1,488), so the cause
lay in the top. Trials that left out parts of the constraints found two
causes together: the ``set_max_delay`` from ``core_rst_n`` and a
``test_mode`` without a clock, which selects the reset synchronizer's bypass.
With either, synthesis takes the core reset as neither timed nor a reset and
keeps every enable behind it on its multiplexer. Synthesis now reads
``constraints/synth.sdc``, which drops that bound and gives ``test_mode`` an
input delay for synthesis alone; the other modes keep the bound::

    Note: [SEQ-011] module aligner: 625 clock gates for 4842 bits, of which 0 keep
    a multiplexer; no gate for 28 bits in small sets and 0 with a late or untimed
    enable; 7 register bits are kept

The netlist has 40,292 cells (48,536 without the gates), and the equivalence
job proves it equal to the RTL with the gates taken as enables (exit 0 in
57 s).

Outline
=======

After the scan swap the netlist holds 798,469 um2 of standard cells, which
would fill the frozen core to 52.1%. The rule of section 7.1 gives 4,410
sites by 373 rows (core 2,116.80 x 1,409.94 um, die 2,136.96 x 1,432.62 um,
3,061,452 um2, aspect 1.492) and a starting utilization of 56.01%.

Trials
======

The trials are given in the following table. Power is sign-off's workload
power at the typical corner, and the slacks are sign-off's at the slow
(setup) and fast (hold) corners. Overflow is the global router's last figure
after the tree.

=====  ======================================  ========  ========  =========  ==========  ========  ============
Trial  Change                                  Power mW  Setup ns  Hold ns    Cell area   Overflow  B ECO cells
=====  ======================================  ========  ========  =========  ==========  ========  ============
1      gated netlist, new outline, ties        35.79     +0.896    +0.083     n/a         n/a       484 (444 hold)
       shared (the repair gave 1,904 macro
       pins their own tie again)
2      shared tie nets kept from the repair    36.43     +0.919    +0.063     985,650     1,504     1,059 (1,020)
       (662 ties for 2,873 pins)
3      placement setup margin 0.1 ns, routed   35.56     +1.018    +0.079     970,890     1,399     1,007 (946)
       slew aim 0.735 ns
=====  ======================================  ========  ========  =========  ==========  ========  ============

Trial 1 ran sign-off's placement check too late to give the cell area. The
starting density of the R0 gap was 65.8% in all three, over the budget of
65%: the placer's routability stage raised the target density to 0.694. The
flow of L21 holds that stage to 0.65 (run R27), which gives 64.3% in the R0
gap and 1,543 tracks of overflow.

Repair margins
==============

The margins of the flow were set again from the match of its own figures
with sign-off's on the same database:

* Setup at placement: the placement estimate read the worst setup 0.205 ns
  below sign-off's on release 1.2's A0 (+0.664 against +0.869 ns) and 0.399
  ns below on trial 2 (+0.520 against +0.919 ns). The margin of repair at
  placement is the 0.3 ns that sign-off is to keep, less the smaller of the
  two: 0.1 ns.
* Setup after routing: the router's extraction read +0.914 ns against
  sign-off's +0.919 ns on trial 2 (+0.860 against +0.869 ns on release
  1.2), so the routed repair keeps its margin.
* Slew after routing: on trial 2 the router's extraction and sign-off's
  parasitics give the 200 worst input-pin slews within 0.015 ns of each
  other (0.687 against 0.692 ns at worst). The routed repair aims at the
  B-stepping's limit of 0.75 ns less that, 0.735 ns, in place of 0.7 ns.

Trial 3 against trial 2: cell area 14,760 um2 lower, setup 0.099 ns better,
power 0.87 mW lower.

Hold padding of the B ECO
=========================

The ECO's hold repair pads the endpoints that meet hold narrowly for its
coupling and variation allowance. On trial 3 it padded 901 endpoints (946
hold buffers, 6,891 um2), against 82 in release 1.2, although no endpoint
failed. The gated registers take their clock after a gate, so more paths
into them meet hold by little. The padding stays within the hold-buffer
limit of 10% of the cell area, and moves no cell.
