=======================================
R20 The B Database, ECO on Layout L19
=======================================

``make eco`` ran the B-stepping ECO (``flow/eco.tcl``) on the routed A
database of run R19, with the B-stepping's limits of 60 ps of hold
uncertainty and 0.75 ns of slew and its aims of 25 ps and 0.675 ns. The
whole sign-off ran with ``--record`` on the files of commit bdedf0d, side by
side with run R19.

ECO
===

The ECO ended after one round::

    eco round0: slow slew 0 (over aim 27) hold 0 (worst 0.299) setup 0.923; ...; fast slew 0 (over aim 0) hold 0 (worst 0.093) setup 3.332;
    eco round1: slow slew 0 (over aim 0) hold 0 (worst 0.299) setup 0.923; ...; fast slew 0 (over aim 0) hold 0 (worst 0.098) setup 3.332;
    cells added          23
    hold buffers added   2, 14.5 um2
    cells resized        0
    cells moved          0, 0.00% of the start (limit 2%)

The 21 other cells are buffers for the 27 slow-corner pins between the aim
of 0.675 ns and the limit of 0.75 ns. The frozen check found no change to the logic, the clock tree, the ports,
the pins, their order or the outline, and 291 nets were routed again.

Sign-off
========

As in run R19, every check passed but the logic check against the RTL,
which left the 16 SRAM clock pins unmatched with both sign-offs side by
side::

    PASS  frozen       8 of 8 items passed
    FAIL  rtl          4 of 6 items passed
    SIGNOFF FAIL aligner_eco (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record

The release bars of run R21 run the whole sign-off of both databases again.

Figures
=======

The figures of this run are given in the following table, at the slow
corner in mode ``func`` unless named, against those of R19.

======================================  =========================  =========================
Figure                                  A (run R19)                B (this run)
======================================  =========================  =========================
Setup slack, slow / typical / fast      +0.998 / +2.575 / +3.300   +0.999 / +2.575 / +3.300 ns
Hold slack at 60 ps, slow / typ / fast  n/a                        +0.286 / +0.175 / +0.094 ns
Worst data slew, slow (limit)           0.346 ns (1.0 ns)          0.677 ns (0.75 ns)
Static IR drop, VDD / VSS               0.138% / 0.125%            0.137% / 0.125%
Power, workload, typical                53.99 mW                   54.00 mW
Cell area                               1,002,210 um2              1,002,465 um2
Hold-buffer area                        0.81%                      0.81%
Instances moved by the ECO              n/a                        0 (23 added, 0 resized)
core_clk register skew, slow / fast     0.153 / 0.124 ns           0.153 / 0.124 ns
======================================  =========================  =========================

The project's checks (``STEPPING=B make checks``) passed: 8 of 8.

Worst paths
===========

The five worst setup paths of the B database in mode func at the slow corner
(slow_1p08V_125C) are listed below. Times are in ns, and skew is the capture latency less the launch latency.

====  =====  =====  ===================================  ============================================  ===============  =====  =====  =====  ======  =======  ======  ========  =======
Rank  Slack  Check  Startpoint                           Endpoint                                      Units            Depth   Cell   Wire  Launch  Capture    Skew  Required  Arrival
====  =====  =====  ===================================  ============================================  ===============  =====  =====  =====  ======  =======  ======  ========  =======
   1  0.999  setup  ``g_record[0].u_lo.u_macro``         ``g_record[0].lo_rd[54]$_DFF_P_``             ``g_record[0]``      2  7.300  0.055   1.617    1.944   0.327     9.971    8.972
   2  1.014  setup  ``g_record[3].u_hi.u_macro``         ``g_record[3].hi_rd[27]$_DFF_P_``             ``g_record[3]``      1  7.293  0.019   1.634    1.961   0.328     9.959    8.945
   3  1.018  setup  ``g_record[2].u_hi.u_macro``         ``g_record[2].hi_rd[24]$_DFF_P_``             ``g_record[2]``      2  7.432  0.013   1.631    1.913   0.283    10.094    9.076
   4  1.022  setup  ``u_solver.term_slot[0]$_DFF_PP0_``  ``u_solver.lower_factor[13][3]$_DFFE_PP0P_``  ``u_solver``        45  6.849  0.072   2.117    1.875  -0.241    10.059    9.037
   5  1.023  setup  ``g_record[2].u_hi.u_macro``         ``g_record[2].hi_rd[15]$_DFF_P_``             ``g_record[2]``      2  7.422  0.013   1.631    1.914   0.284    10.089    9.066
====  =====  =====  ===================================  ============================================  ===============  =====  =====  =====  ======  =======  ======  ========  =======

The five worst hold paths of the B database in mode func at the fast corner
(fast_1p32V_m40C) are listed below. Times are in ns, and skew is the capture latency less the launch latency.

====  =====  =====  =======================================  =============================  ===========================  =====  =====  =====  ======  =======  ======  ========  =======
Rank  Slack  Check  Startpoint                               Endpoint                       Units                        Depth   Cell   Wire  Launch  Capture    Skew  Required  Arrival
====  =====  =====  =======================================  =============================  ===========================  =====  =====  =====  ======  =======  ======  ========  =======
   1  0.094  hold   ``u_ctrl.rec_wdata[36]$_DFF_PP0_``       ``g_record[3].u_lo.u_macro``   ``u_ctrl > g_record[3]``         3  0.363  0.009   0.802    0.672  -0.130     1.080    1.174
   2  0.095  hold   ``u_ctrl.rec_wdata[54]$_DFF_PP0_``       ``g_record[3].u_lo.u_macro``   ``u_ctrl > g_record[3]``         2  0.329  0.009   0.795    0.672  -0.124     1.037    1.133
   3  0.097  hold   ``u_ctrl.rec_wdata[48]$_DFF_PP0_``       ``g_record[3].u_lo.u_macro``   ``u_ctrl > g_record[3]``         2  0.365  0.017   0.793    0.672  -0.121     1.078    1.175
   4  0.100  hold   ``u_err_hist.s3_error[5]$_DFFE_PP0P_``   ``g_error[3].u_bank.u_macro``  ``u_err_hist > g_error[3]``      1  0.212  0.002   0.827    0.680  -0.147     0.942    1.042
   5  0.100  hold   ``u_err_hist.s3_error[12]$_DFFE_PP0P_``  ``g_error[3].u_bank.u_macro``  ``u_err_hist > g_error[3]``      1  0.215  0.003   0.826    0.680  -0.145     0.944    1.044
====  =====  =====  =======================================  =============================  ===========================  =====  =====  =====  ======  =======  ======  ========  =======

The five worst hold paths of the B database in mode shift at the fast corner
(fast_1p32V_m40C) are listed below. Times are in ns, and skew is the capture latency less the launch latency.

====  =====  =====  =======================================  =============================  ===========================  =====  =====  =====  ======  =======  ======  ========  =======
Rank  Slack  Check  Startpoint                               Endpoint                       Units                        Depth   Cell   Wire  Launch  Capture    Skew  Required  Arrival
====  =====  =====  =======================================  =============================  ===========================  =====  =====  =====  ======  =======  ======  ========  =======
   1  0.094  hold   ``u_ctrl.rec_wdata[36]$_DFF_PP0_``       ``g_record[3].u_lo.u_macro``   ``u_ctrl > g_record[3]``         3  0.363  0.009   0.802    0.672  -0.130     1.080    1.175
   2  0.096  hold   ``u_ctrl.rec_wdata[54]$_DFF_PP0_``       ``g_record[3].u_lo.u_macro``   ``u_ctrl > g_record[3]``         2  0.329  0.009   0.795    0.672  -0.124     1.037    1.133
   3  0.097  hold   ``u_ctrl.rec_wdata[48]$_DFF_PP0_``       ``g_record[3].u_lo.u_macro``   ``u_ctrl > g_record[3]``         2  0.365  0.017   0.793    0.672  -0.121     1.078    1.175
   4  0.100  hold   ``u_err_hist.s3_error[5]$_DFFE_PP0P_``   ``g_error[3].u_bank.u_macro``  ``u_err_hist > g_error[3]``      1  0.212  0.002   0.827    0.680  -0.147     0.942    1.042
   5  0.100  hold   ``u_err_hist.s3_error[12]$_DFFE_PP0P_``  ``g_error[3].u_bank.u_macro``  ``u_err_hist > g_error[3]``      1  0.215  0.003   0.826    0.680  -0.145     0.944    1.044
====  =====  =====  =======================================  =============================  ===========================  =====  =====  =====  ======  =======  ======  ========  =======

The ECO leaves the worst paths of the A database in place. Its hold slack is
20 ps less on each, the difference between the two steppings' hold
uncertainty.
