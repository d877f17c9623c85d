===================================================
Robust Image Aligner: Interface Specification
===================================================

1 Ports
=======

The ports of ``aligner`` are given in the following table. Every data port is
registered inside the block. The handshake inputs ``smp_valid``,
``tpl_valid`` and ``upd_ready`` feed the handshake logic directly, and every
ready and valid output comes from a register.

==================  ====  =========  ========  ======================================================
Port                Dir   Width      Edge      Description
==================  ====  =========  ========  ======================================================
``core_clk``        in    1          west      core clock, 115 MHz
``core_rst_n``      in    1          west      core reset, active low, asynchronous assertion
``smp_valid``       in    1          west      sample valid
``smp_ready``       out   1          west      sample ready
``smp_data``        in    12         west      warped sample, unsigned
``upd_valid``       out   1          west      update valid
``upd_ready``       in    1          west      update ready
``upd_param``       out   144        west      six parameters, ``i`` at bits ``24*i+23:24*i``, Q8.16
``upd_scale``       out   16         west      robust scale, U13.3
``upd_residual``    out   16         west      weighted mean squared error, saturated
``tpl_valid``       in    1          south     template beat valid
``tpl_ready``       out   1          south     template beat ready
``tpl_data``        in    128        south     one pixel record, laid out as in the Block Specification, section 3
``ahb_clk``         in    1          north     AHB clock, 80 MHz, asynchronous to ``core_clk``
``ahb_rst_n``       in    1          north     AHB reset, active low, released synchronously to ``ahb_clk``
``hsel``            in    1          north     slave select
``haddr``           in    12         north     byte address
``htrans``          in    2          north     transfer type
``hwrite``          in    1          north     write
``hsize``           in    3          north     transfer size, only 32-bit (``010``) is accepted
``hburst``          in    3          north     not used
``hprot``           in    4          north     not used
``hmastlock``       in    1          north     not used
``hready``          in    1          north     bus ready
``hwdata``          in    32         north     write data
``hreadyout``       out   1          north     slave ready
``hresp``           out   1          north     slave response, 1 for ERROR
``hrdata``          out   32         north     read data
``test_mode``       in    1          east      test mode, routes ``core_rst_n`` past its synchronizer
``scan_en``         in    1          east      scan shift enable, test enable of every clock gate
``scan_in``         in    8          east      scan chain inputs
``scan_out``        out   8          east      scan chain outputs, tied low in the RTL
==================  ====  =========  ========  ======================================================

2 Streams
=========

2.1 Handshake
-------------

The three streams use valid/ready handshakes. A transfer completes at the
rising edge of ``core_clk`` at which valid and ready are both high. A valid,
once raised, is held with its data until the transfer completes. The block may
raise or lower a ready in any cycle, and never lowers ``upd_valid`` before the
transfer.

2.2 Template load
-----------------

A template is 2,048 beats on ``tpl_data``, one pixel record a beat, in pixel
order from 0. ``tpl_ready`` is high in the ``IDLE`` and ``LOAD`` states only.
The first beat accepted in ``IDLE`` clears ``STATUS.template_full`` and starts
the load at pixel 0. The 2,048th beat sets ``STATUS.template_full`` and returns
the block to ``IDLE``. A load may pause for any number of cycles, and samples
wait until it ends.

2.3 Samples
-----------

An iteration starts only while ``CTRL.enable`` and ``STATUS.template_full`` are
set. ``smp_ready`` is low in ``IDLE``. When ``smp_valid`` is high in an
``IDLE`` cycle with ``tpl_valid`` low, the enable set and a full template,
``smp_ready`` rises in the next cycle and stays high for exactly 2,048
transfers. The first accepted sample belongs to pixel 0. Because ``smp_ready``
is low in ``IDLE``, a sample and a template beat are never accepted in the same
cycle, and in an idle cycle in which both are valid the template beat is taken.

Clearing ``CTRL.enable`` lets a running iteration finish. ``smp_ready`` then
stays low.

2.4 Update
----------

``upd_valid`` rises when the solve ends and falls in the cycle after the
transfer, so each update is taken exactly once even with ``upd_ready`` held
high. ``upd_param``, ``upd_scale`` and ``upd_residual`` are stable while
``upd_valid`` is high, and hold their values after the transfer until the edge
at which ``upd_valid`` rises for the next update, or until a core reset clears
them to 0.

The update is ``(H + lambda*I)^-1 * b`` in the units of the steepest-descent
values, so parameter ``i`` belongs to ``g_i`` of the template records. Their
geometric meaning and the way the warper composes the update are set by the
software that builds the records. The test workload uses the order
``x*Tx, x*Ty, y*Tx, y*Ty, Tx, Ty`` with inverse composition.

2.5 Requests that meet
----------------------

The outcome wherever two requests meet on one resource is given in the
following table.

==============================================  ========================================================
Case                                            Outcome
==============================================  ========================================================
template beat and sample valid when idle        the beat is taken, the sample waits
template beat during an iteration               waits until the update has been accepted
sample during a template load                   waits until the load ends
``CTRL`` write during an iteration              taken; clearing ``enable`` lets the iteration finish
configuration or weight write, enable set       ERROR, no effect
configuration or weight write, iteration runs   ERROR, no effect
accumulator read during an iteration            ERROR, no data
status and result reads during an iteration     OKAY, the value at the cycle of the core-side access
weight table read during an iteration           OKAY, the table is stable during an iteration
access to a core register in core reset         ERROR, no effect
histogram read and write of one bin             the read is never used, see the Block Specification
==============================================  ========================================================

3 AHB-Lite slave
================

3.1 Transfers
-------------

A transfer is taken in the cycle in which ``hsel``, ``htrans[1]`` and ``hready``
are high. ``hburst``, ``hprot`` and ``hmastlock`` are ignored, and each beat of
a burst is an independent transfer. Only word transfers (``hsize = 010``) at
word addresses are accepted. Any other size, an address not in the register
map, and the cases of section 2.5 end with a two-cycle ERROR response
(``hreadyout`` low with ``hresp`` high, then both high) and no effect.

A write to a read-only register is answered OKAY and has no effect, at any
time outside a core reset (section 5.1). ``hrdata`` is 0 from the assertion of
``ahb_rst_n`` until the first OKAY read. It changes only for the last cycle of
an OKAY read and then holds that read's data until the next one.

The ``ID`` register lies in the AHB domain and is answered with no wait state.
Every other register lies in the core domain and is reached over the bridge of
section 4, with ``hreadyout`` low until the core domain answers.

3.2 Register map
----------------

The registers are given in the following table. Offsets are byte addresses.
Unused bits read as 0 and are ignored on writes. A configuration register
accepts writes only while ``CTRL.enable`` is clear and no iteration runs.

=============  ================  ======  ===========  ===========================================================
Offset         Name              Access  Reset        Description
=============  ================  ======  ===========  ===========================================================
0x000          ``ID``            RO      0x414C4702   block identifier, AHB domain, see section 3.4
0x004          ``CTRL``          RW      0            bit 0 ``enable``, always writable
0x008          ``STATUS``        RO/W1C  0            see section 3.3
0x00C          ``SCALE_FLOOR``   RW      0x0008       bits 15:0, least scale in U13.3, configuration
0x010          ``LAMBDA``        RW      0            bits 31:0, regularization in accumulator units, configuration
0x014          ``PIVOT_FLOOR``   RW      0            bits 31:0, pivot floor in accumulator units, configuration
0x018          ``ITERATIONS``    RO      0            bits 15:0, updates accepted since reset, wraps
0x020          ``MEDIAN``        RO      0            bits 8:0, median bin of the latest scan
0x024          ``SCALE``         RO      0            bits 15:0, scale of the latest scan
0x028          ``RECIPROCAL``    RO      0            bits 23:0, reciprocal of the latest scale
0x02C          ``EXPONENT``      RO      0            bits 4:0, exponent of the latest solve
0x100 + 8*t    ``ACC_LO[t]``     RO      0            bits 31:0 of accumulator ``t``, 0 to 27
0x104 + 8*t    ``ACC_HI[t]``     RO      0            bits 47:32 of accumulator ``t``, sign-extended to 32 bits
0x200 + 4*n    ``WEIGHT[n]``     RW      0xFFFF       bits 15:0, weight table entry ``n``, 0 to 63, configuration
=============  ================  ======  ===========  ===========================================================

``MEDIAN``, ``SCALE`` and ``RECIPROCAL`` are written when the reciprocal is
done, and ``EXPONENT`` when the exponent pass ends. The accumulators hold the
sums of the latest pass 2 until the next pass 2 clears them.

3.3 STATUS
----------

The fields of ``STATUS`` are given in the following table.

=====  ==================  ===============================================================
Bit    Name                Meaning
=====  ==================  ===============================================================
0      ``busy``            an iteration runs (first sample accepted, update not yet taken)
1      ``template_full``   a complete template is held
2      ``loading``         a template load has started and not ended
3      ``singular``        a solve ended at the pivot floor; sticky, write 1 to clear
4      ``floor_hit``       a median scan's scale was raised by its floor; sticky, write 1
                           to clear (revision 2)
=====  ==================  ===============================================================

A write to ``STATUS`` is accepted outside a core reset. An event in the same
core cycle as a write that clears its bit leaves the bit set, for ``singular``
and ``floor_hit`` alike. A core reset clears both.

``floor_hit`` is set in the core cycle in which ``SCALE`` is written, when the
raw scale ``S_raw`` of that scan is below ``max(SCALE_FLOOR, 1)`` (Block
Specification, section 4.3). A raw scale equal to that value does not set it.
Once set, the bit holds over later scans, whatever their scale, until a write
with bit 4 set clears it. A write with bit 4 clear leaves it as it is. Software
reads it to learn that the weights of an iteration no longer followed its
residuals, because the scale was the floor and not the image's.

3.4 Identifier and revisions
----------------------------

``ID`` holds the ASCII characters ``ALG`` in bits 31:8 (0x414C47) and the
design revision in bits 7:0. Software reads the revision to learn which
registers exist. The revisions are given in the following table.

========  ==========  ==========================================================
Revision  ``ID``      Change
========  ==========  ==========================================================
1         0x414C4701  first design (release 1.1)
2         0x414C4702  ``STATUS.floor_hit`` added; every other register unchanged
========  ==========  ==========================================================

Revision 2 is made from the revision 1 layout by a change in the metal layers
alone (Block Specification, section 10). Its behaviour differs from revision 1
only in ``ID`` and in bit 4 of ``STATUS``, which reads 0 in revision 1.

4 Clock-domain bridge
=====================

Each access to a core-domain register crosses from ``ahb_clk`` to ``core_clk``
through a four-phase request and acknowledge pair on two-flop synchronizers.
The AHB half captures the address, the write flag and the write data in
holding registers and raises ``req``. The core half performs the access when
it sees ``req`` rise, captures the read data and the response in holding
registers and raises ``ack``. The AHB half ends the transfer when it sees
``ack`` rise and lowers ``req``. The core half then lowers ``ack``, and the AHB
half takes no new core access until it has seen ``ack`` low.

Each half acts only on a rising level that it sees after it has seen the other
side low since its own reset. The holding registers have no reset, so that an
acknowledge that the AHB half has caught always returns valid data.

The bridge needs ``core_clk`` faster than half of ``ahb_clk``; the two clocks
may have any phase.

5 Resets
========

5.1 Core reset
--------------

``core_rst_n`` asserts asynchronously and releases through a two-flop
synchronizer on ``core_clk``. It must stay low for at least five ``core_clk``
periods (43.5 ns), which also covers three ``ahb_clk`` periods.

A core reset alone clears the sequencer, the datapath registers, the
configuration registers, the weight table, ``STATUS`` and the core half of the
bridge. The memories keep their contents, but ``template_full`` is cleared, so
a new template must be loaded. ``smp_ready``, ``tpl_ready`` and ``upd_valid``
are low from the assertion until the release. A valid held across a core reset
is taken as the first transfer after it: beat 0 of a new load, or sample 0 of
the next iteration. After the release the block clears histogram bank 0 (512
cycles) and raises ``tpl_ready`` in ``IDLE`` 516 ``core_clk`` cycles after the
release (514 with ``test_mode`` high).

The AHB half sees the core reset through a reset synchronizer on ``ahb_clk``
followed by a two-flop synchronizer. It acts on the assertion within three
``ahb_clk`` edges and on the release four ``ahb_clk`` edges after the core half
leaves reset. An access that starts between the assertion and the moment the
AHB half acts on it waits and then ends with ERROR. An access whose address
phase ends within three ``core_clk`` periods plus four ``ahb_clk`` periods of
the rise of ``core_rst_n`` may end with ERROR, and a later one is answered
normally. While it is asserted, every access to a core register ends with
ERROR and no effect. A pending access ends with ERROR, unless its acknowledge
has already been seen, in which case it completes with its data.

5.2 AHB reset
-------------

``ahb_rst_n`` asserts asynchronously and must be released synchronously to
``ahb_clk``, as AHB requires. It resets the AHB half directly, with no release
synchronizer, so that a transfer whose address phase ends at the first
``ahb_clk`` edge after the release is taken. It must stay low for at least two
``ahb_clk`` periods, and for at least four ``core_clk`` periods less two
``ahb_clk`` periods, so that a late acknowledge of an interrupted access is
never taken for the next one. At the nominal clocks the first bound governs.

An AHB reset alone clears the AHB half of the bridge and leaves every core
register as it is. While ``ahb_rst_n`` is low, ``hreadyout`` is high and
``hresp`` low. An access whose request was raised before the reset may or may
not take effect in the core domain, since the master is reset with the bus,
and its response is never returned. No access is replayed after either reset.

5.3 Both resets
---------------

Both resets may assert and release in any order. After both have been
released, and once ``tpl_ready`` is high, every port behaves as after power-up.
When ``ahb_rst_n`` is released while ``core_rst_n`` is low, the AHB half acts on
the core reset within three ``ahb_clk`` edges of its own release, and an access
taken before that waits and ends with ERROR.
