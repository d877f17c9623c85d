======================================
R05 Clock Trees and the SRAM Early Tap
======================================

Run
===

``make cts`` at commit aa389c7 on the placement with the scan order fixed,
slow and fast corners loaded together, leaves clustered by eight, skew bound
0.15 ns.

Tree
====

The tree builder's own figures are given in the following table. A first
trial without a skew bound had left 0.72 ns of skew.

==========  ======  ========  =========  ==============  =================
Clock       Sinks   Buffers   Skew (ns)  Latency (ns)    Slew at regs (ps)
==========  ======  ========  =========  ==============  =================
core_clk    7,401   1,743     0.108      1.693 to 1.802  81.5
ahb_clk     88      25        0.010      0.541 to 0.551  47.8
==========  ======  ========  =========  ==============  =================

Each SRAM shares its clock gate with its read registers in the RTL. The flow
gives every SRAM a copy of that gate (same enable and test enable), fed from
a tap of the ungated tree through a short buffer chain, so that the SRAMs are
clocked ahead of the mean register arrival. On the placement estimate the
advance came out as::

    macro advance at the slow corner: 0.454 to 0.555 ns, mean register arrival 1.867 ns
    macro advance at the fast corner: 0.169 to 0.226 ns, mean register arrival 0.797 ns

Measured on the routed block
============================

The project's clock check reads the extracted layout otherwise, as given in
the following table for the first routed layout and for layout L3 of run R06.

======================  ==================  ==================  ==================  ==================
Figure                  L1b slow            L1b fast            L3 slow             L3 fast
======================  ==================  ==================  ==================  ==================
core_clk insertion      1.748 to 2.390 ns   not kept            1.782 to 2.295 ns   0.753 to 1.122 ns
core_clk skew           0.642 ns            not kept            0.513 ns            0.370 ns
ahb_clk skew            0.030 ns            not kept            0.063 ns            0.026 ns
SRAM advance            0.223 to 0.624 ns   0.11 to 0.19 ns     0.298 to 0.687 ns   0.040 to 0.276 ns
worst clock-pin slew    0.440 ns            0.056 ns            0.647 ns            0.430 ns
======================  ==================  ==================  ==================  ==================

Four SRAM clock pins miss the advance window of 0.5 +- 0.15 ns at the slow
corner, so the clock check fails and stays in as a listed miss. The chains
were tuned on placement estimates, which misjudge the long tree wires by up
to 0.7 ns against extraction. The cure is to retune the chains on extracted
wires after routing.

Hold
====

Hold repair at both corners with a margin of 0.1 ns inserted 253 buffers, and
the repair on extracted wires after routing about 110 more. The hold-buffer
area is 0.46% of the cell area (430 cells, 4,503 um2 of 978,317 um2) against
the limit of 10%.
