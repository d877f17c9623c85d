=====================================
R24 The B-Stepping ECO on A1
=====================================

The hold and transition ECO of the B-stepping (``make eco``, ``flow/eco.tcl``)
ran on the revision 2 A-stepping A1 of run R23, with the revision 2 RTL
unchanged. The whole sign-off ran with ``--record`` on configuration
``aligner_eco``, whose reference is the revision 2 netlist and whose frozen
table starts from A1, side by side with run R23.

ECO
===

The ECO met its aims in one round::

    rounds               1, limits met, aims met
    cells at the start   64240
    cells added          87
    hold buffers added   69, 500.8 um2
    cells resized        0
    cells moved          0, 0.00% of the start (limit 2%)

Sign-off
========

::

    PASS  frozen       8 of 8 items passed
    PASS  electrical   19 of 19 items passed
        worst slew, slow: _070329_/A 0.6753 ns (at most 0.75)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed, 4573 s
    SIGNOFF PASS aligner_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The figures of B are given in the following table beside those of A1, at the
slow corner in mode ``func`` unless named. The hold slack of B is at 60 ps
of uncertainty, that of A1 at 40 ps.

=====================================  =====================  =====================
Figure                                 A1 (run R23)           B (this run)
=====================================  =====================  =====================
Setup slack, slow                      +0.869 ns              +0.869 ns
Hold slack, slow / typical / fast      +0.264 / +0.157 /      +0.244 / +0.137 /
                                       +0.085 ns              +0.071 ns
Scan shift setup / hold                +29.863 / +0.085 ns    +29.863 / +0.071 ns
Worst data slew, slow (limit)          0.820 ns (1.0)         0.675 ns (0.75)
Hold-buffer area                       0.27%                  0.32%
Static IR drop                         0.150%                 0.150%
Power, workload, typical               54.37 mW               54.39 mW
core_clk register skew, slow / fast    0.149 / 0.121 ns       0.149 / 0.121 ns
DRC markers, LVS                       0, clean               0, clean
=====================================  =====================  =====================

``make checks`` passed 8 of 8 on B (``STEPPING=B``), the scan shift
included. The views of B pass their read-back with a worst difference of
-6.1 ps at the slow corner.
