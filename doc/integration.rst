================================================
Robust Image Aligner: Chip Integration Notes
================================================

1 Block
=======

``aligner`` is a hard block in IHP SG13G2 with 14 SRAM macros inside. It is
delivered as a routed layout with its views for the chip's flow. The ports,
registers and reset rules are those of the Interface Specification, and the
function is that of the Block Specification.

2 Views
=======

The routed database, its DEF, the routed netlist and the merged GDS are built
by ``make finish`` and ``make gds`` as ``build/aligner/6_final.odb``,
``6_final.def``, ``6_final.v`` and ``6_final.gds``. None of them is committed.
The abstract (LEF), the timing models of each corner, the SPEF and the
block's SDC for the chip are not built yet.

3 Placement at the chip level
=============================

The block is a landscape rectangle. Its pins are on the edges given in the
following table, and nothing is on TopMetal2, which the chip keeps for its
own grid.

=================  ========  =========================================================
Interface          Edge      Note
=================  ========  =========================================================
warper streams     west      ``core_clk``, ``core_rst_n``, sample and update ports
template load      south     ``tpl_valid``, ``tpl_ready``, ``tpl_data``
AHB-Lite           north     ``ahb_clk``, ``ahb_rst_n`` and the slave ports
test               east      ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=================  ========  =========================================================

Signals use Metal1 to Metal5 inside the block. The chip may route over the
block on TopMetal2 only.

4 Power
=======

The block's supply pins are the vertical TopMetal1 straps of ``VDD`` and
``VSS``. The chip joins them from its TopMetal2 grid with vias only. The
SRAM array supply ``VDDARRAY!`` is tied to ``VDD`` inside the block. The static
IR drop budget of 3% a rail is the block's alone, measured from its TopMetal1
pins. The chip's own drop from the pads to those pins adds to it, so the
chip's grid must hold its share below the chip-level limit.

5 Clocks and resets
===================

``core_clk`` (115 MHz) is shared with the warper and ``ahb_clk`` (80 MHz)
comes from the AHB fabric. They are asynchronous. The port budgets count from
the mean clock arrival at the block's registers, so the chip balances its
clock to that arrival, which the timing views give as the clock pins'
latency.

``core_rst_n`` may assert and release at any time. ``ahb_rst_n`` must be
released synchronously to ``ahb_clk``, as AHB requires, and its release is
timed as an AHB input. The minimum lengths are given in the Interface
Specification, section 5.

6 Test
======

In scan shift both clocks run at 25 MHz with ``test_mode`` and ``scan_en``
high. Chains 0 to 6 shift on ``core_clk`` and chain 7 on ``ahb_clk``.
``test_mode`` routes ``core_rst_n`` past its synchronizer, so the tester
controls the core reset directly.
