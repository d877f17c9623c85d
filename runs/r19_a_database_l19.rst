=====================================
R19 The A Database, Layout L19
=====================================

Layout L19 was built by ``make`` from the flow of commit 14d63f4: the
leaf slew of 0.15 ns, the evening of the register clock arrivals on routed
wires, the SRAM taps judged by their route, the record halves by side, the
channel shares from the crossing nets and Metal5 straps over the macros only
(run R18). The whole sign-off ran with ``--record`` on the files of commit
bdedf0d, whose design, bench and configuration equal those of the release
but for the clock gate check of run R17, side by side with run R20.

Sign-off
========

Every check passed but the logic check against the RTL::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    FAIL  rtl          4 of 6 items passed, 3341 s
        fail macros: 16 of 3008 macro inputs differ from the RTL: g_record[3].u_lo.u_macro/A_CLK, ...
        note: 14 registers of the final netlist have no partner: g_error[0].u_bank.u_macro_clock_gate, ...
    SIGNOFF FAIL aligner (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

The same check, run alone on the same DEF (``--only rtl``), passed in 413 s::

    PASS  rtl          7 of 7 items passed, 413 s
        note: not a full proof: 497 of 26053 compare points rest on 20000 random cycles

The equivalence check of the project proves the routed netlist equal to the
RTL in two steps (``make equivalence-routed``, exit 0), with each SRAM clock
gate copy paired with its source gate. The sign-off configurations now
double every tool's time-out, and the release bars of run R21 were run with
fewer jobs.

Figures
=======

The figures of this run are given in the following table, at the slow
corner in mode ``func`` unless named.

======================================  =========================  =========================
Figure                                  L14 (run R14)              L19 (this run)
======================================  =========================  =========================
Setup slack, slow / typical / fast      +0.941 / n/a / n/a ns      +0.998 / +2.575 / +3.300 ns
Hold slack, slow / typical / fast       +0.178 / +0.123 / +0.076   +0.306 / +0.195 / +0.113 ns
Scan shift setup / hold                 +30.45 / +0.076 ns         +29.915 / +0.113 ns
Worst data slew, slow (limit)           0 pins over 1.0 ns         0.346 ns (0.595 ns)
Static IR drop, VDD / VSS               0.131% / 0.122%            0.138% / 0.125%
Power, workload, typical                57.07 mW                   53.99 mW
Clock network power (share)             18.28 mW (32.0%)           15.29 mW (28.3%)
Cell area                               998,337 um2                1,002,210 um2
Wire length                             4,708,800 um               4,674,660 um
Hold-buffer area                        0.18%                      0.81%
core_clk register skew, slow / fast     0.239 / 0.099 ns           0.153 / 0.124 ns
core_clk insertion, slow                2.544 to 2.783 ns          2.076 to 2.229 ns
SRAM advance, slow                      0.413 to 0.557 ns          0.451 to 0.578 ns
Global-route overflow after the tree    4,716                      2,253
DRC (kit deck), LVS                     0, clean                   0, clean
======================================  =========================  =========================

The clock network's power is the sum of its buffers, gates and delay chains
in the sign-off's power table (``scripts/clock_power.py``). The project's
checks (``make checks``) passed: 8 of 8, with the clock check at slow and
fast in both modes.

Worst paths
===========

The five worst setup paths of the A database in mode func at the slow corner
(slow_1p08V_125C) are listed below. Times are in ns, and skew is the capture latency less the launch latency.

====  =====  =====  ===================================  ============================================  ===============  =====  =====  =====  ======  =======  ======  ========  =======
Rank  Slack  Check  Startpoint                           Endpoint                                      Units            Depth   Cell   Wire  Launch  Capture    Skew  Required  Arrival
====  =====  =====  ===================================  ============================================  ===============  =====  =====  =====  ======  =======  ======  ========  =======
   1  0.998  setup  ``g_record[0].u_lo.u_macro``         ``g_record[0].lo_rd[54]$_DFF_P_``             ``g_record[0]``      2  7.300  0.055   1.617    1.944   0.327     9.971    8.972
   2  1.014  setup  ``g_record[3].u_hi.u_macro``         ``g_record[3].hi_rd[27]$_DFF_P_``             ``g_record[3]``      1  7.293  0.019   1.634    1.962   0.328     9.959    8.945
   3  1.019  setup  ``g_record[2].u_hi.u_macro``         ``g_record[2].hi_rd[24]$_DFF_P_``             ``g_record[2]``      2  7.432  0.013   1.631    1.915   0.284    10.095    9.076
   4  1.022  setup  ``u_solver.term_slot[0]$_DFF_PP0_``  ``u_solver.lower_factor[13][3]$_DFFE_PP0P_``  ``u_solver``        45  6.849  0.072   2.117    1.875  -0.241    10.059    9.038
   5  1.024  setup  ``g_record[2].u_hi.u_macro``         ``g_record[2].hi_rd[15]$_DFF_P_``             ``g_record[2]``      2  7.422  0.013   1.631    1.916   0.285    10.090    9.066
====  =====  =====  ===================================  ============================================  ===============  =====  =====  =====  ======  =======  ======  ========  =======

The five worst hold paths of the A database in mode func at the fast corner
(fast_1p32V_m40C) are listed below. Times are in ns, and skew is the capture latency less the launch latency.

====  =====  =====  =======================================  =============================  ===========================  =====  =====  =====  ======  =======  ======  ========  =======
Rank  Slack  Check  Startpoint                               Endpoint                       Units                        Depth   Cell   Wire  Launch  Capture    Skew  Required  Arrival
====  =====  =====  =======================================  =============================  ===========================  =====  =====  =====  ======  =======  ======  ========  =======
   1  0.113  hold   ``u_ctrl.rec_wdata[36]$_DFF_PP0_``       ``g_record[3].u_lo.u_macro``   ``u_ctrl > g_record[3]``         3  0.363  0.009   0.802    0.672  -0.129     1.061    1.174
   2  0.115  hold   ``u_ctrl.rec_wdata[54]$_DFF_PP0_``       ``g_record[3].u_lo.u_macro``   ``u_ctrl > g_record[3]``         2  0.329  0.009   0.795    0.672  -0.123     1.017    1.133
   3  0.117  hold   ``u_ctrl.rec_wdata[48]$_DFF_PP0_``       ``g_record[3].u_lo.u_macro``   ``u_ctrl > g_record[3]``         2  0.365  0.017   0.793    0.672  -0.121     1.058    1.175
   4  0.120  hold   ``u_err_hist.s3_error[5]$_DFFE_PP0P_``   ``g_error[3].u_bank.u_macro``  ``u_err_hist > g_error[3]``      1  0.212  0.002   0.827    0.680  -0.147     0.922    1.042
   5  0.120  hold   ``u_err_hist.s3_error[12]$_DFFE_PP0P_``  ``g_error[3].u_bank.u_macro``  ``u_err_hist > g_error[3]``      1  0.215  0.003   0.826    0.680  -0.145     0.924    1.044
====  =====  =====  =======================================  =============================  ===========================  =====  =====  =====  ======  =======  ======  ========  =======

The five worst hold paths of the A database in mode shift at the fast corner
(fast_1p32V_m40C) are listed below. Times are in ns, and skew is the capture latency less the launch latency.

====  =====  =====  =======================================  =============================  ===========================  =====  =====  =====  ======  =======  ======  ========  =======
Rank  Slack  Check  Startpoint                               Endpoint                       Units                        Depth   Cell   Wire  Launch  Capture    Skew  Required  Arrival
====  =====  =====  =======================================  =============================  ===========================  =====  =====  =====  ======  =======  ======  ========  =======
   1  0.113  hold   ``u_ctrl.rec_wdata[36]$_DFF_PP0_``       ``g_record[3].u_lo.u_macro``   ``u_ctrl > g_record[3]``         3  0.363  0.009   0.802    0.672  -0.129     1.061    1.174
   2  0.115  hold   ``u_ctrl.rec_wdata[54]$_DFF_PP0_``       ``g_record[3].u_lo.u_macro``   ``u_ctrl > g_record[3]``         2  0.329  0.009   0.795    0.672  -0.123     1.017    1.133
   3  0.117  hold   ``u_ctrl.rec_wdata[48]$_DFF_PP0_``       ``g_record[3].u_lo.u_macro``   ``u_ctrl > g_record[3]``         2  0.365  0.017   0.793    0.672  -0.121     1.058    1.175
   4  0.120  hold   ``u_err_hist.s3_error[5]$_DFFE_PP0P_``   ``g_error[3].u_bank.u_macro``  ``u_err_hist > g_error[3]``      1  0.212  0.002   0.827    0.680  -0.147     0.922    1.042
   5  0.120  hold   ``u_err_hist.s3_error[12]$_DFFE_PP0P_``  ``g_error[3].u_bank.u_macro``  ``u_err_hist > g_error[3]``      1  0.215  0.003   0.826    0.680  -0.145     0.924    1.044
====  =====  =====  =======================================  =============================  ===========================  =====  =====  =====  ======  =======  ======  ========  =======

The setup paths that limit the clock are the SRAM reads into their read
registers, whose clock-to-output delay of about 6.8 ns takes most of the
period, and a 45-cell path of the solver's factor update with 0.24 ns of
skew against it. The hold paths are the record write data and the error
bank's data into the SRAMs, which are clocked 0.5 ns early on purpose. The
shift mode's hold paths are those of ``func``, since scan enable leaves them
unchanged.

Not checked
===========

The sign-off's logic check was not repeated as part of a whole run on this
layout before run R21. Units are read from the register and net names of a
path, because synthesis flattens the logic between registers.
