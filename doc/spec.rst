==========================================
Robust Image Aligner: Block Specification
==========================================

1 Design
========

The ``aligner`` block runs one iteration of robust inverse-compositional
alignment of a 2,048-pixel affine template against warped samples that the
warper streams in. It is one flat block in IHP SG13G2 with a core clock of
115 MHz and an AHB-Lite clock of 80 MHz.

In pass 1 the block takes one 12-bit sample a cycle, subtracts the stored
template sample, writes the error to the error banks and counts its magnitude
in a 512-bin histogram. The median of the histogram sets a robust scale. In
pass 2 the block rereads each pixel's error and its six steepest-descent
values, looks up a weight in a 64-entry programmable table and accumulates the
28 unique terms of the weighted Hessian, gradient and residual sum. A
sequential LDL solver then solves the regularized 6x6 system and returns the
parameter update to the warper. The warper applies the update before it
streams the next iteration, so iterations never overlap.

The ports, registers and reset behaviour are specified in the Interface
Specification. This document gives the function, the number formats, the
schedule, the clocking and the floorplan.

2 Units
=======

The block holds six units, a sequencer and the memory, clock-gate and
synchronizer wrappers, one module per file. They are listed in the following
table.

====================  ===============================  ==========================================================
Unit                  Module                           Function
====================  ===============================  ==========================================================
Error and histogram   ``err_hist``                     pass 1 error, error write, histogram update, bank clear
Median and scale      ``median_scale``                 histogram scan, median bin, scale, reciprocal of the scale
Weight                ``weight``                       weight index, weight table, weighted vector
Accumulator array     ``mac_array``, ``mac_cell``      ``MAC_CELLS`` multiply-accumulate cells, 28 accumulators
Solver                ``ldl_solver``                   exponent pass, regularized LDL solve, update register
AHB-Lite registers    ``ahb_regs``                     AHB-Lite slave, clock-domain bridge, register file
Sequencer             ``aligner_ctrl``                 template load, iteration phases, stream handshakes
====================  ===============================  ==========================================================

``MAC_CELLS`` is the one sizing parameter. It is chosen from 5, 6 and 7 after
the first synthesis (section 9). Pass 2 takes ``ceil(28/MAC_CELLS)`` cycles a
pixel.

3 Memories
==========

All memories are kit macros behind wrappers. Bit masks are tied high, BIST
inputs are inactive and ``A_DLY``/``B_DLY`` are tied high. The organization is
given in the following table.

===============================  =====  =========================  ======================================
Macro                            Count  Wrapper                    Contents
===============================  =====  =========================  ======================================
RM_IHPSG13_1P_512x64_c2_bm_bist  8      ``sram_sp_512x64``         pixel records, two banks a quarter
RM_IHPSG13_1P_512x16_c2_bm_bist  4      ``sram_sp_512x16``         pixel errors, one bank a quarter
RM_IHPSG13_2P_512x16_c2_bm_bist  2      ``sram_tp_512x16``         ping-pong histograms, 16-bit counts
===============================  =====  =========================  ======================================

Pixel ``p`` (0 to 2,047) lives in quarter ``p[10:9]`` at word ``p[8:0]``. Its
128-bit record is one template-load beat, laid out as in the following table.
The ``lo`` bank of a quarter holds record bits 63:0 and the ``hi`` bank bits
127:64.

===========  =====================================================
Bits         Field
===========  =====================================================
15:0         ``g0``, steepest-descent value 0, signed 16-bit
31:16        ``g1``
47:32        ``g2``
63:48        ``g3``
79:64        ``g4``
95:80        ``g5``
107:96       ``t``, template sample, unsigned 12-bit
127:108      reserved, stored and never read
===========  =====================================================

The error of pixel ``p`` is stored sign-extended to 16 bits in error bank
``p[10:9]`` at word ``p[8:0]``.

Iteration ``k`` (counted from 0 after a core reset) builds its histogram in
bank ``k mod 2`` and clears the other bank during its own pass 1. After a core
reset, bank 0 is cleared before the sample port becomes ready (512 cycles).

The slow-corner clock-to-output of every macro is 6.3 to 6.6 ns of the
8.695 ns period. Every read data pin therefore feeds a read register placed at
the macro with no logic in between, and selection between quarters happens in
the next cycle.

4 Datapath
==========

4.1 Number formats
------------------

Every value in the datapath is an integer. The formats are given in the
following table. ``Qm.n`` is signed two's complement with ``n`` fraction bits
and ``Um.n`` is unsigned.

==================  ========  ===============  =====================================================
Value               Bits      Format           Definition
==================  ========  ===============  =====================================================
sample ``s``        12        U12.0            ``smp_data``
template ``t``      12        U12.0            record bits 107:96
error ``e``         16        Q16.0            ``s - t``, range -4,095 to 4,095
bin ``b``           9         U9.0             ``|e| >> 3``
count               16        U16.0            histogram entry, at most 2,048
median bin ``m``    9         U9.0             lowest bin whose running count reaches 1,024
scale ``S``         16        U13.3            robust scale in LSB of the sample, see 4.3
reciprocal ``R``    24        U24.0            ``min(floor(2^24 / S), 2^24 - 1)``
weight index        6         U6.0             ``min((|e| * R) >> 18, 63)``
weight ``w``        16        U0.16            weight table entry
weighted value      16        Q16.0            ``wv[i] = (w * v[i]) >>> 16``
term product        32        Q32.0            ``wv[i] * v[j]``
accumulator         48        Q48.0            sum of term products over 2,048 pixels
solver word         40        Q40.0            accumulator units after the exponent shift
factor ``L``        32        Q8.24            LDL factor, saturated
pivot reciprocal    33        U33.0            ``floor(2^63 / M)``, ``M`` the normalized pivot
solution ``x``      40        Q16.24           parameter update inside the solver
``upd_param[i]``    24        Q8.16            ``sat24(x[i] >>> 8)``
``upd_scale``       16        U13.3            ``S``
``upd_residual``    16        U16.0            ``sat16(acc[27] >> 11)``
==================  ========  ===============  =====================================================

``>>>`` is an arithmetic shift (rounding toward minus infinity) and ``>>`` a
logical shift of a non-negative value. ``satN`` clamps to the range of an
N-bit signed value, and ``sat16`` of ``upd_residual`` clamps to 65,535.

4.2 Pass 1
----------

For each accepted sample of pixel ``p`` the block forms ``e = s - t`` and
writes it to the error bank. The bin ``b = |e| >> 3`` lies in 0 to 511 without
a clamp, since ``|e|`` is at most 4,095. The histogram entry of ``b`` in the
active bank is read on port A, registered, incremented and written on port B
two cycles later. The increment compares its bin with the writes of the two
preceding cycles, a bubble counting as no match, and takes the newer matching
result. A read that meets or precedes a write to its own bin is therefore
never used, and the two-port macro's undefined result for a read and a write
of one address in one cycle does no harm.

4.3 Median, scale and reciprocal
--------------------------------

The scan reads two bins a cycle from the active bank (ports A and B) in
ascending order and keeps the running count. The median bin ``m`` is the
lowest bin at which the running count reaches 1,024. Since exactly 2,048
errors are counted, ``m`` always exists.

The scale is the bin centre times 1.4826, in U13.3, with a floor::

    S_raw = ((8*m + 4) * 6073 + 256) >> 9
    S     = max(S_raw, SCALE_FLOOR, 1)

The constant 6073 is ``round(1.4826 * 4096)``. At ``m = 511`` the raw scale is
48,537, which fits 16 bits. The raw scale is at least 47 (bin 0), so the floor
acts only when it is set above 47. A ``SCALE_FLOOR`` of 0 acts as 1, so the
reciprocal never divides by zero.

The floor has acted when ``S_raw < max(SCALE_FLOOR, 1)``, which is the case
exactly when ``S`` differs from ``S_raw``. Revision 2 reports this in
``STATUS.floor_hit`` (Interface Specification, section 3.3), set when ``SCALE``
is written. It compares the scale with the raw scale at that cycle, since the
product that gives ``S_raw`` is held from the scale step until the next scan.

The reciprocal ``R = min(floor(2^24 / S), 2^24 - 1)`` is formed by restoring
division in at most 40 cycles.

4.4 Weight
----------

The weight index of a pixel is ``idx = min((|e| * R) >> 18, 63)``, which is
``floor(8 * |e| / S)`` up to the rounding of ``R``. Entry ``idx`` therefore
covers scaled residuals from ``idx/8`` to ``(idx+1)/8``, and entry 63 holds
every residual of 7.875 scales and more. A Huber knee at 1.345 falls in entry
10 and a Tukey limit at 4.685 in entry 37.

The weight ``w`` is the table entry in U0.16. With the vector
``v = (g0, g1, g2, g3, g4, g5, e)`` the weighted values are
``wv[i] = (w * v[i]) >>> 16``. Since ``w`` is below 1, every ``wv[i]`` fits
16 bits.

4.5 Accumulation
----------------

The 28 terms are ``wv[i] * v[j]`` for ``0 <= i <= j <= 6``, numbered in the
order ``(0,0), (0,1), ..., (0,6), (1,1), ..., (1,6), ..., (6,6)``. Term 27 is
the weighted residual sum ``(6,6)``, and terms ``(i,6)`` for ``i < 6`` form
the gradient ``b[i]``. Term number ``t(i,j)`` is
``i*7 - i*(i-1)/2 + (j - i)``.

Each accumulator is 48 bits and is cleared at the start of pass 2. Over 2,048
pixels a term is at most ``2^41`` in magnitude, so the accumulators never wrap.
Cell ``c`` adds term ``t = k*MAC_CELLS + c`` in cycle ``k`` of a pixel.

4.6 Solver
----------

The solver reads the accumulators over the array's registered 48-bit read
port, so no copy of them is kept.

**Exponent.** The exponent ``sh`` is the smallest value in 0 to 17 at which
every one of the 27 Hessian and gradient terms (term 27 excluded) satisfies
``-2^30 <= acc >>> sh < 2^30``. The solver words are then
``a[t] = acc[t] >>> sh``. ``LAMBDA`` and ``PIVOT_FLOOR`` are unsigned 32-bit values in
accumulator units and are shifted alike::

    lambda' = LAMBDA >> sh
    floor'  = PIVOT_FLOOR >> sh

The exponent therefore changes neither the solution nor the meaning of the two
registers, and the residual sum plays no part in it.

The exponent only shifts right, so a system whose largest term is far below
``2^30`` is solved with fewer significant bits (about 12 at ``2^16``). Real
images give words near ``2^30``.

**Matrix.** Entry ``(i, j)`` of ``H`` is ``a[t(min(i,j), max(i,j))]`` for
``i, j < 6``, and ``b[i] = a[t(i,6)]``.

**Factorization.** With ``A = H + lambda'*I`` the solver computes
``A = L*D*L^T`` column by column. ``mul(x, y, n)`` is the exact product of a
40-bit and a 34-bit signed value shifted right arithmetically by ``n``, which
is 24 or ``39 + q`` (8 to 46). Every running sum is saturated to 40 bits
after each step (``sat40``), and ``E[i][k]`` holds ``L[i][k]*D[k]``::

    for j in 0..5:
        T = A[j][j]
        for k in 0..j-1:  T = sat40(T - mul(E[j][k], L[j][k], 24))
        D[j] = T
        if D[j] <= floor': singular, stop
        q[j] = bitlength(D[j]) - 32            # -31 .. 7
        M    = D[j] >> q[j]  (or << -q[j])     # 2^31 <= M < 2^32
        r[j] = floor(2^63 / M)                 # 2^31 < r <= 2^32
        for i in j+1..5:
            T = A[i][j]
            for k in 0..j-1:  T = sat40(T - mul(E[i][k], L[j][k], 24))
            E[i][j] = T
            L[i][j] = sat32(mul(T, r[j], 39 + q[j]))

**Substitution.** With ``y = b``::

    for i in 0..5:
        for k in 0..i-1:  y[i] = sat40(y[i] - mul(y[k], L[i][k], 24))
    for i in 0..5:
        x[i] = sat40(mul(y[i], r[i], 39 + q[i]))
    for i in 5..0:
        for k in i+1..5:  x[i] = sat40(x[i] - mul(x[k], L[k][i], 24))

``x`` is in Q16.24 and the update is ``upd_param[i] = sat24(x[i] >>> 8)``.

**Singular system.** A pivot at or below ``floor'`` ends the solve. The update
is then sent with all six parameters zero, and ``STATUS.singular`` is set
until software clears it. ``upd_scale`` and ``upd_residual`` are sent as
usual.

**Residual.** ``upd_residual = min(acc[27] >> 11, 65535)``, the weighted mean
squared error of the 2,048 pixels. Term 27 is never negative, since
``wv[6]`` has the sign of ``e``. The word is read as unsigned, so a set bit 47
would saturate to 65,535.

The solve takes at most 600 cycles after the 28-cycle exponent pass. The
order of the products inside one running sum is binding, because each step
saturates. The order between running sums is free, so the solver may factor
row by row with identical results.

5 Sequencing
============

5.1 States
----------

The sequencer has the states given in the following table.

============  ==================================================================
State         Activity
============  ==================================================================
``CLEAR``     after a core reset, bank 0 of the histogram is cleared (512 cycles)
``IDLE``      ``tpl_ready`` high, waiting for a template beat or an iteration
``LOAD``      template beats are written until 2,048 have been accepted
``PASS1``     one sample a cycle, error write, histogram update, idle bank clear
``MEDIAN``    histogram scan, scale and reciprocal
``PASS2``     weight and accumulation, ``ceil(28/MAC_CELLS)`` cycles a pixel
``SOLVE``     exponent pass and LDL solve
``UPDATE``    ``upd_valid`` high until ``upd_ready``
============  ==================================================================

An iteration runs from the cycle in which its first sample is accepted to the
cycle in which its update is accepted, both counted. ``STATUS.busy`` rises in the cycle after
the edge that accepts the first sample and falls at the edge that accepts the
update. The accumulator read port passes to the solver on the same signal.

5.2 Iteration budget
--------------------

The budget at ``MAC_CELLS = 5``, with ``smp_valid`` and ``upd_ready`` held high,
is given in the following table.

=============================================  ======
Phase                                          Cycles
=============================================  ======
Pass 1, 2,048 samples and drain                2,056
Median scan, two bins a cycle, and scale       264
Reciprocal of the scale                        40
Pass 2, 2,048 x 6 and pipeline                 12,309
Exponent pass over the accumulators            28
Solve                                          600
Update handshake                               1
Total, against the limit of 15,500             15,298
=============================================  ======

The testbench prints ``FIGURE iteration_cycles N`` for the longest iteration of
its workload run, which sign-off reads as ``bench_iteration_cycles``.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The clocks are given in the following table. They are asynchronous to each
other.

============  ===========  ========  ==========================================
Clock         Frequency    Period    Domain
============  ===========  ========  ==========================================
``core_clk``  115 MHz      8.695 ns  datapath, memories, sequencer, core half
``ahb_clk``   80 MHz       12.5 ns   AHB-Lite slave and the bridge's AHB half
============  ===========  ========  ==========================================

The setup uncertainty is 250 ps and the hold uncertainty 40 ps. In the scan
shift mode both clocks run at 25 MHz (40 ns).

The core clock tree feeds the macro clock pins from an early tap, so that the
macros are clocked about 0.5 ns (slow corner) ahead of the mean register
arrival. This gives the read paths 0.5 ns and takes the same amount from the
setup of the macro inputs, whose hold margin it adds to. At the fast corner
the advance is only about 0.25 ns, so the macro inputs still need one or two
delay cells each. The advance is one setting of the flow (``macro_advance``
in ``flow/setup.tcl``), read by the tap step, the routed retap step and the
project's advance check; the 130 MHz grade (section 12) has its own entry.

6.2 Clock gates
---------------

Clock gates use the kit's ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper,
with ``scan_en`` on the test enable. There is one gate for each pixel-record
quarter, each error bank, each histogram bank and each MAC cell.

With ``scan_en`` high every gate passes every edge. With ``scan_en`` low a gate
passes an edge only for work of its own unit, which is an access to its
memory, the load of the memory's read register or an update of the MAC cell's
accumulators, and it is closed in every other cycle. A read takes two edges,
one at the macro and one at its read register. The operations in which each
gate may pass edges are given in the following table. Quarter ``q`` holds the
pixels with ``p[10:9] = q``, and iteration ``k`` builds its histogram in bank
``k mod 2`` (section 3).

==========================  ==================================================  ========================
Gate                        Operations with edges                               Edges
==========================  ==================================================  ========================
Record quarter ``q``        template load, pass 1 and pass 2, pixels of ``q``   1 a write, 2 a read
Error bank ``q``            pass 1 and pass 2, pixels of ``q``                  1 a write, 2 a read
Histogram bank ``k mod 2``  pass 1 and the median scan                          3 a sample, 2 a bin pair
Other histogram bank        pass 1, its clear from the first sample             1 a word, 512 in all
Histogram bank 0            core reset and ``CLEAR``, its clear                 1 a cycle
MAC cells                   pass 2, from the accumulator clear to the last sum  1 a cycle
==========================  ==================================================  ========================

Every gate is closed in ``IDLE``, ``SOLVE`` and ``UPDATE``, and all but
histogram bank 0 are closed during a core reset and in ``CLEAR``. The clear
of bank 0 starts with the core reset and stays at word 0 until the reset is
released, so that gate also runs while ``core_rst_n`` is asserted.

The edges of the accesses of a template beat or a sample come within eight
cycles of its transfer, which is the drain of pass 1 in section 5.2. The
clear of the other histogram bank takes the 512 cycles that follow the first
sample. The median scan reads 512 bins at two a cycle, so the MAC cells stay
closed for at least 256 cycles after the last sample. Pass 2 reads the pixels
in ascending order, one every ``ceil(28/MAC_CELLS)`` cycles from the
accumulator clear, and its last edge comes within the pass 2 budget of
section 5.2 after that clear.

Synthesis also turns the enables of registers into clock gates of the same
cell, so that a register that holds its value gets no clock edge. The rule is
the following.

* Gates are chosen from the structure of the enables alone. No activity is
  read, because the workload that would supply it also measures the power.
* At most 8 register bits stand behind one gate, the fanout limit of the
  library, and the layout puts a ``sg13g2_buf_4`` between a gate and its
  registers wherever the tree builder leaves the gate's net without a tree.
  At least 3 bits share a gate, since a gate and its buffer (45.4 um2) cost
  more than the multiplexers of two bits (36.3 um2).
* An enable on a path that synthesis reads as late keeps its multiplexer.
* The two reset synchronizers, the request, acknowledge and core-up
  synchronizers, every register of the AHB-to-core bridge, and the registers
  that the revision 2 metal patch finds by their input cones or loads
  (``singular`` of the register file, ``hrdata`` and ``scale_work``;
  ``hold_rdata`` lies in the bridge) keep their multiplexers.
* The test pin of every gate is on ``scan_en``, as for the gates of the RTL,
  so that scan shift clocks every register. The layout connects the test
  pins of the gates that synthesis makes after the scan swap, and
  ``make gate-test-pins`` fails on any gate whose test pin is on another net.

The netlist of release 1.3 (``scripts/gated_registers.py`` on the synthesized
netlist) holds 640 clock gates: the 15 of the RTL and 625 on register
enables, 531 of them with 8 bits and the rest with 3 to 7. Of the 5,040
enable registers, 4,842 stand behind a gate, as given in the following table.

==================  =====  ========  ===================  ===================  ==============
Unit                Bits   Enables   Behind a gate on     Behind a gate of     Enable without
                                     an enable            the RTL              a gate
==================  =====  ========  ===================  ===================  ==============
``u_solver``        2,347  1,598     1,586                0                    12
``u_mac_array``     1,998  1,396     1,395                593                  1
``u_weight``        1,653  1,488     1,488                0                    0
``g_record``        432    0         0                    432                  0
``u_ahb_regs``      269    255       96                   0                    159
``u_median_scale``  229    165       147                  0                    18
``u_ctrl``          213    68        62                   0                    6
``u_err_hist``      192    70        68                   0                    2
``g_error``         64     0         0                    64                   0
``g_hist``          64     0         0                    64                   0
top and reset       12     0         0                    0                    0
Total               7,473  5,040     4,842                1,153                198
==================  =====  ========  ===================  ===================  ==============

The MAC cells' accumulators stand behind both kinds: the gate of the cell and,
after it, a gate on the accumulator's enable. Of the 198 enable bits without
a gate, 126 are the bridge, ``hrdata``, ``singular`` and ``scale_work``
named above; 41 are the AHB half's holding registers (``hold_address``,
``hold_wdata``, ``hold_write``), whose paths into the core carry timing
exceptions (section 8), which keep a multiplexer; the other 31 are state and
flag registers of 1 to 3 bits (sets too small for a gate, or enables that
synthesis reads as late).

The structure behind the gates differs by database. In A0, A1 and B (and
in release 1.4's grade) the tree builder gives every gated net a tree of
its own. The 130 MHz grade of release 1.5 takes the following rule instead,
chosen from the netlist and the placement alone; the workload only scores
the result (``flow/gate_structure.tcl``, run R36):

* Gates that synthesis made on one enable net and one clock net are merged
  where one gate can drive what is behind them, since each gate's clock
  input is a sink of the tree above, which switches every cycle. Of the
  625 such gates, 606 share their enable and clock with at least one other
  (211 pairs of nets); 137 are removed, leaving 503 gates besides the 14 SRAM
  gate copies.
* Each gate stands at the centre of the clock pins that it drives. The
  placer leaves a gate near its enable logic, up to 1.8 mm from its
  registers.
* Behind a gate on register enables, the registers are split at the median
  of the longer side of their bounding box into sets of at most 8 (the
  library's fanout limit) within 120 um, each under one buffer at its
  centre: ``sg13g2_buf_2`` up to 45 fF of load, ``sg13g2_buf_4`` up to
  100 fF. The gate drives up to 8 such buffers within 45 fF, and drives 8
  registers or fewer itself within 25 fF. Every register then sits one
  buffer or none behind its gate. A gate whose registers lie too far apart
  for one buffer (up to 1,174 um in the grade) gets the tree builder's tree.
* The gates of the RTL, whose loads include other gates or up to 150
  registers, get the builder's trees, built after the trees behind the
  gates on enables and before the tree above all gates, so that each tree
  is balanced with the delay behind its loads counted in.
* The routed balance delays an early gated branch behind its gate, where
  the buffer switches only while the gate is open.

The clock-pin slew stays within about 0.2 ns at the slow corner, about 0.13
ns at typical against the 150 ps limit.

6.3 Resets
----------

``core_rst_n`` asserts asynchronously and releases through a two-flop reset
synchronizer on ``core_clk``. ``ahb_rst_n`` must be released synchronously to
``ahb_clk``, as AHB requires, and resets the AHB-domain registers directly, so
that an access in the first cycle after the release is taken. Its recovery and
removal are timed at the port. ``test_mode`` routes ``core_rst_n`` past its
synchronizer.

The bridge, the effect of each reset alone and each reset's minimum length are
specified in the Interface Specification, section 5.

6.4 Modes
---------

The sign-off modes are given in the following table.

=========  ============  ======================================  ==========
Mode       Clocks        Case analysis                           Purpose
=========  ============  ======================================  ==========
``func``   115 / 80 MHz  ``test_mode`` = 0, ``scan_en`` = 0      mission
``shift``  25 / 25 MHz   ``test_mode`` = 1, ``scan_en`` = 1      scan shift
=========  ============  ======================================  ==========

Full scan uses eight chains. Chains 0 to 6 are on ``core_clk`` and chain 7 on
``ahb_clk``. No chain mixes clocks or ends on a synchronizer's first stage.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a landscape rectangle of about 1.5:1. The starting utilization
is the standard-cell area of the netlist that enters placement (scan flops in,
no tree, tie or repair buffers, no spare cells) over the core area less the
macro footprints, and it must be at least 56%. The core therefore holds at
most::

    A_core = A_macro + A_std / 0.56
    A_macro = 8 * 784.48 * 191.34 + 4 * 236.8 * 191.34 + 2 * 402.61 * 219.77
            = 1,559,020 um2
    A_std   = 798,469 um2 (netlist with clock gates on register enables,
              release 1.3, RTL 64c40d6)
    A_core <= 2,984,856 um2

The core is built from 0.48 um sites and 3.78 um rows. A 1.5:1 core of that
area is 1,410.64 um high, which is 373 rows to the nearest row (1,409.94 um),
and the width is then rounded down to 4,410 sites. The flow does not size the
outline from the netlist: ``flow/setup.tcl`` holds these numbers, and the
floorplan step stops if the netlist fills less than 56% of it. The margins of
10.08 um and 11.34 um carry the power ring. The figures, as the floorplan
step and sign-off's placement check measure them (run R27), are given in the
following table.

==========================  ======================  ==========================
Figure                      Value                   Limit
==========================  ======================  ==========================
Core                        2,116.80 x 1,409.94 um  sites and rows
Core area                   2,984,561 um2
Die                         2,136.96 x 1,432.62 um
Die area                    3,061,452 um2           at most 3,170,000 um2
Die aspect ratio            1.492                   1.45 to 1.55
Starting utilization        56.01%                  at least 56.0%
==========================  ======================  ==========================

Release 1.2 used the outline frozen at RTL freeze for the netlist without
gates on register enables (A_std 858,353 um2): core 2,152.32 x 1,436.40 um
(380 rows of 4,484 sites), die 2,172.48 x 1,459.08 um and 3,169,822 um2, as
its layout measures. The gated netlist would fill that core to 52.1%, below
the floor of 56%, so the outline was derived again by the same rule. The die
is 108,370 um2 (3.4%) smaller.

7.2 Bands
---------

Macros are placed in R0, MX, MY or R180, never turned, so that their vertical
Metal4 supply pins cross the horizontal Metal5 straps. Each macro faces its pin
edge to a logic channel. Every low half of a record lies west and every high
half east, so that each arm of a channel takes one half of the record write
data. The bands, from north to south, are given in the following table. The
channels share what the macro rows leave in the proportions 0.37, 0.38 and
0.25, which follow the nets that cross the spine's edge in each channel.

=====  ===========  ===================================================================
Band   Height (um)  Contents
=====  ===========  ===================================================================
R0     219.77       error banks 0 and 1 and histogram 0 west, histogram 1 and error banks
                    2 and 3 east, pins south, a gap at the centre for the AHB pins
C0     rest         ``err_hist``, ``median_scale``, ``ahb_regs``, error and histogram reads
R1     191.34       pixel records of quarter 0, pins north
R2     191.34       quarter 1, low half west and high half east, pins south
C1     rest         read registers of quarters 1 and 2, MAC cells
R3     191.34       quarter 2, low half west and high half east, pins north
R4     191.34       quarter 3, pins south
C2     rest         quarter 3 read registers, template load entry, weight table
=====  ===========  ===================================================================

A central spine splits the pixel-record rows and joins the three channels. It
holds the weight datapath, one MAC cell, the array's read port and the solver.
Each region (spine, each channel and the R0 gap) is budgeted at no more than
65% starting density.

7.3 Pins and layers
-------------------

The warper ports and ``core_clk`` are on the west edge, the template load on
the south edge, the AHB-Lite slave on the north edge and the test ports on the
east edge. Signals use Metal1 to Metal5. The block grid uses Metal1 followpins,
horizontal Metal5 straps over the macros and vertical TopMetal1 straps,
which are the block's supply pins. Metal5 over the cells is left to signals. TopMetal2 is left to the chip. Static IR
drop is at most 3% on each rail.

7.4 Spare cells
---------------

The base holds spare cells, so that a late change can be made in the metal
layers alone. The likely late change is a register-level fix: a new status
or control bit, a changed constant in a read value, or a compare of two
existing values. Such a fix needs a flip-flop with reset, a few gates of
decode, XOR gates for compares and constants, a multiplexer for a select,
buffers to drive a longer wire, and diodes for the antenna ratio of a new
net. The spares are grouped in clusters, and the contents of each kind of
cluster are given in the following table.

=================  ========  ======  =====  ===================================
Cell               Standard  Status  AHB    Use
=================  ========  ======  =====  ===================================
``inv_1``          4         8       6      polarity
``nand2_1``        4         16      6      decode, compare tree
``nor2_1``         4         12      6      decode, compare tree
``a21oi_1``        2         4       4      AND-OR of a set and a hold term
``o21ai_1``        2         4       4      OR-AND of a clear and a hold term
``xor2_1``         2         20      4      compare, changed constant
``mux2_1``         2         2       2      select
``buf_2``          2         2       2      local drive
``buf_8``          1         1       1      long wire
``sdfrbpq_1``      2         2       4      register with reset, on a chain
``antennanp``      4         8       6      antenna ratio of a new net
``tielo/tiehi``    7         18      9      spare inputs, at most 8 loads each
=================  ========  ======  =====  ===================================

Each standard cluster lies at one point of a grid over the logic regions:
six points along each channel (C0, C1, C2) at a sixth of its length, two in
each half of the spine, one in the R0 gap and one beside the update ports
in C1 west. The status cluster lies at the centroid of the scale registers
and the ``singular`` register, and the AHB cluster at the centroid of the
``hrdata`` registers. Both are sized for the revision 2 patch, which needs
16 XOR gates, 12 NAND gates, 7 NOR gates, 4 inverters, an OR-AND gate and a
flip-flop in the status cluster, and 2 inverters, a NAND, a NOR and an AND-OR
gate in the AHB cluster.

Spare gate inputs are tied to the tie cells of their own cluster and their
outputs are left open. Each spare flip-flop is clocked from an ungated leaf
of the core clock tree (two AHB cluster flops from the AHB clock tree) and
is stitched into the scan chain of its region, with its data input tied low
and its reset tied inactive, so that a change rewires only those two pins.
The chains stay balanced (1,062 or 1,063 flops on chains 0 to 6, 90 on chain
7). Antenna diodes are left unconnected until a changed net needs one.

The base holds 1,018 spare cells (54 flip-flops) in 26 clusters, 11,837 um2
or 1.4% of the standard-cell area. With them the starting utilization is
56.78% (56.01% without), and every region stays at or below 65% starting
density.

8 Timing structure
==================

Two loops are fixed at one cycle: the histogram increment with same-bin
forwarding, and each accumulator's 48-bit add of a registered product. Every
data port is registered inside the block. The handshake inputs (``smp_valid``,
``tpl_valid``, ``upd_ready``) feed the handshake logic directly, so a transfer
completes in the cycle in which valid and ready are both high.

The port budgets are 3.1 ns for the warper ports, 3.75 ns for the template load
and 6.25 ns of the 12.5 ns period for AHB-Lite, counted from the mean clock
arrival at the registers. Hold buffers are expected on scan paths and on the
macro data inputs and must stay below 10% of the cell area.

The ports outside the three interfaces have the budgets given in the following
table, counted the same way.

==========================  =====  ===========  ===========================================================
Port                        Mode   Budget (ns)  Reason
==========================  =====  ===========  ===========================================================
``ahb_rst_n``               func   6.25         released synchronously to ``ahb_clk``, timed as an AHB input
``core_rst_n``              func   8.695        asynchronous, bounded to one core period into its synchronizer
``scan_in``, ``scan_out``   both   2.0          the tester's budget, set from the 8.695 ns core period
every port                  shift  2.0          the tester's budget in scan shift
==========================  =====  ===========  ===========================================================

Pin halos of 6 um and gaps of 3.78 um between macro back edges are kept out of
placement, which leaves about 1.38 mm2 for cells. The 65% region budget
applies to the netlist that enters placement. Timing repair adds about 10
points to every region.

9 Sizing
========

``MAC_CELLS`` is set once, after the first synthesis, to the value of 5, 6 or 7
whose cell count comes nearest 32,000. Below 5 an iteration cannot meet
15,500 cycles, and 8 runs at the rate of 7. If 5 is already above 32,000, it
stays at 5 and the planned size is corrected.

The first synthesis gave 47,944 cells at 5, and the frozen RTL gave 48,527
cells (7,473 registers) without clock gates on register enables and gives
40,292 with them (release 1.3, section 6.2), so ``MAC_CELLS`` is 5, the smallest count that meets
15,500 cycles, and the planned size is corrected to about 40,300 cells. The
requirements' figure of about 32,000 was an estimate made before trial
synthesis. The cell count in the sign-off limits (64,000) is a ceiling for the
size check, which judges the synthesized cells against 1.5 times it, and not
the plan. The choice is recorded in runs/ (run R01).

10 B-Stepping
=============

The B-stepping is an ECO on the routed A-stepping database. Its sign-off
rules follow fast-corner correlation on the previous camera SoC, and they
raise the hold uncertainty and lower the data transition limit. The
A-stepping tapes out on the rules of sections 6 and 8, so both databases are
delivered. The RTL, the constraint files and the flow scripts of the
A-stepping are unchanged, and make rebuilds the A database exactly.

Three databases are built, in the order of the following table.

========  =========  ================================================================
Database  Revision   Made from
========  =========  ================================================================
A0        1          the frozen RTL (64c40d6) by the flow, with the spare cells of 7.4
A1        2          A0, by the metal-only change of section 11
B         2          A1, by the hold and transition ECO of this section
========  =========  ================================================================

A0 replaces the release 1.1 layout (L19) as the A-stepping base, which is
valid because L19 has not been taped out. Commit 0156a69 still rebuilds
release 1.1. A1 is the A-stepping that is delivered. Before the change runs,
make compares the rebuilt A0 with a committed checksum of the signed-off A0
(``eco/base.sha256``), since the frozen checks of A1 start from whatever
base the same run built.

10.1 Targets
------------

The targets of the B-stepping are given in the following table, beside those
of the A-stepping.

===========================  ============  ============
Target                       A-stepping    B-stepping
===========================  ============  ============
Setup uncertainty            250 ps        250 ps
Hold uncertainty             40 ps         60 ps
Data transition limit        1.0 ns        0.75 ns
Hold-buffer area, of cells   10%           10%
Instances moved by the ECO   none          2% at most
===========================  ============  ============

Setup must pass at the slow corner. Hold must pass at the slow, typical and
fast corners in modes ``func`` and ``shift``, and no pin may be over the
transition limit at any corner in either mode.

10.2 Constraints
----------------

Both steppings read the same constraint files. The Tcl variable ``stepping``,
or else the environment variable ``STEPPING``, selects the hold uncertainty
and the transition limit of 10.1, and is ``A`` when neither is set. Every
other constraint is the same in both steppings.

10.3 Frozen design
------------------

The clock tree (its cells, places and sinks), the macros, the pins, the power
grid and the outline of the A database are kept. The ECO may add and resize
cells and may move at most 2% of the A database's instances. Only changed
cells are placed, and only their nets are routed again, after which antenna
repair and fill are repeated. The ECO netlist must be proved equivalent to
the RTL, and the B database is signed off on a configuration of its own,
with the limits of 10.1 and a frozen table whose start is the A database.

10.4 Repair margins
-------------------

The ECO decides on sign-off's extraction with the capacitance scaled for each
corner. Its own extraction reads about 2% more wire capacitance than
sign-off's, and its setup slack lies within 0.08 ns of sign-off's, so it aims
at 0.675 ns of transition (10% under the limit) and at 25 ps of hold slack.
Input port paths are the exception. Their budgets count from a reference
register near the mean clock arrival, and the layout tool picks a different
one from sign-off's, so the ECO reads their hold up to 73 ps better at the
fast corner than sign-off does.

A net that crosses a record band has no vertical routing layer over the
macros and is routed round through the spine, at up to six times the length
of its pin box. Repeaters for such a net are placed along its routed path
every 700 um, off the macros, rather than along its pin box.

11 Metal-Only Change
====================

Revision 2 (Interface Specification, section 3.4) is made on the routed A0
through the metal layers alone. The RTL change is a patch in ``eco/`` that
make applies to a copy of the sources, so that the frozen RTL still rebuilds
A0. The revision 2 copy is resynthesized only as the reference of the
equivalence check and of the testbench.

11.1 Patch
----------

The patch is a difference on the routed netlist that reuses its existing
nets. ``scripts/metal_patch.py`` finds each reused net by its function on
random simulation of the netlist (the 16 raw scale bits, the ``STATUS`` read
select, the one to three terms of the write that clears ``singular``, the pin
at which ``hold_rdata[4]`` loads bit 4 of the read data, and the load of
``ID`` into ``hrdata``), builds the patch from the cells of the spare mix and
maps each gate onto the nearest free spare of its cluster. The read data pin
is the one, nearest the register, at which a set term joined by simulation
sets the register's next state where it loads and leaves it where it holds;
every input pin of the register's cone is tried. A reused net whose driver
has drive 1 and lies more than 150 um from the spare that it feeds reaches
that spare through a spare ``buf_2`` taken nearest the driver, since such a
branch broke the slew limit (1.16 ns on the first patch of the release 1.3
base). The generator simulates the patched next states of ``floor_hit``,
``hold_rdata[4]`` and ``hrdata[1:0]`` against their revision 2 functions
before it writes ``eco/metal_patch.tcl``. On the release 1.3 base the patch
holds 47 gates and one flip-flop, given in the following table.

===================================  =====  =========================================
Function                             Gates  Cells
===================================  =====  =========================================
scale against raw scale              32     16 XOR2, 15 NAND2 and NOR2, 1 inverter
``floor_hit`` set, clear and hold    5      3 NAND2, 1 inverter, 1 OAI21
``floor_hit``                        1      spare flip-flop, reset from the core reset
``STATUS`` bit 4 read                2      1 inverter, 1 AOI21
``ID`` bits 1:0                      4      2 inverters, 1 NOR2, 1 NAND2
drive of long branches               4      4 BUF2 (status, C0 and R0 gap clusters)
===================================  =====  =========================================

On the release 1.2 base the generator made 45 gates and one flip-flop (the
clear of ``singular`` then had three terms and no branch needed a buffer).

11.2 Routing
------------

Only the nets whose pins changed are routed, on Metal2 and Metal3 for new
nets and nets that lost a pin. No cell is added, removed, moved or resized,
fill included, and the stage fails if one is. An antenna violation is mended
by a spare diode of a nearby cluster or by the router's layer choice, never
by a new cell. The frozen check of A1 keeps the base layers (every cell and
fill cell in its place), the pins, the pin order, the outline and the
TopMetal1 and TopVia1 masks.

The router reroutes every net that gains a pin as a whole and moves
neighbouring wires aside, so the metal and via masks from Metal1 to Metal5
change. The base layers, TopVia1 and TopMetal1 do not.


12 130 MHz Speed Grade
======================

The 130 MHz grade serves an SoC whose sensor runs at a 65 MHz pixel clock:
the block then runs at twice that clock, shared with the warper. It is the
revision 2 function of A1 and B, built anew as a full-layer database in the
outline of release 1.3, and it is told apart from the 115 MHz parts by the
chip's part number, not by a register (``ID`` and ``STATUS`` are those of
revision 2). ``make grade`` builds it in ``build/aligner_130`` and
``signoff/aligner_130.toml`` signs it off. A0, A1 and B stay as released:
their DEFs and netlists must equal the committed checksums
(``eco/base.sha256``, ``eco/rev2.sha256``, ``eco/eco.sha256``).

12.1 Clocks and rules
---------------------

The grade's clocks are given in the following table. Its rules are the
B-stepping's (section 10.1): setup uncertainty 250 ps, hold uncertainty
60 ps, data transition limit 0.75 ns and the 5% derate of section 8. Setup
must pass at the slow corner and hold at the slow, typical and fast
corners, in modes ``func`` and ``shift``.

============  ===========  ========  ===========  ========================
Clock         Frequency    Period    Shift mode   Uncertainty setup / hold
============  ===========  ========  ===========  ========================
``core_clk``  130 MHz      7.692 ns  40 ns        250 ps / 60 ps
``ahb_clk``   80 MHz       12.5 ns   40 ns        250 ps / 60 ps
============  ===========  ========  ===========  ========================

The port budgets stay in ns as in section 8, since the neighbours'
clock-to-output times and wires do not shrink with the period: ``smp_*``
and ``upd_*`` 3.1 ns, ``tpl_*`` 3.75 ns, ``h*`` and ``ahb_rst_n`` 6.25 ns,
the scan ports 2.0 ns. The constraint files are those of the other
databases; the variable ``grade`` (or ``GRADE`` in the flow) selects the
core period, and ``stepping`` = ``B`` the hold uncertainty and the
transition limit. An iteration takes 15,075 cycles (goal 15,500), which is
116 us at 130 MHz.

12.2 Netlist and placement
--------------------------

Synthesis at 7.692 ns with the clock gating rule of section 6.2 gives
40,683 cells (40,422 for revision 2 at 115 MHz), 7,474 registers and 640
clock gates, 625 of them on register enables. The outline, the pins, the
macro places, the power grid and the spare clusters are those of release
1.3 (section 7). The netlist fills the core to 56.20% at start (57.03% with
the spare cells). The regions' densities at start are given in the
following table against the region budget of 65%.

=========  =======  =======================================
Region     Density  Budget
=========  =======  =======================================
spine      64.0%    met
C0         57.3%    met
C1         58.8%    met
C2         59.4%    met
R0 gap     65.7%    missed by 0.7 points (A0: 64.3%)
=========  =======  =======================================

A placement target of 0.64 in place of 0.65 left the R0 gap at 65.7% and
the worst setup slack at placement at -2.619 ns, so it was taken back. Its
log (run R32, read again in release 1.5) shows why the target cannot lower
the gap: the placer's timing-driven repair adds 12.4% of cell area and then
raises the target to the least feasible density (0.694 with 0.64, 0.695 with 0.65),
so both placements were made at the same density. The gap's density at
start follows from the cells that the region holds, not from the target.
The 0.64 run's timing-driven rounds then took another path (worst slack
-5.4 ns and a total of -269 ns at the second round, against -0.47 and
-6.1 ns with 0.65) and did not recover it. Release 1.5 does not place the
grade again: its placement is release 1.4's, and the clock network, built
after placement, frees nothing in the gap at start.

Each SRAM read register stands under its data output pin. The floorplan's
strip of three rows along each macro's pin edge keeps the read registers at
their macro (section 7), but within the strip the placer drew each towards
its loads, and on the 784 um wide record banks a register stood up to
755 um from its pin. In the grade the flow moves each read register after
global placement to the x of its pin (``flow/read_registers.tcl``), removes
the buffers that the long wire had needed, and lets detailed placement
legalize it. On the routed grade a read register's data pin lies 8.6 to
32.3 um from its SRAM data output pin (median 16.1 um, 90% within 19.9 um),
of which 6 um is the macro's pin halo, and its horizontal offset from the
pin is at most 22.9 um (median 5.8 um). A0 keeps its placement, since the
setting is the grade's alone.

.. image:: aligner_130_layout.png
   :width: 480

The picture shows the routed grade: the macros, pins and channels of
release 1.3, with the grade's own cells and wires.

12.3 SRAM clock advance
-----------------------

The advance is the setting ``macro_advance`` of ``flow/setup.tcl`` (section
6.1). It is set from the read paths' need, capped by the slack of the SRAM
enables and of the enables of the 14 SRAM gate copies. The figures that
decide it are given in the following table, in ns of setup slack at the
slow corner, mode ``func`` (``scripts/sram_paths.tcl``).

============================  =====================  ======================
Paths                         Placement, no advance  Routed grade, 0.5 ns
============================  =====================  ======================
read data into registers      +0.215                 +0.466
``A_MEN``                     +3.006                 +2.777
``A_WEN``                     +3.106                 +2.971
``A_REN``                     +3.997                 +3.647
address                       +3.668                 +2.983
write data                    +1.587                 +1.375
SRAM clock gate enables       +3.830 (10 gates)      +1.497 (14 gate copies)
============================  =====================  ======================

With the read registers under their pins the read paths meet 7.692 ns at
placement with no advance at all. The grade therefore keeps A0's advance of
0.5 ns: it leaves the read paths above the path that limits the grade
(the solver's, section 12.4), and every enable keeps more than 1.3 ns. A
larger advance would give the read paths slack that nothing needs and take
the same amount from the enables and from the read registers' hold
margin. The plan's 0.65 ns was derived for read registers up to 755 um
from their pins. On the routed grade the taps stand 0.457 to 0.549 ns ahead
of the mean register arrival after the tree and the routed retap keeps them
within its band; the read registers keep at least +1.925 ns of hold at the
fast corner.

The kit's slow Liberty of the 512x64 macro gives negative setup times on
the address (-1.268 to -0.073 ns) and on the write data and bit mask
(-1.102 to -0.308 ns); the enables bind, with up to 0.974 ns on ``A_MEN``,
0.970 ns on ``A_WEN`` and 0.646 ns on ``A_REN``. In release 1.4, of the 640
synthesized gates the tree builder gave 637 a tree, and 3 got one
``sg13g2_buf_4`` (section 6.2); release 1.5 takes the rule of section 6.2
for the grade (section 12.5). The 14 SRAM gate copies hang on delay chains that the tap
step tunes and the routed retap step tunes again; no other step of the flow
changes the tree behind them. The die goal of the locked limits is 3,062,000
um2 for every database, the outline of release 1.3 being 3,061,452 um2.

12.4 Timing
-----------

The grade's figures are given in the run records (``runs/``) and in README
section 2. The path that limits setup at the slow corner runs in the
solver, from ``x_operand`` to ``slice_1``, as at 115 MHz.

12.5 Clock network
------------------

Release 1.5 rebuilds the grade's clock network for power with the rule of
section 6.2, behind the grade's tree method (``tree_method`` = ``gate`` in
``flow/setup.tcl``); A0, A1 and B keep the builder's trees of release 1.3
byte for byte. The placement is release 1.4's. The figures of the routed
grade are given in the following table beside those of release 1.4 (runs
R35 and R37; power at typical on the workload at 130 MHz, the clock network
as the walk of ``scripts/tree_split.tcl`` finds it).

=======================================  ==========================  ==========================
Figure                                   Release 1.4                 Release 1.5
=======================================  ==========================  ==========================
workload power                           39.11 mW                    35.45 mW
clock network                            14.90 mW                    11.39 mW
  top tree, every cycle                  8.06 mW, 852 buffers        6.15 mW, 718 buffers
  behind the gates                       4.49 mW, 3,234 buffers      3.28 mW, 1,744 buffers
  clock gates                            1.64 mW, 640                1.24 mW, 503
  SRAM tap chains and gate copies        0.51 mW                     0.51 mW
clock network buffers, wire              4,164, 292,611 um           2,543, 268,480 um
levels from the port to a register       10 to 15                    11 to 15
register insertion, slow                 2.593 to 2.744 ns           2.724 to 2.876 ns
register insertion, fast                 1.050 to 1.200 ns           1.118 to 1.262 ns
register skew, slow / fast               0.151 / 0.150 ns            0.152 / 0.145 ns
routed balance buffers (top / behind)    298 / 208                   178 / 398
hold buffers                             719 (0.74% of cell area)    989 (1.02%)
=======================================  ==========================  ==========================

The top tree switches every cycle: it runs from the port to the 1,443
ungated registers and the clock inputs of the gates (335 of them in the top
tree itself, the 168 accumulator gates on the MAC cells' gates). Behind
the gates the cells switch only in the cycles that each gate passes. The
SRAM advance stays at 0.5 ns (0.473 to 0.575 ns on the routed grade); the
tap step found taps early enough in every trial of run R36, the lowest mean
register insertion at the clock stage among them being 2.408 ns.

The solver's limiting paths keep their skew: they are captured 0.255 to
0.299 ns earlier than they are launched (release 1.4: 0.236 ns), both ends
being ungated registers in the top tree. The path that limits setup is now
the clock gating check of the fifth MAC cell's gate (+0.344 ns from
``u_ctrl.mac_clear``), since the gate moved from its enable logic to the
centre of its registers; the solver's worst path follows at +0.402 ns.
