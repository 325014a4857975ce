.. ======================================================================
.. interface.rst  Ports, registers and protocols of vnle_trainer
.. ======================================================================

=====================================
vnle_trainer: Interface Specification
=====================================

The trainer block sits in the receive row of one 50G PON port, between the ADC
retimer (west) and the Volterra equalizer (east). It passes the sample bus
through with a fixed latency, captures a training window set from each burst
preamble, and returns 18 equalizer taps. Software configures it over a
request/acknowledge register port. This document gives everything that is
visible at the ports. The internal design is in the Multihull-VNLE Trainer
Specification.

Release 1.3 adds the tap freeze bit ``CONFIG.FREEZE`` and sets the ``ERRORS``
bits also on the event that wraps a count to 0 (section 4.2). Nothing else
changes at the ports. Text that applies to release 1.3 alone says so, and
everything else holds for both releases.

1. Ports
========

1.1 Port list
-------------

The block has the following ports. Bit 0 of every bus is placed at the south
end of its edge. Inputs are driven by a BUFx4_ASAP7_75t_R and outputs are
loaded with 4 fF at the block boundary.

========  ===============  =====  ===  ========  ==========================================
Edge      Port             Width  Dir  Clock     Description
========  ===============  =====  ===  ========  ==========================================
West      ``rx_data``      384    in   clk_rx    64 six-bit samples per cycle
West      ``rx_burst``     1      in   clk_rx    marks word 0 of a training preamble
West      ``clk_rx``       1      in   .         recovered line clock, 777.6 MHz
West      ``rst_rx_n``     1      in   async     clk_rx domain reset, active low
East      ``eq_data``      384    out  clk_rx    sample bus to the equalizer
East      ``tap_coef``     216    out  clk_rx    18 signed 12-bit taps
East      ``tap_strobe``   1      out  clk_rx    one-cycle pulse, new taps on ``tap_coef``
North     ``reg_req``      1      in   clk_reg   register access request
North     ``reg_wr``       1      in   clk_reg   1 for a write, 0 for a read
North     ``reg_addr``     8      in   clk_reg   byte address
North     ``reg_wdata``    32     in   clk_reg   write data
North     ``reg_ack``      1      out  clk_reg   register access acknowledge
North     ``reg_rdata``    32     out  clk_reg   read data, valid while ``reg_ack`` is high
North     ``clk_reg``      1      in   .         management clock, 100 MHz
North     ``rst_reg_n``    1      in   async     clk_reg domain reset, active low
South     ``clk_sol``      1      in   .         core clock, 900 MHz
South     ``rst_sol_n``    1      in   async     clk_sol domain reset, active low
South     ``scan_en``      1      in   static    scan shift enable, 0 in functional mode
South     ``test_mode``    1      in   static    scan test mode, 0 in functional mode
South     ``scan_in``      24     in   shift     scan chain inputs
South     ``scan_out``     24     out  shift     scan chain outputs
========  ===============  =====  ===  ========  ==========================================

The three clocks are mutually asynchronous. In functional mode ``scan_en`` and
``test_mode`` must be held at 0. In scan shift mode both are held at 1 and all
three clocks run at 100 MHz.

1.2 Timing budgets
------------------

The port budgets below are given against the mean clock arrival at the
block's registers of the same domain.

==================================  ========  ===============  ================
Ports                               Clock     Input delay      Output delay
==================================  ========  ===============  ================
``rx_data``, ``rx_burst``           clk_rx    0 to 580 ps      .
``eq_data``                         clk_rx    .                0 to 515 ps
``tap_coef``, ``tap_strobe``        clk_rx    .                0 to 640 ps
``reg_*``                           clk_reg   0 to 5.0 ns      0 to 4.5 ns
``scan_in``, ``scan_out``           shift     0 to 3.0 ns      0 to 3.0 ns
==================================  ========  ===============  ================

2. Sample Path
==============

2.1 Sample format
-----------------

Each clk_rx cycle carries one word of 64 samples. Sample m (0 to 63) of a word
is ``rx_data[6m+5:6m]``, a signed two's complement value from -32 to +31, and
is symbol 64w + m of the received stream, so the bit 0 end of the bus is the
earliest symbol in time.

2.2 Pass-through
----------------

``eq_data`` equals ``rx_data`` delayed by exactly 5 clk_rx cycles: a word
sampled at clk_rx edge t appears on ``eq_data`` after edge t + 4 and is held
until edge t + 5. The latency is fixed in every state of the block, including
capture, training and a reset of clk_sol or clk_reg. The pass-through
registers have no reset, so ``eq_data`` carries whatever the stages hold
during and after a reset of clk_rx.

2.3 Burst strobe
----------------

``rx_burst`` is high for one clk_rx cycle, together with word 0 of a training
preamble (the burst word). A burst is accepted when the history is free and
the configuration has been loaded into the clk_rx domain (``STATUS``
bit 0). Otherwise it is counted in ``DROPPED`` and ``ERRORS.DROPPED`` is set,
unless a clk_rx reset follows closely or, in release 1.2, the drop wraps
``DROPPED`` to 0 (section 4.2).
A strobe during the capture of an accepted burst is dropped in the same way.
``rx_burst`` is ignored while the clk_rx domain is in reset.

In release 1.3 a strobe that finds the configuration loaded into the clk_rx
domain with FREEZE at 1 is ignored, whether the history is free or not. No
window is written, ``CAPTURED`` and ``DROPPED`` do not count it,
``ERRORS.DROPPED`` is not set, no training starts and no ``tap_strobe``
follows from it. The pass-through latency stays 5 clk_rx cycles. A strobe that
arrives before the configuration has been loaded is dropped and counted, as
in release 1.2.

3. Training
===========

3.1 Windows and reference
-------------------------

An accepted burst latches ``STRIDE``, ``PHASE``, ``SEED`` and ``LOADING``.
Window n (0 to 255) is centred on symbol c(n) = 64 x STRIDE x n + PHASE,
counted from symbol 0 of the burst word, and holds the nine samples of symbols
c - 4 to c + 4. A window can therefore use the last samples of the word before
the burst word and the first samples of the word after its centre word.

The reference is the PRBS-15 sequence of polynomial x^15 + x^14 + 1. ``SEED``
bit m is the reference bit of symbol m of the burst word for m = 0 to 14, and
every later symbol is s(m) = s(m - 14) XOR s(m - 15). The reference of window
n is s(c(n)), taken as +1 for a 1 and -1 for a 0. A seed of zero is allowed
and gives a constant reference of -1.

3.2 Terms and taps
------------------

The taps apply to 18 signed terms formed from the nine window samples x0 to
x8, with x4 at the centre. The equalizer must form its terms in exactly this
way, because the tap scale depends on it.

=========  =================  ======================================================
Taps       Term               Definition
=========  =================  ======================================================
0 to 8     x0 to x8           the samples themselves
9 to 13    squares            q(x2, x2), q(x3, x3), q(x4, x4), q(x5, x5), q(x6, x6)
14 to 17   adjacent products  q(x2, x3), q(x3, x4), q(x4, x5), q(x5, x6)
=========  =================  ======================================================

q(a, b) is floor(a x b / 8), saturated to the range -128 to +127. Only
(-32) x (-32) saturates.

The block solves the diagonally loaded normal equations
(R + LOADING x I) w = p, where R is the sum over the 256 windows of the outer
product of the term vector with itself and p the sum of the term vector times
16 times the reference. The solution w therefore scales the terms to a
reference amplitude of 16 sample units. Tap j is w(j) in signed Q2.10 format,
rounded half up and saturated to -2048 to +2047, and is driven on
``tap_coef[12j+11:12j]``. The solver's internal arithmetic is fixed point, so
taps are bit-exact only against the reference model of the specification.

3.3 Tap port
------------

``tap_coef`` changes only in the clk_rx cycle in which ``tap_strobe`` is high,
and holds its value until the next strobe. ``tap_strobe`` is a single-cycle
pulse. Neither output depends on reset: ``tap_coef`` has no reset value and is
undefined from power-up until the first strobe, and keeps its value through a
reset of any domain. ``tap_strobe`` is 0 during and after a reset of clk_rx.
A solve that stops on a small pivot sends no strobe and sets
``ERRORS.SINGULAR``.

3.4 Training time
-----------------

The history is written with a fixed latency. Window n is written into the
history at the third clk_rx edge after the edge that samples word
STRIDE x n + 1 on ``rx_data``, which is the edge that samples the burst word
plus STRIDE x n + 4 cycles. The training budget runs from
the edge that writes window 255 to the rising edge of clk_rx that samples the
``tap_strobe`` pulse at the port, and is at most 2,688 clk_sol cycles (2.99 us)
for a burst whose history is free and while the solver is idle.

3.5 Burst spacing
-----------------

The history is busy from the accepted strobe until clk_sol has read it for
the last time, which is about 2,060 clk_sol cycles after window 255 was
written, plus the synchronizer delay back to clk_rx. A new burst can be
accepted from then on. It is captured while the previous burst is still being
solved, and its training starts when that solve has ended, so both bursts
return taps. A strobe that arrives earlier is dropped. The testbench measures
the shortest accepted spacing.

4. Registers
============

4.1 Register map
----------------

The register map is listed below. Addresses are byte addresses of 32-bit
registers. Unused bits read as 0. Addresses that are not listed read as 0 and
ignore writes, and are still acknowledged.

=======  ============  ======  ==============  ===============================================
Address  Name          Access  Reset           Fields
=======  ============  ======  ==============  ===============================================
0x00     ``CONFIG``    RW      0x0000_0001     [1:0] STRIDE, [13:8] PHASE,
                                               [16] FREEZE (release 1.3)
0x04     ``SEED``      RW      0x0000_7FFF     [14:0] SEED
0x08     ``LOADING``   RW      0x0000_0400     [21:0] LOADING
0x0C     ``STATUS``    RO      0x0000_0000     [0] CONFIG_LOADED, [1] CAPTURING,
                                               [2] HISTORY_FULL, [3] SOLVING
0x10     ``ERRORS``    W1C     0x0000_0000     [0] SINGULAR, [1] DROPPED
0x14     ``CAPTURED``  RO      0x0000_0000     [15:0] bursts accepted
0x18     ``TRAINED``   RO      0x0000_0000     [15:0] solves that ended with taps
0x1C     ``DROPPED``   RO      0x0000_0000     [15:0] bursts dropped
=======  ============  ======  ==============  ===============================================

4.2 Fields
----------

STRIDE is the number of clk_rx cycles between windows, 1 to 3. A value of 0
behaves as 1 and reads back as 0. PHASE selects the centre sample of each
window within its word.

FREEZE holds the taps while bursts go on (section 4.5). It is read and
write and resets to 0, so ``CONFIG`` still resets to 0x0000_0001 and software
that never writes the bit sees the behaviour of release 1.2. A write of
0xFFFF_FFFF to ``CONFIG`` reads back as 0x0001_3F03. Release 1.2 does not
store bit 16: the written value is ignored, the bit reads 0, and the same
write reads back as 0x0000_3F03.

LOADING is added to every diagonal entry of the correlation matrix, in units
of the correlation sums. Its minimum is 64: a write of a smaller value stores
64. A pivot below half of LOADING stops the solve.

The counters are 16 bits wide and wrap. CAPTURED and DROPPED count in the
clk_rx domain and return to 0 with its reset. TRAINED counts in the clk_sol
domain and returns to 0 with its reset. The status bits and counters are
snapshots that the register block refreshes continuously. A snapshot is at
most 1 us old when it is read.

ERRORS bits are sticky and are cleared by writing 1. SINGULAR is set when a
solve stops on a small pivot, and DROPPED when a burst is dropped. Release
1.2 sets no bit for the drop that wraps ``DROPPED`` from 65,535 to 0, nor for
every 65,536th small-pivot stop after a clk_sol reset. A reset of the clk_rx
or clk_sol domain returns its counters to 0 but sets no error bit.
A burst that is dropped less than 70 ns before ``rst_rx_n`` falls, or a
solve that stops on a small pivot less than 90 ns before ``rst_sol_n`` falls,
can leave its bit clear (110 ns and 130 ns with all clocks at 100 MHz). The
reset can clear the count before a status snapshot has carried it to the
register block (Trainer Specification, section 6.1.6).

4.3 Register port protocol
--------------------------

All register port signals are synchronous to clk_reg. The port uses a
four-phase handshake:

1. The host raises ``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata``
   stable.
2. The block performs the access and raises ``reg_ack`` in the next cycle.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. For a write
   it is 0.
3. The host drops ``reg_req``. ``reg_wr``, ``reg_addr`` and ``reg_wdata`` must
   stay stable until ``reg_ack`` is seen high.
4. The block drops ``reg_ack`` in the cycle after ``reg_req`` falls. The next
   request may be raised once ``reg_ack`` is low.

``reg_ack`` is 0 while clk_reg is in reset, and no access is performed then.
A request that is still high when the reset ends is served after it.

4.4 Configuration transfer
--------------------------

A write to ``CONFIG``, ``SEED`` or ``LOADING`` takes effect in the register
immediately and is then sent to the clk_rx domain, where it applies to the
next accepted burst. ``STATUS.CONFIG_LOADED`` is 0 from the write until the
clk_rx domain holds the new values, which takes at most 1 us. A burst accepted
in that time uses the previous values. A burst that is being captured or
trained is never affected by a write: every field, LOADING too, is latched at
the burst strobe.

The clk_rx domain loses its copy of the configuration in its own reset. The
register block sends the whole configuration again when the clk_rx domain
leaves reset, and bursts are dropped until a configuration has arrived
(section 5.2).

4.5 Tap freeze (release 1.3)
----------------------------

With FREEZE at 1 in the clk_rx domain the block ignores every burst strobe
(section 2.3), so ``tap_coef`` keeps the last taps and the equalizer keeps
running on them. Like every field, FREEZE is taken at the burst strobe. A
write that sets it applies from the first strobe after the configuration
transfer of section 4.4 has reached the clk_rx domain. A burst accepted
before that is captured and trained, and its taps are strobed.

The history and the solver can hold two bursts at once, one being captured
and one being solved. After ``STATUS.CONFIG_LOADED`` reads 1 following a
write that sets FREEZE, at most two more ``tap_strobe`` pulses with new taps
follow, and the last of them comes within 4 us of the acknowledge of that
read. The longest case is a burst at STRIDE 3 accepted just before the
transfer arrived. Its capture takes up to 0.99 us, and the training budget of
section 3.4 (2.99 us) follows. At STRIDE 1 and 2 the burst can wait for the
previous solve to end, but its capture and that wait together stay shorter
than a capture at STRIDE 3.

The bound does not hold across a clk_sol or clk_rx reset in that time. A
clk_sol reset aborts the running training, and a captured burst is trained
after it, so its strobe can come later than 4 us. A clk_rx reset holds the
strobe back until the reset has ended, because ``tap_strobe`` is 0 during it
(section 3.3). A clk_rx reset during a tap transfer can also repeat the last
strobe with the same taps, as in release 1.2 (section 5.1). Such a repeat
carries no new taps and is not counted in the bound.

A write that clears FREEZE takes effect at the first burst strobe after its
transfer has reached the clk_rx domain. Strobes before that are still
ignored.

The resets act on FREEZE as follows. A clk_reg reset clears FREEZE, and the
configuration that the reset sends carries the 0 to the clk_rx domain, which
keeps ignoring strobes until it arrives. A clk_rx reset discards the clk_rx
copy of the configuration. Until a configuration arrives after that reset
(section 5.2), strobes are dropped and counted whatever the value of FREEZE,
and from then on FREEZE applies again. A clk_sol reset does not change
FREEZE.

5. Resets
=========

5.1 Reset behaviour
-------------------

Each clock domain has its own asynchronous, active low reset. It is asserted
asynchronously at the port and released inside the block through a
synchronizer and two further register stages, so the domain's logic enters
and leaves reset on its own clock edges, within 2 edges of the port's falling
edge and 4 edges of its rising edge. Every clock must run while its reset is
asserted.

The effect of a reset of one domain alone is listed below.

=============  ==============================================================
Reset          Effect
=============  ==============================================================
``rst_rx_n``   Any capture is aborted, and the burst is neither trained nor
               counted. A training that is already running is unaffected.
               A captured burst that waits for the running solve is
               discarded, unless clk_sol takes the history within a few
               cycles of the reset, and then it is trained. CAPTURED and
               DROPPED return to 0. The configuration is sent again after
               the reset, and bursts are dropped until a configuration has
               arrived (section 5.2). A tap transfer that was in flight
               completes after the reset and can repeat the last strobe
               with the same taps.
``rst_sol_n``  A running training is aborted and sends no taps. A tap
               transfer in flight either completes with the whole tap set
               or is not made. A captured burst whose training had not
               started is trained after the reset. TRAINED returns to 0.
``rst_reg_n``  All registers return to their reset values, and the reset
               configuration is sent to the clk_rx domain. Capture and
               training that are under way are unaffected.
=============  ==============================================================

5.2 Minimum reset length
------------------------

Each reset must be held low for at least 50 ns, with all three clocks
running. The length covers the slowest round trip that a reset must clear. A
level that the reset domain drops reaches the far side after at most two of
the far side's register stages plus one of its periods, and the far side's
reply returns before the reset domain leaves reset if the reset also spans
one more far-side period and two of its own. With T_far the period of the
slowest far side and T_own the domain's own period, the minimum is
4 T_far + 2 T_own. The values are listed below.

=============  ==========  ==========  ===========
Reset          T_far       T_own       Minimum
=============  ==========  ==========  ===========
``rst_rx_n``   10.0 ns     1.286 ns    42.6 ns
``rst_sol_n``  10.0 ns     1.111 ns    42.2 ns
``rst_reg_n``  1.286 ns    10.0 ns     25.1 ns
=============  ==========  ==========  ===========

The single rule of 50 ns covers all three.

After a reset ends, the first access is accepted as follows. A register
request is served as soon as the clk_reg domain has left reset. A burst strobe
in the first clk_rx cycles after ``rst_rx_n`` rises is ignored while the
domain is still in reset (4 cycles) and then dropped until a configuration
has arrived. A load that was in flight when the reset began arrives at the
first active edge (the fifth after ``rst_rx_n`` rises), and a strobe from
that edge on can be accepted with its values. A burst strobe in the first
clk_rx cycle after ``rst_sol_n`` rises is accepted, and the burst is trained
once clk_sol has left reset.

6. Ordering
===========

The outcome where two requests meet on one resource is listed below.

=================================================  ===================================================
Case                                               Outcome
=================================================  ===================================================
Register write while a burst is captured           takes effect at the next accepted burst
Register write while a configuration load is       the load completes with the earlier values, and
in flight                                          one more load follows with the new values
Burst strobe while the history is not free         dropped and counted; ignored in release 1.3 with
                                                   FREEZE at 1
Burst strobe during training, history free         captured; trained after the running solve ends
Burst strobe after a write that changes FREEZE     judged on the old or the new value; the order is
and before ``STATUS.CONFIG_LOADED`` reads 1        free (release 1.3)
Write that sets FREEZE while a burst is captured   the burst is trained and its taps are strobed
or trained                                         (release 1.3, section 4.5)
Two tap sets ready before the first is strobed     both are strobed after the reset, in order, a few
(a clk_rx reset that outlasts the next training)   clk_rx cycles apart
Read of a counter while it changes                 returns the old or the new value; the order is free
Write of 1 to an ERRORS bit in the cycle it is     the bit stays set
set again
Reset of one domain during a transfer              see section 5.1
=================================================  ===================================================
