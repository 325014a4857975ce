.. ======================================================================
.. capture_section.rst  Capture unit section of the specification
.. ======================================================================

3. Capture
==========

``vnle_capture`` runs on clk_rx. It passes the sample bus through five
register stages, cuts one nine-sample window out of the stage registers every
STRIDE cycles, adds the preamble reference bit of the centre symbol and writes
the window into the history. It also owns the clk_rx side of the history,
configuration and status handshakes and counts accepted and dropped bursts.

3.1 Pass-through
----------------

Five 384-bit registers ``s1`` to ``s5`` carry the sample bus from ``rx_data``
to ``eq_data``. They have no reset and no enable, and ``eq_data`` is driven
directly by ``s5``. A word sampled at edge t is on ``eq_data`` from edge t+4,
and the equalizer samples it at edge t+5, so the latency is 5 clk_rx cycles
port to port. It does not change in any mode or reset. Stages ``s1`` to ``s3``
also serve as the capture window and sit in the west strip, while ``s4`` and
``s5`` sit in the east strip.

3.2 Window select
-----------------

Window n is centred on symbol c(n) = 64 x STRIDE x n + PHASE of the burst and
is taken in the cycle in which ``s2`` holds its centre word. ``s3`` then holds
the word before it and ``s1`` the word after it. The 72 samples that a window
can reach form the span listed below.

=================  ======================  ============
Span samples       Source                  Samples
=================  ======================  ============
0 to 3             ``s3`` (previous word)  60 to 63
4 to 67            ``s2`` (centre word)    0 to 63
68 to 71           ``s1`` (next word)      0 to 3
=================  ======================  ============

Window sample j (0 to 8) is span sample PHASE + j. The nine 64-to-1 selects
are split into two registered 8-to-1 steps, with PHASE held as two one-hot
codes from the accepted strobe:

#. The coarse step keeps the 16 span samples from 8 x PHASE[5:3] on, and the
   8 reference bits from the same position, in the ``coarse`` registers.
#. The fine step takes the nine samples from PHASE[2:0] on and one reference
   bit, and registers them with the address and write enable as the history
   word.

The history word is written by the macro at the next edge. Counted from the
edge E0 that samples the burst word, the steps of window n fall on the edges
listed below.

=======================  ===========================================
Edge                     Event
=======================  ===========================================
E0                       burst word and ``rx_burst`` sampled
E0 + 1                   strobe accepted, STRIDE, PHASE, SEED and LOADING latched
E0 + STRIDE x n + 2      ``coarse`` registers loaded
E0 + STRIDE x n + 3      ``hist_wdata``, ``hist_waddr`` and ``hist_wen`` loaded
E0 + STRIDE x n + 4      window n written into the history
E0 + 255 x STRIDE + 4    window 255 written and ``full`` raised
=======================  ===========================================

Window n is therefore written 3 edges after the edge that samples word
STRIDE x n + 1 of the burst, which is the last word that it can use (the
capture latency). A burst occupies the capture for 255 x STRIDE + 4 cycles,
which is 259 cycles (333 ns) at STRIDE 1 and 769 cycles (0.99 us) at STRIDE 3.
Window n goes to address n[6:0] of history macro n[7]. Bits 63:55 of the
history word are tied to 0.

3.3 Preamble reference
----------------------

A 15-bit state register holds reference bits s(64k) to s(64k + 14) while
``s2`` holds burst word k. It is loaded with SEED at the accepted strobe, when
``s2`` receives the burst word, and steps 64 symbols per cycle while windows
are selected. The step and the expansion to the 64 reference bits of the word
are XOR networks of at most five inputs per bit, built from
s(m) = s(m - 14) XOR s(m - 15). The reference bit of window n is selected by
PHASE in the same two steps as the samples, so it is s(c(n)). A zero SEED
gives a reference of 0 in every window.

3.4 Burst acceptance and history ownership
------------------------------------------

``rx_burst`` is registered at the port. The registered strobe is accepted when
the history is free and the configuration has been loaded since the last
reset. Otherwise it is dropped. An accepted strobe latches STRIDE, PHASE and
SEED for the window select and LOADING into ``loading_held``, so a later
configuration load does not change a burst in progress. ``loading_held`` has
no reset and changes only at an accepted strobe, while ``full`` and the
synchronized ``owned`` are both low.

The history passes between clk_rx and clk_sol in four states, listed below.
``owned`` is synchronized with ``vnle_sync`` and is seen two edges late.

==============  ========  ===============================================  ==============
State           ``full``  Leaves when                                      Next state
==============  ========  ===============================================  ==============
FREE            0         a strobe is accepted                             FILLING
FILLING         0         window 255 is written (``full`` rises)           WAIT_OWNED
WAIT_OWNED      1         synchronized ``owned`` is high                   WAIT_RELEASE
WAIT_RELEASE    1 or 0    synchronized ``owned`` is low (``full`` falls)   FREE
==============  ========  ===============================================  ==============

Only FREE accepts a strobe, so a strobe during FILLING, while clk_sol holds
the history, or before the configuration is loaded, is dropped. Reset puts the
history in WAIT_RELEASE with ``full`` low. Capture is then free one edge after
the reset ends if ``owned`` is low, and otherwise waits until clk_sol has
finished reading.

Two 16-bit counters, ``captured`` and ``dropped``, count accepted and dropped
strobes. They wrap and are cleared by reset. A strobe that is sampled while
the unit is in reset is neither accepted nor counted.

3.5 Configuration load
----------------------

The working copy of STRIDE, PHASE, SEED and LOADING is loaded from
``cfg_data`` in the cycle in which the synchronized ``cfg_req`` is high and
``cfg_ack`` is low, and ``cfg_ack`` rises at the same edge. It falls one edge
after the synchronized ``cfg_req`` falls. A STRIDE field of 0 is stored as 1. The working copy has no reset,
because it is used only once ``cfg_valid`` is set by the first load after
reset. A strobe accepted in the cycle of a load uses the previous values.

``rx_ready`` is the reset level delayed by one register. It is low in reset
and rises one edge after the reset ends. The register block sends the whole
configuration again on every rising ``rx_ready``.

3.6 Status snapshot
-------------------

In the cycle in which the synchronized ``snap_req`` is high and ``snap_ack``
is low, ``snap_data`` is loaded and ``snap_ack`` rises at the same edge.
``snap_data`` has no reset and holds its value until the next request. Its
fields are listed below.

=======  ==============  ==============================================
Bits     Field           Meaning
=======  ==============  ==============================================
34       ``cfg_valid``   configuration loaded since the last reset
33       ``full``        history full, or held by clk_sol
32       ``capturing``   a burst is being written (FILLING)
31:16    ``dropped``     strobes dropped since the last reset
15:0     ``captured``    strobes accepted since the last reset
=======  ==============  ==============================================

3.7 Reset
---------

The reset of the unit is synchronous. It clears the ownership state,
``full``, the strobe register, the window pipeline valid bits and write
enables, the counters, ``cfg_valid``, ``cfg_ack``, ``snap_ack`` and
``rx_ready``. A capture in progress is abandoned, and the windows already
written stay in the history but are never handed to clk_sol. The pass-through
stages, the synchronizers and the held registers (``loading_held``,
``snap_data``, the working copy) keep their contents.

The unit needs its reset to be low for at least 16 clk_rx cycles (20.6 ns).
Two round trips set this length:

#. ``rx_ready`` must stay low for longer than one clk_reg period (10 ns, 7.8
   clk_rx cycles) plus the synchronizer aperture, or the register block can
   miss the rising edge and never resend the configuration.
#. A ``full`` that the reset drops can already have been taken by clk_sol.
   clk_sol raises ``owned`` only in the cycle after one in which its
   synchronized ``full`` was high, so ``owned`` rises at most 3 clk_sol cycles
   after ``full`` falls and is seen through two clk_rx stages, at most 6
   clk_rx cycles in all. Capture must still be in reset
   when it arrives, or it would accept a burst into a history that clk_sol
   reads.

The block's minimum reset length in the Interface Specification, section 5.2,
is longer than both.

3.8 Size and logic depth
------------------------

The unit was synthesized alone with yosys and ABC on the RVT SS library, with
an ideal clock and without wire load or fanout repair. The figures are listed
below.

===========================================  ===============
Item                                         Value
===========================================  ===============
Cells, DFFHQx4 mapping                       3,464
Cells, DFFHQNx1 mapping, 2,224 INVx1 added   5,670
Flip-flops                                   2,291
Pass-through flip-flops                      1,920
Window pipeline flip-flops                   177
Longest path, strobe accept to load enables  620 ps, 4 gates
Coarse step, PHASE code to ``coarse``        363 ps, 4 gates
Preamble reference step                      334 ps, 4 gates
===========================================  ===============

The longest path runs from the ownership state through the accept term, which
drives 59 load enables and will be buffered in the flow. Every path leaves at
least 600 ps of the 1.286 ns period before wires and clock skew.
