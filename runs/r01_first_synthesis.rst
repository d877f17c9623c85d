=====================================
R01 First Synthesis and Cell Count
=====================================

Run
===

Synthesis of the full RTL at ``MAC_CELLS`` = 5, slow corner (1.08 V, 125 C),
115 MHz core clock, RTL at commit 18ec444, by ``make synth``. The synthesis
tool is named in tools/README.rst. The per-module split comes from a second
synthesis that kept the hierarchy.

Result
======

The netlist holds 47,944 cells, 7,041 of them registers. Without buffers and
inverters it holds 38,614 cells with 663,489 um2. The split by module is given
in the following table.

==================================  ======  ==========
Module                              Cells   Area (um2)
==================================  ======  ==========
``ldl_solver``                      13,812  213,742
``weight``                          8,557   150,021
five ``mac_cell``                   11,553  191,124
``mac_array``                       1,121   14,257
``median_scale``                    972     18,660
top level and read registers        711     29,291
``err_hist``                        554     13,132
``aligner_ctrl``                    440     12,596
``reg_file``, ``ahb_slave``,        952     20,072
``bridge_core``
==================================  ======  ==========

Log excerpt::

    Note: [FLOW-040] 47944 cells, 7041 of them registers, area 2284250.5; the clock of
    8.69 ns is met with 0.12 ns to spare, by an estimate of the layout

Decision
========

The plan sets ``MAC_CELLS`` to the value of 5, 6 or 7 whose cell count comes
nearest 32,000, and keeps 5 if 5 is already above it. At 5 the design is
already about 48,000 cells (38,600 without buffers), so ``MAC_CELLS`` stays at
5 and the planned size is corrected to about 48,000 cells. Six or seven cells
would add about 2,300 cells each and bring no throughput that the 15,500-cycle
limit needs. The solver's shared 40x34 multiplier and the weight table with
its two 64-entry read multiplexers are the largest parts beyond the plan's
estimate.

The standard-cell area entering placement, with scan flops, is 827,804 um2
against the plan's estimate of 0.70 mm2, so the core grows from about
2,053 x 1,369 um to 2,134.56 x 1,425.06 um.

Not checked here: timing after placement (run R02).
