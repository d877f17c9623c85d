=======================================
R22 The Base with Spare Cells, A0
=======================================

Layout L20 (database A0) is the A-stepping base of release 1.2. It was
built by ``make`` from the frozen RTL of revision 1 (commit 64c40d6) and
the flow of commit 6b6d0cf, which adds the spare cell clusters of the Block
Specification, section 7.4. The whole sign-off ran with ``--record`` on the
files of commit 9a39c46, alone on the machine but for short layout runs.

Spare cells
===========

``flow/spare_cells.tcl`` places 26 clusters after global placement and
before scan stitching. ``make spare-report`` reads them back from the
routed DEF::

    spare cells: 1018 in 26 clusters, 54 flops, 11837.1 um2
    spare report: every check passed

Every spare flop is clocked from an ungated leaf (52 of ``core_clk``, 2 of
``ahb_clk``) and sits on a chain (chains 0 to 6 hold 1,062 or 1,063 flops,
chain 7 holds 90). ``make spare-report-fails`` moves one spare input onto the
tie cell of another cluster and one spare flop onto the AHB clock's tree,
and the report fails on both::

    FAIL spare_c0_0_inv_1_0/A is on spare_c0_1_tielo_0_net, not a tie cell of cluster c0_0
    FAIL spare_c0_0_flop_core_clk_0 is clocked from 'ahb_clk', not core_clk

Clock tree
==========

The first build of A0 read a register skew of 0.230 ns at the slow corner.
The registers of MAC cells 0 and 2 arrived at 2.28 to 2.30 ns where the
evening step had left every register within 2.068 to 2.218 ns. A trial on
the routed database showed the cause: the SRAM retap, which runs after the
evening, hung its delay chains on tree nets that also feed those gated
branches and loaded them. The evening now runs again after the retap
(``flow/routed_repair.tcl``), which took the skew of the trial to 0.151 ns.
The SRAM advance stays within its tolerance.

Sign-off
========

::

    PASS  slack        36 of 36 items passed, 885 s
    PASS  electrical   19 of 19 items passed, 884 s
    PASS  equiv        6 of 6 items passed, 1980 s
    PASS  mutants      2 of 2 items passed
        note: survivor 7 (all): rtl/clock_gate.sv:11: u_mac_array.g_cell[0].u_gate.test_enable stuck at 1 at pin SCE of g_record[2].u_gate.u_cell
    SIGNOFF PASS aligner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
=======

The figures of A0 are given in the following table beside those of L19, at
the slow corner in mode ``func`` unless named.

======================================  ==========================  ==========================
Figure                                  L19 (run R19)               A0, L20 (this run)
======================================  ==========================  ==========================
Setup slack, slow / typical / fast      +0.998 / +2.575 / +3.300    +0.869 / +2.723 / +3.400 ns
Hold slack, slow / typical / fast       +0.306 / +0.195 / +0.113    +0.264 / +0.157 / +0.085 ns
Static IR drop                          0.138%                      0.150%
Power, workload, typical                53.99 mW                    54.37 mW
Clock network power                     15.29 mW                    15.60 mW
Cell area                               1,002,210 um2               999,493 um2
Hold-buffer area                        0.81%                       0.27%
core_clk register skew, slow / fast     0.153 / 0.124 ns            0.149 / 0.121 ns
core_clk insertion, slow                2.076 to 2.229 ns           1.978 to 2.126 ns
Global-route overflow after the tree    2,253 tracks                2,086 tracks
Starting utilization                    56.01%                      56.78% with spares
DRC markers, LVS                        0, clean                    0, clean
======================================  ==========================  ==========================

The register skew and the clock figures come from ``make checks`` (8 of 8
passed), the rest from sign-off. Every region stays at or below 65% starting
density with the spares (spine 61.2%, C0 57.0%, C1 56.6%, C2 60.4%, R0 gap
64.9%). The setup slack fell by 0.13 ns against L19. Its worst path is still an
SRAM read into its read register (``g_record[3]`` low half, bit 63, 7.41 ns
of cell delay), now with 0.21 ns of clock skew in its favour against 0.28 to
0.33 ns on L19 (``make worst-paths``)::

    1  0.869  setup  core_clk  g_record[3].u_lo.u_macro  g_record[3].lo_rd[63]$_DFF_P_  g_record[3]  3  1  7.410  0.037  1.583  1.792  0.210

The checksum of the signed-off A0 (DEF and netlist) is committed as
``eco/base.sha256``. ``make base-check`` compares a rebuilt A0 with it before
the change runs, and ``make base-check-fails`` shows a base with one spare
cell moved refused (``6_final.def: FAILED``).
