=============
Run Table
=============

Each run that decided something has a record in this folder. The figures are
those of the slow corner in mode ``func`` unless a column says otherwise. WNS
and TNS are setup slack, hold is the worst hold slack, overflow is the global
routing estimate's total, and area is the standard-cell area.

=====  ============================  ========  ========  ========  =========  ========  =====  ==========
Run    Stage reached                 Commit    WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)
=====  ============================  ========  ========  ========  =========  ========  =====  ==========
R01    synthesis                     18ec444   -1.24     -300.5    n/a        n/a       n/a    663,489
R02    detailed placement            3c9ba0d   -0.403    -0.403    -0.57      307,331   n/a    948,859
R03    mutants and coverage          ea4d5b0   n/a       n/a       n/a        n/a       n/a    n/a
=====  ============================  ========  ========  ========  =========  ========  =====  ==========

R01's slack is the synthesis estimate with ideal clocks and fan-out wires,
before any repair, and its area excludes buffers and inverters. R02's hold is
before the clock tree.
