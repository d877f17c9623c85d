=========
Run Table
=========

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
R04    global route, scan reordered  1ff2fe1   n/a       n/a       n/a        26,632    n/a    n/a
R05    clock tree                    aa389c7   n/a       n/a       n/a        29,673    n/a    n/a
R06    routed L1b, whole sign-off    94e2cf2   -0.193    -0.595    -0.055     29,673    598    n/a
R07    routed L4, timing sign-off    4f5f79f   0.284     0         0.037      n/a       n/a    978,317
R08    routed L6, whole sign-off     14721d8   0.334     0         0.046      n/a       3,503  978,303
R09    parasitic correlation, L6     06618ef   n/a       n/a       n/a        n/a       n/a    n/a
R10    B ECO trial on L6, partial    0f68dd7   0.289     0         0.030      n/a       n/a    n/a
R11    routed L9, timing sign-off    dda9cab+  0.248     0         0.093      8,715     n/a    n/a
R12    routed L10, timing sign-off   24cc118   0.671     0         0.093      5,342     n/a    n/a
R13    routed L11, whole sign-off    a950d85   0.543     0         0.088      5,765     0      1,005,328
R14    routed L14, whole sign-off    baecf40   0.941     0         0.076      4,716     0      998,337
R15    B ECO on L14, whole sign-off  7ff8dbf   0.944     0         0.084      n/a       0      1,000,584
R16    release bars, A and B         3a808e8   0.941     0         0.076      n/a       0      998,337
R17    clock gating check, mutants   4d0c38a   n/a       n/a       n/a        n/a       n/a    n/a
R18    clock tree, crossings L15-19  14d63f4   n/a       n/a       n/a        2,253     n/a    n/a
R19    routed L19, whole sign-off    14d63f4   0.998     0         0.113      2,253     0      1,002,210
R20    B ECO on L19, whole sign-off  14d63f4   0.999     0         0.094      n/a       0      1,002,465
R21    release bars, A and B, L19    a2566a9   0.998     0         0.113      n/a       0      1,002,210
R22    A0 (L20, spares), whole       9a39c46   0.869     0         0.085      2,086     0      999,493
R23    A1 metal change, whole        bbe6440   0.869     0         0.085      n/a       0      999,493
R24    B ECO on A1, whole            bbe6440   0.869     0         0.071      n/a       0      1,000,177
R25    release bars, A0, A1 and B    5a1399a   0.869     0         0.085      n/a       0      999,493
R26    gated trials, partial         5f03fc2   1.018     0         0.079      1,399     n/a    970,890
R27    A0 (L21, gated), whole        369c8e9   1.001     0         0.068      1,543     0      975,720
R28    A1 metal change, whole        369c8e9   1.001     0         0.068      n/a       0      975,720
R29    B ECO on A1, whole            369c8e9   1.003     0         0.072      n/a       0      979,600
R30    release bars, A0, A1 and B    19eae6c   1.001     0         0.068      n/a       0      975,720
R31    open checks again, L21        1c99649   n/a       n/a       n/a        n/a       n/a    n/a
R32    130 MHz grade, timing groups  feeb4e7   0.395     0         0.077      3,351     n/a    n/a
R33    130 MHz grade, whole          feeb4e7   0.395     0         0.077      3,351     0      1,000,812
R34    release bars, all four        07dab3f   0.395     0         0.077      n/a       0      1,000,812
R35    grade's clock network, read   13fdd79   n/a       n/a       n/a        3,351     n/a    n/a
R36    grade clock trials, power     515a11e   n/a       n/a       n/a        2,678     n/a    n/a
R37    grade 1.5, timing and power   f182664   0.344     0         0.051      2,678     n/a    958,361
R38    release bars, all four        2da3ce7   0.344     0         0.051      2,678     0      958,361
=====  ============================  ========  ========  ========  =========  ========  =====  ==========

Runs are numbered R01 upwards and layouts L1 upwards, so that a run names
the layout that it read. R09 and R10 read layouts that other runs made. The
records of R06 and R07 share one file, as do the layouts L1 to L4 that they
compare. R11's layout came from commit dda9cab with Metal5 closed over the
record banks for the global router, which was never committed (see its
record). Layouts L12 and L13 are described in the record of R14.

DRC counts the kit deck's markers. R16's, R21's and R25's figures are those
of the A database (R25: A0 and A1), and the B database's equal those of R15,
R20 and R24. The hold
figures of R10, R15, R20 and R24 are at the B-stepping's 60 ps of uncertainty,
all others at 40 ps. R19 and R20 failed only the logic check, which passed
alone on the same layout and in R21. R23 failed only the logic check, run
side by side with R24. Layout L20 is the base A0 of release 1.2, and A1 and
B are made from it without placing a cell of A0 anew. Layout L21 is the base
A0 of release 1.3, with clock gates on register enables in a smaller outline.
R26's figures are those of its third trial. R29 failed only the logic
check, as R23 did, and passed it in R30; R30's figures are those of A0.
R31 read the databases of R27 to R30 and rebuilt none.
R32 and R33 are the 130 MHz grade at a core period of 7.692 ns, with the
B-stepping's 60 ps of hold uncertainty; R33 failed the logic check beside
CI and first ran power and IR drop at the wrong period (its record). R34's
figures are those of the grade; those of A0, A1 and B equal R30's. R35
read the databases of R34 and rebuilt none. R36's trials were routed from
the clock stage of release 1.4's grade; its row gives the trial that was
taken (T15). R37 signed off the grade of release 1.5 with the timing,
layout, power and logic checks but not the release bars, which run R38
adds; R38's figures are those of the grade, those of A0, A1 and B equal
R30's.
R07's area is the cell
area that the hold-buffer check read on layout L3, whose netlist L4 changes
only by its slew repair. R01's slack is the synthesis estimate with ideal
clocks and fan-out wires, before any repair, and its area excludes buffers and
inverters. R02's hold is before the clock tree.
