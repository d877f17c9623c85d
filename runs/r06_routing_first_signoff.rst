===========================================================
R06 and R07 Routing, Repair on Extracted Wires and Sign-off
===========================================================

Runs
====

Five routed layouts were made from one netlist (synthesis of the RTL at
commit 64c40d6). Run R06 is the whole sign-off of layout L1b and run R07
the sign-off of layout L4 by its timing, logic and power checks. The following table gives what changed in each.

======  ==========================================  ==============  ==========  ==========
Layout  Change                                      Flow commit     Router      Wall time
======  ==========================================  ==============  ==========  ==========
L1      scan order fixed, rail stacks one cut wide  1ff2fe1         6,468 left  13 min
L1b     rail stacks two cuts wide                   94e2cf2         0 left      13 min
L2      ports buffered, repair on extracted wires   d10ad38         0 left      11 min
L3      SRAM tap chains rebuilt, scan enable        d10ad38         0 left      16 min
        repaired
L4      routed slew repair aimed at 0.7 ns          4f5f79f         0 left      4 min
======  ==========================================  ==============  ==========  ==========

In L1 every signal net routed clean, and all 6,468 markers sat in the rail
via stacks.

Whole sign-off of L1b
=====================

L1b went through the whole sign-off. The failing lines were::

    fail setup/func/slow_1p08V_125C: -0.19309 ns ... 5 of 15771 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.055283 ns ... 6 of 15767 endpoints miss
    fail slew/func/slow_1p08V_125C: 187 pins over; worst rebuffer690/A 4.413 ns (at most 1)
    fail port_buffers: 114 ports meet logic with no buffer or pad between
    fail rule/NBL.c: 42 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
    fail rule/NBL.d: 278 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
    fail rule/NW.b1: 278 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

The structure, crossings, equiv and rtl checks also failed, for entries that
the configuration lacked: the unread AHB inputs, the bridge's crossings, the
inserted scan, and ``ahb_rst_n`` marked as a synchronous reset. With those
entries added, all four pass on layout L4. Lock, design, size, placement,
grid, antenna, parasitics, corners, power, macros, coverage, routing, ir,
clocks, constrained, exceptions, bench, sdc, lvs and gatesim passed.

Diagnosis and fixes
===================

The setup miss came from router detours (a 443 fF wire behind an inverter
with a 1.39 ns slew) and the hold misses from SRAM inputs whose tap came out
later than planned. L2 buffered the ports in placement and repaired setup,
hold and limits on extracted wires after routing (margins 0.3 and 0.1 ns).
Its timing read::

    fail slew/func/slow_1p08V_125C: 119 pins over; worst g_error[0].u_gate.u_cell/SCE 1.805 ns (at most 1)
    fail hold/func/fast_1p32V_m40C: -0.024845 ns ... to g_record[0].u_lo.u_macro/A_DIN[54]; 1 of 15767 endpoints miss

The scan enable's tree lies under case analysis in both modes, so the repair
never saw its slews; L3 lets the repair see it free. The hold miss sat behind
the SRAM whose gate copy took its clock from a far tap, which L3 cures with a
buffer beside every gate copy. L3 met every slack with 100 pins still over
the slew limit, because the repair's quick extraction read those nets far
faster than sign-off. L4 aims the repair at 0.7 ns.

The DRC markers lie at the SRAMs' side and back edges, where cell rows come
within the 1 um side halo. The kit's well rules need 3.2 um of PWell there.

Before and after
================

The following table gives the figures of the four clean layouts, slow corner
and mode ``func`` unless named.

==========================  ===========  ===========  ===========  ===========
Figure                      L1b          L2           L3           L4
==========================  ===========  ===========  ===========  ===========
Router violations           0            0            0            0
Antenna violations          0            0            0            0
Setup WNS (sign-off)        -0.193 ns    0.013 ns     met          0.284 ns
Hold WNS (sign-off)         -0.055 ns    -0.025 ns    met          0.037 ns
Slew pins over 1 ns (slow)  187          119          100          46
Clocks group                passed       failed       not run      passed
Hold-buffer area            0.39%        0.56%        0.46%        0.46%
==========================  ===========  ===========  ===========  ===========

The power and IR-drop checks on L4 read::

    pass total: 53.48 mW on the run test=workload, mode func, corner typ_1p20V_25C
    pass drop/VDD: 0.27283 % (at most 3), 3.27 mV at clkbuf_0__001675_ (1372.08, 332.132)
    pass drop/VSS: 0.12767 % (at most 3), 1.53 mV at clkbuf_leaf_2_core_clk (1375.16, 442.562)

Not run on L2 to L4: the drc, lvs, gatesim and mutant checks. L4 had the
timing groups, the logic checks, power and IR drop.
