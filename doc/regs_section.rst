.. ======================================================================
.. regs_section.rst  Register, tap port and reset sections
.. ======================================================================

1. Registers and Register Port
==============================

1.1 Structure
-------------

``vnle_regs`` runs on clk_reg. It holds the configuration registers, a
configuration shadow that is copied to the clk_rx domain, a copy of the
latest status snapshot from each of clk_rx and clk_sol, and the two sticky
error bits. Every level that enters from another clock passes through its own
``vnle_sync`` instance (``rx_ready``, ``cfg_ack``, ``rx_snap_ack`` and
``sol_snap_ack``). The shadow has no reset. Every other register of the unit
is reset synchronously by ``rst_n``.

1.2 Register map
----------------

The registers are listed below with the place that their value comes from.
Addresses are byte addresses. Only the eight listed addresses decode. Any other
address, including an unaligned one such as 0x01, reads 0, ignores writes and
is still acknowledged.

=======  ============  ======  ============  =========================================  ===============
Address  Name          Access  Reset         Fields                                     Source
=======  ============  ======  ============  =========================================  ===============
0x00     ``CONFIG``    RW      0x0000_0001   [1:0] STRIDE, [13:8] PHASE                 register
0x04     ``SEED``      RW      0x0000_7FFF   [14:0] SEED                                register
0x08     ``LOADING``   RW      0x0000_0400   [21:0] LOADING                             register
0x0C     ``STATUS``    RO      0x0000_0000   [0] CONFIG_LOADED, [1] CAPTURING,          see 1.5
                                             [2] HISTORY_FULL, [3] SOLVING
0x10     ``ERRORS``    W1C     0x0000_0000   [0] SINGULAR, [1] DROPPED                  see 1.6
0x14     ``CAPTURED``  RO      0x0000_0000   [15:0] bursts accepted                     rx snapshot
0x18     ``TRAINED``   RO      0x0000_0000   [15:0] solves ended with taps              sol snapshot
0x1C     ``DROPPED``   RO      0x0000_0000   [15:0] bursts dropped                      rx snapshot
=======  ============  ======  ============  =========================================  ===============

STRIDE is stored as written, so 0 reads back as 0, and clk_rx treats it as 1.
A LOADING write below 64 stores 64. Writes to the read-only registers are
ignored.

1.3 Port timing
---------------

The port is a four-phase handshake on clk_reg. The block decides at each rising
edge from the sampled ``reg_req`` and its own ``reg_ack``. The cycle-by-cycle
behaviour of the shortest access is shown below, with edge 1 the first edge
that samples ``reg_req`` high.

====  ===============  ==============================================================
Edge  Sampled          Action
====  ===============  ==============================================================
1     req 1, ack 0     access performed: a write updates the register, a read
                       latches the addressed value. ``reg_ack`` rises. ``reg_rdata``
                       carries the read value, or 0 for a write.
2     req 1, ack 1     no change. The host sees ``reg_ack`` and drops ``reg_req``.
3     req 0, ack 1     ``reg_ack`` falls and ``reg_rdata`` returns to 0.
====  ===============  ==============================================================

An access therefore takes three clk_reg cycles. ``reg_addr``, ``reg_wr`` and
``reg_wdata`` are used only at edge 1. While ``rst_n`` is low, ``reg_ack`` and
``reg_rdata`` are 0 and no access is performed. A request that is held high
through the reset is performed at the first edge that samples ``rst_n`` high.

1.4 Configuration transfer
--------------------------

The shadow ``cfg_data`` carries the four configuration fields to the clk_rx
domain. Its layout is given below.

==========  ========
Bits        Field
==========  ========
[1:0]       STRIDE
[7:2]       PHASE
[22:8]      SEED
[44:23]     LOADING
==========  ========

A load is queued by a rising edge of the synchronized ``rx_ready``, by a write
to ``CONFIG``, ``SEED`` or ``LOADING``, and by the clk_reg reset itself. A
queued load copies the registers into the shadow and raises ``cfg_req`` at the
first edge where ``rst_n`` is high and both ``cfg_req`` and the synchronized
``cfg_ack`` are low. ``cfg_req`` falls when the synchronized ``cfg_ack`` is
seen high. clk_rx loads its working copy while its synchronized request is high
and its ``cfg_ack`` is low, and raises ``cfg_ack`` in the same edge. A write
that arrives while a load is in flight queues one more load, which follows as
soon as ``cfg_ack`` has been seen low. If the write and the start of a load fall
on the same edge, the load carries the old value and the write stays queued.

``STATUS.CONFIG_LOADED`` is 1 when the clk_rx snapshot shows a valid
configuration, no load is queued, and no request is waiting for its
acknowledge. It can lag the clk_rx domain by a few clk_reg cycles, but it is
never 1 while clk_rx holds an older configuration.

1.5 Status snapshots
--------------------

The unit requests a snapshot from clk_rx and from clk_sol without pause. Each
request level is the inverse of its synchronized acknowledge, which gives a
four-phase handshake with no idle state. The far side loads its held snapshot
while its synchronized request is high and its acknowledge low. The clk_reg copy
loads from the held snapshot in the edge where the synchronized acknowledge is
first seen high. The snapshot layouts are given below.

==========  ===================  =====================
Bits        rx snapshot          sol snapshot
==========  ===================  =====================
[15:0]      captured count       trained count
[31:16]     dropped count        singular count
[32]        capturing            solving
[33]        history full         .
[34]        configuration valid  .
==========  ===================  =====================

A snapshot is refreshed every 60 ns with the functional clocks (6 clk_reg
cycles, measured in the unit testbench) and every 100 ns with all three clocks
at 100 MHz. While the synchronized ``rx_ready`` is low, the clk_rx copy is held
at 0, because the clk_rx domain is in reset and its counters and status bits
are 0. ``STATUS`` bits 1 to 3 and the three counter registers read the copies.

1.6 Sticky errors
-----------------

``ERRORS.DROPPED`` is set when a new rx snapshot carries a dropped count that
differs from the copy and is not 0. ``ERRORS.SINGULAR`` follows the same rule
with the singular count of the sol snapshot. A count that returns to 0 in a
reset of its domain therefore sets nothing. Because the clk_rx copy is cleared
while ``rx_ready`` is low, a burst that is dropped during the configuration
reload after a clk_rx reset sets ``ERRORS.DROPPED`` even when the count comes
back to its old value.

The first snapshot from each side after a clk_reg reset only fills the copy,
because its counts were made before the reset. A drop or a singular solve that
happens between the clk_reg reset and that first snapshot (at most about
100 ns) is counted but does not set its error bit.

Writing 1 to a bit clears it. A set in the same edge wins over the clear.

2. Tap Port
===========

2.1 Structure
-------------

``vnle_tap_port`` carries the 216 tap bits from the solver (clk_sol) to the
``tap_coef`` and ``tap_strobe`` ports (clk_rx). Its registers are listed below.

================  ========  =====  ========  ==================================================
Register          Clock     Bits   Reset     Loads
================  ========  =====  ========  ==================================================
holding register  clk_sol   216    none      with both ``tap_req`` and synchronized ``tap_ack`` low
pending           clk_sol   1      0         set by ``done`` without ``singular``
``tap_req``       clk_sol   1      0         rises with the holding register load
``tap_coef``      clk_rx    216    none      with ``tap_strobe``
``tap_strobe``    clk_rx    1      0         one cycle per transfer
``tap_ack``       clk_rx    1      0         rises with ``tap_strobe``
================  ========  =====  ========  ==================================================

2.2 Transfer
------------

A ``done`` pulse without ``singular`` loads the holding register from ``taps``
in the same edge when the handshake is idle. Otherwise the set is marked
pending and loaded as soon as both levels are low. ``tap_req`` rises with the
load and falls when the synchronized ``tap_ack`` is seen high. In clk_rx, the
edge that finds the synchronized request high and ``tap_ack`` low loads
``tap_coef`` from the holding register, drives ``tap_strobe`` high for that one
cycle and raises ``tap_ack``. ``tap_ack`` falls when the synchronized request is
low.

From the clk_sol edge that samples ``done`` to the clk_rx edge that samples
``tap_strobe`` at the port, the unit testbench measured at most 4.6 clk_sol
cycles with the functional clocks. The training budget allows 6 cycles for the
tap handshake.

The holding register is read by clk_rx while ``taps`` may already be used for
the next solve, so the port relies on ``taps`` being valid from ``done`` until
the holding register has loaded. This holds because the next ``start`` follows
a ``done`` by at least one full set of passes (2,048 cycles), and a transfer
takes about 10 clk_sol cycles. If two sets arrive closer than a transfer, the
newer one replaces the pending one and the older one is never strobed.

2.3 Resets
----------

A clk_sol reset drops ``tap_req`` and clears pending. The holding register
keeps its value, so clk_rx, which can still see the request through its
synchronizer, strobes either the whole tap set or nothing. A clk_rx reset drops
``tap_strobe`` and ``tap_ack`` but keeps ``tap_coef``. If ``tap_req`` is still
high after the reset, the transfer is made again and strobes the same taps. No
reset changes ``tap_coef``.

3. Resets
=========

3.1 Reset chain
---------------

Each domain reset port drives one ``vnle_reset_sync``. Two flip-flops with
asynchronous clear and synchronous release are followed by two plain
flip-flops in the same domain. The output therefore falls and rises only at
clock edges, so synchronous resets and clock-gate enables never see an
asynchronous edge. The latency of the chain is listed below, counted in edges
of the domain clock after the port changes.

==============  ===================  =================================
Port change     ``rst_n`` follows    First edge that acts on it
==============  ===================  =================================
falls           edge 2               edge 3 (logic takes reset values)
rises           edge 4               edge 5 (first active edge)
==============  ===================  =================================

A port pulse shorter than one clock period still holds ``rst_n`` low for two
cycles. The clocks must run while the port is low, because the plain
flip-flops have no reset. With ``test_mode`` at 1 the output is ``rst_port_n``
through a multiplexer, for scan.

3.2 Minimum reset length
------------------------

A reset of domain D must last until every level that D drops has reached each
far side F, the reply of F has come back, and it has passed the synchronizer of
D. Otherwise D could start a new transfer on a stale far-side level. The drop
happens at edge 3 after the port falls, the far side sees it after its two
synchronizer stages and answers at its next edge (3 periods of F), and D sees
the answer after two stages of its own. D acts at edge 5 after the port rises.
With one extra period on each side for a synchronizer that resolves late, the
port must stay low for at least

    L = 4 T(F) + 2 T(D)

for the slowest far side of each domain. The minimum lengths that follow are
listed below.

=============  ===========================================  ===================  ==========
Reset          Round trips it must clear                    Slowest far side     Minimum
=============  ===========================================  ===================  ==========
``rst_reg_n``  configuration, rx and sol snapshots          clk_rx (1.286 ns)    25.1 ns
``rst_rx_n``   configuration, rx snapshot, ``rx_ready``,    clk_reg (10 ns)      42.6 ns
               taps, full and owned
``rst_sol_n``  sol snapshot, taps, full and owned           clk_reg (10 ns)      42.2 ns
=============  ===========================================  ===================  ==========

With all three clocks at 100 MHz the same rule gives 60 ns. ``rx_ready`` must
also be low for at least two clk_reg periods to be seen, which needs 18.7 ns
and is covered. The specification requires 16 clk_reg periods (160 ns) for
every reset (vnle_trainer: Interface Specification, section 5.2), which covers
the longest derived minimum by a factor of 3.7.

3.3 Reset of the register and tap units
---------------------------------------

The effect of each reset on the two units is listed below.

=============  ===================================================================
Reset          Effect
=============  ===================================================================
``rst_reg_n``  Registers return to their reset values and one configuration load
               is queued. The shadow keeps its value until that load. Snapshot
               copies and error bits return to 0.
``rst_rx_n``   ``rx_ready`` falls, so the clk_rx copy reads 0, and its rise
               queues a configuration load. ``tap_strobe`` and ``tap_ack`` fall
               and a waiting tap request is answered again after the reset.
``rst_sol_n``  ``tap_req`` and pending fall. The sol snapshot keeps its last
               value until clk_sol answers again with its counts at 0.
=============  ===================================================================

3.4 Verification
----------------

The unit testbenches in ``tests/infra`` run every reset at 160 ns and at the
derived minimum (43 ns with the functional clocks, 60 ns with all clocks at
100 MHz), in each clk_sol and clk_rx cycle of a tap transfer, in each cycle of
a configuration load, and all together from random points. Each runs on
Verilator and Icarus. The results are listed below.

=================  ===============================================================
Testbench          Checked
=================  ===============================================================
``tb_reset_sync``  2 edges to assert and 4 to release at eight phases, output only
                   at clock edges, short port pulse, ``test_mode`` bypass
``tb_regs``        port protocol on every access, register map and reset values,
                   LOADING minimum, unlisted addresses, configuration resend after
                   ``rx_ready`` rises, a write during a load, sticky bits,
                   shadow stable whenever clk_rx can sample it
``tb_tap_port``    485 tap sets, every strobe a complete issued set in order,
                   one-cycle strobe, ``tap_coef`` changes only with the strobe,
                   holding register stable whenever clk_rx can sample it
``tb_wrappers``    clock gate pulses whole and only when enabled, memory write,
                   read and hold on two clocks
=================  ===============================================================
