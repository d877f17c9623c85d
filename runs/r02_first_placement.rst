===========================
R02 First Placement
===========================

Run
===

Synthesis, floorplan, scan swap and stitching, power grid, global and
detailed placement of the RTL at commit 18ec444, flow at commit 3c9ba0d
(``make place``), slow corner, ideal clocks, placement parasitics, 5% OCV,
250 ps setup uncertainty.

Result
======

The core is 2,134.56 x 1,425.06 um (die 2,154.72 x 1,447.74 um) and the
starting utilization is 55.8%. The band heights and the spine width come out
of the floorplan script as C0 139.86 um, C1 169.20 um, C2 120.06 um and spine
565.60 um. The R0 gap is 362.94 um, wider than the plan's 100 um, because the
core is wider than estimated.

The density of each region is given in the following table.

==========  ======================  ======================
Region      Netlist entering        After detailed
            placement               placement
==========  ======================  ======================
spine       61.6%                   71.2%
C0          55.4%                   67.5%
C1          54.1%                   68.6%
C2          56.7%                   67.9%
R0 gap      62.9%                   67.9%
==========  ======================  ======================

Every region is within the 65% budget at the start, and timing repair adds
4,686 buffers, which takes every region past it.

The timing at the end of placement is given in the following table.

======  ========  =========  ==========
Mode    WNS (ns)  TNS (ns)   Hold (ns)
======  ========  =========  ==========
func    -0.403    -0.403     -0.57
shift   met       0          before tree
======  ========  =========  ==========

Log excerpts::

    [INFO RSZ-0038] Inserted 4686 buffers in 3782 nets.
    u_solver.half_high[49]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)  7.772  8.175  -0.403 (VIOLATED)
    Metal2          177997        264495          148.60%             0 / 14 / 136897
    Metal4          354638        376238          106.09%             0 / 22 / 127347
    Total          1479506       1223820           82.72%            16 / 36 / 307331

Diagnosis
=========

Before repair the solver's multiplier first stage (operand registers to the
40x18 half products) missed by 2.9 to 3.1 ns, and the weight unit's product
path by 0.68 ns. Repair rescued both but one: ``half_high[49]`` is fed by a
400 um wire from C1 to C2 across two macro rows, with a 1.87 ns slew. The
multipliers get another pipeline stage in the RTL, and the solver is kept in
the spine.

The routing estimate overflows on Metal2 and Metal4 where channel C1 meets the
spine edges, which is where the four 128-bit record buses converge, the risk
that the requirements name. The next run reads the congestion map before any
change.

Not run: clock tree (one trial only), routing, fast-corner timing.
