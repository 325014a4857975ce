.. ======================================================================
.. specification.rst  Design specification of the vnle_trainer block
.. ======================================================================

=========================================
Multihull-VNLE Trainer: Specification
=========================================

The trainer computes the 18 taps of the Volterra equalizer of one 50G PON
upstream port from the 4 us training preamble of each burst. It captures 256
nine-sample windows of the received signal on clk_rx, accumulates the 18 by 18
correlation matrix of their Volterra terms and their cross-correlation with the
known preamble on clk_sol, solves the diagonally loaded normal equations by
Cholesky factorization, and hands the rounded taps back to clk_rx. The 384-bit
sample bus passes through the block with a fixed latency of 5 clk_rx cycles.
The ports, registers and protocols are given in the vnle_trainer Interface
Specification. This document gives the internal design.

The block is one flat level, ``vnle_trainer``, in ASAP7 with 7.5-track RVT,
LVT and SLVT cells and ten kit register-file macros.

Release 1.3 adds the tap freeze bit ``CONFIG.FREEZE``, which lets software
hold the taps of a port while its bursts go on, and sets the sticky error bits
also on the event that wraps a count to 0 (section 6.1.6). Both are made as a
functional ECO on the routed database of release 1.2 (section 15). Text that
applies to release 1.3 alone says so, and everything else holds for both
releases.

1. Clocks, Resets and Modes
===========================

1.1 Clocks
----------

The three clocks are mutually asynchronous. Their periods and uncertainties
are listed below.

=========  ===========  ==========  ============  ===========  ============
Clock      Frequency    Period      Setup unc.    Hold unc.    Reset
=========  ===========  ==========  ============  ===========  ============
clk_sol    900 MHz      1.111 ns    33 ps         8 ps         rst_sol_n
clk_rx     777.6 MHz    1.286 ns    39 ps         8 ps         rst_rx_n
clk_reg    100 MHz      10.0 ns     300 ps        8 ps         rst_reg_n
=========  ===========  ==========  ============  ===========  ============

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF
(0.77 V, 0 C) for hold, with 5% on-chip variation on cells and nets and 10% on
the register-file macros, which have only a typical timing view.

1.2 Resets
----------

Each reset port feeds a ``vnle_reset_sync``: two flip-flops with asynchronous
assertion and synchronous release, followed by two plain flip-flops of the
same domain. All logic behind it uses synchronous reset, because no ASAP7 scan
flip-flop has an asynchronous reset. The two plain stages make the domain's
reset rise and fall only at its clock edges. An asynchronously asserted reset
that fed state registers and clock-gate enables directly could clear some bits
of a state register and not others in one cycle, or change a gate enable at
the clock edge.

Three rules keep a reset of one domain from corrupting its neighbours.
Synchronizer flip-flops carry no reset, so a far-side level is never seen
stale after release. Held data registers of a crossing carry no reset and
load only while both handshake levels are low. Every register clock gate is
enabled while its domain is in reset, so gated logic sees the reset. The
macro clock gates follow only their port enables, because the macros hold
no reset state.

The minimum reset length is given in the Interface Specification, section 5.2.

1.3 Modes
---------

Mode ``func`` runs the clocks of section 1.1 with ``scan_en`` and
``test_mode`` at 0. Mode ``shift`` runs all three clocks at 100 MHz with both
at 1. In shift mode ``scan_en`` opens every clock gate, the macro clock gates
too, and ``test_mode`` bypasses the reset synchronizers.

2. Data Flow
============

2.1 Units
---------

Every unit is one module in one file. Memories, clock gates and synchronizers
are instantiated only through their wrappers. Register arrays are packed
vectors, and a word at a computed index is written by compare, so that
synthesis infers no memory from them and keeps every flip-flop under its RTL
name. Synthesis also runs without state machine recoding for the same reason,
because the sign-off comparison with the RTL matches registers by name. The
units are listed below.

==========================  ========  ===============================================
Unit                        Clock     Function
==========================  ========  ===============================================
``vnle_capture``            clk_rx    pass-through, window select, PRBS, history write
``vnle_regressor``          clk_sol   history read, 18 terms, broadcast repeaters
``vnle_lane`` (LANES)       clk_sol   two term selects, 8 by 8 multiply, accumulate
``vnle_pass_ctrl``          clk_sol   passes, entry map, bank writes, solver start
``vnle_solver``             clk_sol   Cholesky, substitution, tap rounding
``vnle_solver_mac`` (4)     clk_sol   multiply-accumulate unit of the solver
``vnle_rsqrt``              clk_sol   reciprocal square root of the pivot
``vnle_tap_port``           both      tap holding register, handshake, tap output
``vnle_regs``               clk_reg   register port, configuration, status
``vnle_history_ram`` (2)    both      fakeregfile_128x64 wrapper, a clock gate a port
``vnle_bank_ram`` (8)       clk_sol   fakeregfile_32x46 wrapper, a clock gate a port
``vnle_clock_gate``         any       ICGx1_ASAP7_75t_R wrapper
``vnle_sync``               any       two-stage synchronizer without reset
``vnle_reset_sync``         any       reset synchronizer and reset stages
==========================  ========  ===============================================

2.2 Number formats
------------------

The formats of the data path up to the banks are listed below. All values are
two's complement. The solver's internal formats are given in section 5.

==========================  =======  ============  ===================================
Quantity                    Bits     Range         Definition
==========================  =======  ============  ===================================
Sample x                    6        -32 to 31     from ``rx_data``
Linear term                 8        -32 to 31     x, sign-extended
Quadratic term              8        -124 to 127   floor(a x b / 8), saturated
Reference term              8        -16 or +16    16 for a PRBS 1, -16 for a 0
Lane product                16       -16,256 to    product of two terms
                                     16,129
Correlation entry E(i,k)    24       below 2^22    sum of 256 products
Bank word                   46       below 2^23    E(i,k) x 2^22 (22 fraction bits)
LOADING                     22       64 to 2^22-1  added to every diagonal entry
Tap                         12       -2048 to      w x 1024, rounded half up and
                                     2047          saturated (Q2.10)
==========================  =======  ============  ===================================

The 24-bit accumulator cannot overflow: the largest term magnitude is 127
(the reference is 16), so one product is at most 16,129 in magnitude and 256 of
them stay below 2^22. A diagonal entry plus the largest LOADING stays below
2^23, which the bank word holds.

2.3 History
-----------

History word n (0 to 255) is at address n mod 128 of history macro n / 128.
Bits 53:0 hold the nine samples (sample j of the window in bits 6j+5:6j), bit
54 the reference bit of the centre symbol, and bits 63:55 are 0.

2.4 Correlation entries and banks
---------------------------------

The 171 entries of the lower triangle of the term correlation and the 18
cross-correlations form rows 0 to 18 of an augmented matrix, 189 entries in
all. Entry (i, k), with k from 0 to 17 and i from k to 18, is the sum over the
256 windows of term i times term k, where term 18 is the reference term.

The entries are numbered column by column: e runs over k = 0 to 17 and, within
a column, over i = k to 18. In pass q, lane l computes entry q x LANES + l.
The pass count is 189 / LANES, rounded up.

Entry (i, k) is stored in bank (i + k) mod 8 at address base(k) + (i - k) / 8
(integer division), where base(k) is 3k for k up to 3, 9 + 2(k - 3) for k from
3 to 11, and 25 + (k - 11) from 11 on. Column k has 19 - k entries and takes
one address in each bank for every eight of them, so columns 0 to 2 take three
addresses, columns 3 to 10 two and columns 11 to 17 one, 32 in all. Four
consecutive rows of one column always lie in four different banks. The
largest bank holds 26 entries.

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

In release 1.3 a registered strobe can also be ignored. The strobe is ignored
when ``cfg_valid`` is set and the working-copy bit ``cfg_freeze`` is 1, in any
state of the history, and an ignored strobe is neither accepted nor dropped.
The outcome of a registered strobe in release 1.3 is listed below. Release 1.2
behaves as the rows with ``cfg_freeze`` at 0.

=============  ==============  =============  ==========
``cfg_valid``  ``cfg_freeze``  State          Outcome
=============  ==============  =============  ==========
0              0 or 1          any            dropped
1              0               FREE           accepted
1              0               not FREE       dropped
1              1               any            ignored
=============  ==============  =============  ==========

An ignored strobe leaves the ownership state, the window pipeline, the
preamble reference and both counters as they are. No window is written,
``full`` does not rise and no solve starts, so no tap strobe follows from it.
The pass-through stages do not depend on the strobe and keep their latency of
5 clk_rx cycles.

A burst accepted before the load that sets ``cfg_freeze`` is captured and
trained as usual. The history and the solver can hold two bursts at once, one
captured and one in its solve (section 4.7), so two tap strobes can still
follow a write that sets FREEZE. The bound that the host can rely on is given
in the Interface Specification, section 4.5.

3.5 Configuration load
----------------------

The working copy of STRIDE, PHASE, SEED and LOADING is loaded from
``cfg_data`` in the cycle in which the synchronized ``cfg_req`` is high and
``cfg_ack`` is low, and ``cfg_ack`` rises at the same edge. It falls one edge
after the synchronized ``cfg_req`` falls. A STRIDE field of 0 is stored as 1. The working copy has no reset,
because it is used only once ``cfg_valid`` is set by the first load after
reset. A strobe accepted in the cycle of a load uses the previous values.

In release 1.3 the working copy also holds ``cfg_freeze``, loaded from
``cfg_data[45]`` by the same load. A strobe in the cycle of a load is judged
on the previous ``cfg_freeze``, so a load that sets the bit still lets that
strobe be accepted, and a load that clears it still ignores that strobe.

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

In release 1.3 ``cfg_freeze`` is part of the working copy and keeps its value
through the reset. Because ``cfg_valid`` is cleared, a strobe after the reset
is dropped and counted, as in release 1.2, even when ``cfg_freeze`` is 1. The
configuration that the register block sends on the rise of ``rx_ready``
restores ``cfg_valid`` and carries the current FREEZE.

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

4. Correlation Engine
=====================

The correlation engine runs on clk_sol. ``vnle_pass_ctrl`` takes the history
from capture, reads its 256 windows once per pass and hands the window index
to ``vnle_regressor``, which reads the history macros, forms the 18 terms and
broadcasts them through one repeater register per group of six lanes. Each
``vnle_lane`` multiplies two selected terms and accumulates one correlation
entry over the pass. At the end of each pass pass control writes the lane
results into the eight banks while the next pass runs, and after the last
pass it writes the rest and starts the solver. Entries, bank map and number
formats are defined in sections 2.2 and 2.4.

4.1 Term word
-------------

The regressor forms the 18 terms of the Interface Specification, section 3.2,
from the nine samples of a history word (section 2.3). Term j (0 to 17) is
placed in bits 8j+7:8j of the 144-bit term word. The reference bit of the
centre symbol travels beside the word as one bit, and the lane turns it into
the reference term (+16 for 1, -16 for 0) when a select is 18.

The five squares are built from the 21 distinct partial products of the
sample magnitude, which is about half the logic of a general 6 by 6
multiplier. The four adjacent products use a signed multiplier. Both are
shifted right by three and saturated at +127 before the term register.

4.2 Pipeline and latencies
--------------------------

All stages are registered and every term or product stage has a full clk_sol
cycle. The stages are listed below for a read that pass control issues in
cycle t.

=========  ==================  ==================================================
Cycle      Unit                Register or event
=========  ==================  ==================================================
t          pass control        ``rd_valid``, ``rd_index``, ``rd_first``,
                               ``rd_last``; ``hist_ren`` and ``hist_raddr`` are
                               decoded from them without a register
t + 1      history macro       read data, selected by the registered
                               ``rd_index[7]``; terms formed
t + 2      regressor           term register (144 bits, reference, flags)
t + 3      regressor           repeater register of each group, lane inputs
t + 4      lane                operand register (two selected terms)
t + 5      lane                product register (16 bits)
t + 6      lane                accumulator, and ``result`` at the last window
=========  ==================  ==================================================

``valid``, ``first`` and ``last`` travel with the terms. A lane loads its
accumulator with the product when ``first`` is set and adds the product in
every other cycle, in one 24-bit addition, because consecutive windows hit the
same entry. At ``last`` the sum is loaded into ``result``. For a pass whose
last read is in cycle L, ``result`` is valid from cycle L + 6 and holds until
cycle L + 262, when the next pass loads it. After the last pass it holds
until the next training.

A lane takes ``sel_a`` and ``sel_b`` from its ports in the cycle that carries
``first`` and holds them for the rest of the pass. Pass control changes the
selects in the cycle of the first read of a pass, three cycles before any lane
uses them.

``lane_enable`` is high from the first read of a training until cycle L + 5
of its last pass, the last cycle whose edge registers a result. The lane
clock therefore runs for 256 x passes + 5 cycles per training and is stopped
during the solve.

4.3 Pass schedule
-----------------

A training runs 189 / LANES passes (rounded up) of 256 reads each, back to
back and without a gap. ``rd_first`` marks index 0 and ``rd_last`` index 255
of every pass. The results of a pass are written while the next pass reads,
and those of the last pass before the solver starts. The schedule at each
supported lane count is listed below, with the cycle of ``solver_start``
counted from the clk_sol edge that first samples ``full`` high.

=======  ======  ==================  ======================  ===============
LANES    Passes  Entries in the      Bank write cycles of    ``solver_start``
                 last pass           the last pass           cycle
=======  ======  ==================  ======================  ===============
24       8       21                  8                       2,063
25       8       14                  5                       2,060
26       8       7                   3                       2,058
27       7       27                  9                       1,808
28       7       21                  8                       1,807
=======  ======  ==================  ======================  ===============

The cycle of ``solver_start`` is 2 + 256 x passes + 5 + W, where W is the
number of write cycles of the last pass. At 24 lanes it is made up of two
synchronizer cycles, 2,048 reads, six cycles from the last read to the last
result and eight write cycles, the last of which carries ``solver_start``.
This is the 3 + 2,048 + 12 cycles of the training budget (section 7). The
passes before the last take 7 to 9 write cycles, well inside the 256 cycles
that the results are held.

4.4 Entry map
-------------

In pass q lane l computes entry e = q x LANES + l, with the column-major
numbering of section 2.4, so its selects are ``sel_a`` = i and ``sel_b`` = k.
Pass control holds the map as a table that is evaluated at elaboration: each
select bit of each lane is a function of the 3-bit pass count and synthesizes
to one or two gates, about 130 cells at 24 lanes. A shift chain that walked
(i, k) into the lanes would need 10 x LANES flip-flops with load enables and
cost more. Lanes past entry 188 in the last pass keep the selects of the pass
before, and their results are not written.

The bank writer walks the same order with three counters: row i, column k
and the lane of the current segment. The row and column carry over from one
pass to the next and are cleared when ``owned`` rises.

4.5 Bank writes
---------------

Each write cycle takes one segment: up to four lanes that hold consecutive
rows of one column. A segment ends at four lanes, at the end of the column or
at the last lane of the pass. Consecutive rows of a column lie in consecutive
banks (section 2.4), so the banks of a segment are distinct, and also
distinct modulo 4. The data path uses this in two steps. Each lane result is
first picked by lane number modulo 4 (a one-of-seven select), and the four
words are then rotated onto the four bank classes (bank number modulo 4) and
registered. Banks b and b + 4 share one class word, and only one of them is
enabled in a cycle. A segment spans at most two addresses of its column,
base(k) + (i - k) / 8 and the next one, so both are registered with a near
and a far enable per bank.

The word written is E(i, k) x 2^22: the 24-bit result in bits 45:22 and zeros
in bits 21:0. A segment is formed in cycle c from the held lane results,
registered at the end of c, presented to the banks in cycle c + 1 and written
at the end of c + 1. The writer of a pass starts in cycle L + 6.

The bank write port is shared with the solver. The registered write signals
of pass control are zero outside its write cycles, and the port is their OR
with the solver's write port gated by "pass control not writing". The
solver's ``bank_wen``, ``bank_waddr`` and ``bank_wdata`` therefore reach the
banks without a register in every other cycle, and the solver must hold its
``bank_wen`` low while it is idle. Pass control writes only between the rise
of ``owned`` and ``solver_start``, while the solver is idle.

4.6 Solver start
----------------

``solver_start`` is a one-cycle pulse in the cycle in which the last bank
write is presented. The write lands at the end of that cycle, and the solver,
which samples ``start`` at the same edge, can issue its first bank read one
cycle later at the earliest. ``solver_loading`` is loaded from
``loading_held`` when ``owned`` rises and holds until the next rise, which
waits for ``solver_done``. ``solver_enable`` is high from the ``solver_start``
cycle up to and including the ``solver_done`` cycle.

4.7 History handshake with capture
----------------------------------

The history belongs to clk_sol from the rise of ``owned`` until its fall after
the last read. ``full`` is synchronized with ``vnle_sync``. The levels are
listed below.

=================  =========  ==================================================
Signal             Driver     Meaning
=================  =========  ==================================================
``full``           capture    256 windows written, history waiting or in use
``loading_held``   capture    LOADING of the burst, stable while ``full`` is high
``owned``          pass ctl   history in use by clk_sol
=================  =========  ==================================================

``owned`` rises when synchronized ``full`` is high, pass control is armed, no
training is in progress (from the rise of ``owned`` to ``solver_done``) and
``solver_busy`` is low. With the solver idle it rises at the second edge after
the edge that first samples ``full`` high, and the first read is issued in the
same cycle. ``owned`` falls at the edge that ends the last read of the last
pass. That edge is also the one at which the macro samples the last read, and
capture sees the fall two clk_rx edges later at the earliest.

Pass control is armed while ``owned`` and synchronized ``full`` are both low,
and disarmed when ``owned`` rises, so one ``full`` level is trained only once.
A fall of ``full`` during a training, which a reset of clk_rx causes, is
ignored, and the training runs to its end. When ``full`` rises while a solve
is still running (bursts at the shortest spacing), ``owned`` waits for
``solver_done``.

The armed flag resets to 1. A reset of clk_sol lasts longer than the round
trip of ``owned`` to capture and of ``full`` back (Interface Specification,
section 5.2), so a ``full`` level still seen when the reset ends belongs to a
history that has not been read, and it is trained (Interface Specification,
section 5.1).

4.8 Status
----------

Two 16-bit counters wrap and are cleared by reset: ``trained`` counts
``solver_done`` pulses without ``solver_singular``, and ``singular_count``
those with it. ``snap_req`` is synchronized with ``vnle_sync``. When it is
seen high with ``snap_ack`` low, the held snapshot register is loaded and
``snap_ack`` rises in the same edge. ``snap_ack`` falls when ``snap_req`` is
seen low. The snapshot register has no reset. Its fields are listed below.

=======  ==================  ===========================================
Bits     Field               Meaning
=======  ==================  ===========================================
15:0     ``trained``         solves finished without a small pivot
31:16    ``singular_count``  solves stopped on a small pivot
32       ``solving``         a solve runs (``solver_start`` to ``done``)
33       ``first_pending``   release 1.3: first snapshot since a reset
=======  ==================  ===========================================

In release 1.3, ``first_pending`` is set by reset and cleared when a
snapshot is taken, so bit 33 is 1 in exactly the first snapshot after a
clk_sol reset (section 6.1.6).

4.9 Reset
---------

A clk_sol reset clears ``owned``, the read counters, the write enables,
``solver_start``, ``solving``, the counters and ``snap_ack``, and it sets the
armed flag and, in release 1.3, ``first_pending``. A training in progress is
aborted and starts no solve. The regressor and lane flags (``valid``,
``first``, ``last`` in every stage) are cleared, and the lane clock gate is
open during reset. Term, product, accumulator and result registers, the bank
write data, ``solver_loading`` and the snapshot register have no reset,
because every one is loaded before it is used.

4.10 Size and logic depth
-------------------------

Each unit was synthesized alone with yosys (Booth multipliers) and mapped by
ABC onto the RVT SS library with DFFHQNx1 flip-flops, once for area and once
with the flow's speed script at 1.111 ns. The slack is from OpenSTA on the
speed-mapped netlist, with an ideal clock, inputs at 150 ps and without wires.
The figures at 24 lanes (4 groups) are listed below.

==================  ==========  ===========  ===========  ==========  =========
Unit                Plan        Cells, area  Cells,       Flip-flops  Slack
                                mapping      speed map                (ps)
==================  ==========  ===========  ===========  ==========  =========
``vnle_lane``       850         802          1,095        94          341
``vnle_regressor``  1,800       2,355        2,806        714         191
``vnle_pass_ctrl``  1,500       2,130        2,641        251         375
==================  ==========  ===========  ===========  ==========  =========

At 28 lanes (5 groups) the regressor takes 2,628 cells and pass control
2,210 in the area mapping, and the lane is unchanged.

The critical path of the lane is the 8 by 8 multiplier, about 710 ps with the
clock-to-output time. The regressor's is the 6 by 6 product from the macro
read data to the term register. In pass control the longest path runs from
the pass count through the select table to ``lane_sel_a`` and ``lane_sel_b``.
Its nets fan out to every lane and are barely buffered in this mapping, which
leaves only 26 ps at 28 lanes. The flow's repair buffers them. The selects are
used three cycles after the pass count changes (section 4.2), so these paths
may also take a three-cycle multicycle exception from the pass count to the
lane select and operand registers.

The regressor count holds about 580 inverters that drive the repeater
outputs, because the only flip-flop of the library has an inverted output,
and most of them remain when the lanes are synthesized with it. The repeater
registers are marked keep, so synthesis does not merge them into one. In pass
control, the bank port that is shared with the solver takes about 450 cells
for its 416 bits, the one-of-seven lane result select about 340 and the
rotation onto the bank classes about 240.

5. Solver
=========

The solver factors the loaded correlation matrix by left-looking
Cholesky in place in the eight banks. It then substitutes forward and
back and rounds the 18 taps. Four multiply-accumulate lanes
(``vnle_solver_mac``) work on four consecutive rows of one column in
each cycle, and one reciprocal square root unit (``vnle_rsqrt``) serves
the pivots. The arithmetic is pure fixed point. The reference model
(``model/solver.py``) carries the same arithmetic and the same schedule
cycle by cycle, and the RTL matches it bit for bit in taps, singular
flag, cycle count and final bank contents.

5.1 Operation
-------------

A one-cycle ``start`` pulse begins a solve with the entries already in
the banks and ``loading`` held until ``done``. The solver computes, for
columns j = 0 to 17 of the augmented matrix (rows 0 to 18, row 18 is
the cross-correlation):

* s(i,j) = A(i,j) - sum over k < j of L(i,k) L(j,k), with A(j,j)
  increased by the loading,
* the pivot d(j) = s(j,j), its reciprocal square root r(j), and
  L(i,j) = s(i,j) r(j) for i > j.

Row 18 of L is the forward-substitution result y. Back substitution
solves L^T w = y with the tap registers, reading only L from the banks.
Tap j belongs to term j.

The solve stops when a pivot is below half the loading. ``done`` and
``singular`` are then raised together and the taps keep their previous
value. In exact arithmetic the pivots of a loaded correlation matrix are
never below the loading, so the stop is reached only by entries that are
not a correlation matrix or by rounding residue.

The ports are listed in the following table.

================  =====  ====  ============================================================
Port              Width  Dir   Function
================  =====  ====  ============================================================
``start``         1      in    one-cycle pulse, starts a solve
``loading``       22     in    loading in entry units, 64 or more, held to done
``busy``          1      out   high from the cycle after start through the done cycle
``done``          1      out   one-cycle pulse at the end of a solve
``singular``      1      out   valid with done, pivot below half the loading
``taps``          216    out   tap j in bits 12j+11:12j, valid from done to the next start
``bank_ren``      8      out   one read enable per bank, data the cycle after
``bank_raddr``    40     out   5 bits per bank
``bank_rdata``    368    in    46 bits per bank
``bank_wen``      8      out   one write enable per bank
``bank_waddr``    40     out   5 bits per bank
``bank_wdata``    368    out   46 bits per bank
================  =====  ====  ============================================================

Every bank port is driven straight from a flip-flop, because the bank
read clock is scheduled 100 ps early and the macro pins need 50 ps of
setup. The four lanes always use four consecutive banks, so banks b and
b+4 are never used in one cycle by the same port. They therefore share
one address register and one write data register, and only the enables
are kept per bank.

The tap register fills during back substitution, one tap per step, and
is complete in the cycle of ``done``. The clock gate in front of the
solver must stay open while ``busy`` is high, so that ``done`` falls.
No bank port is used while ``busy`` is low.

5.2 Number Formats
------------------

Qm.n denotes a two's complement number with m integer bits (sign
included) and n fraction bits. Every multiplier operand is 24 bits wide.
The formats are listed in the following table.

========================  ==============  ===============================================
Quantity                  Format          Source
========================  ==============  ===============================================
Bank word                 Q24.22          entry E << 22, later s or L
Entry operand             Q24.0           bank word bits 45:22, plus loading on the diagonal
L operand                 Q13.11          bank word bits 34:11
Scaled s operand          Q13.11          bank word bits (35+e):(12+e), value s 2^-(e+1)
Reciprocal mantissa rm    Q2.22           1/sqrt(m), m = d 4^-e in [1, 4)
Reciprocal r              U(-2).25        23 bits unsigned, r = rm 2^-e
Neighbour factor c        Q10.14          c(j) = L(j,j-1) r(j)
w operand                 Q7.17           aligned product bits 28:5
y and w register          Q13.11          aligned word bits 34:11
Product                   Q24.22          48-bit product shifted right, low 46 bits
Accumulator               Q24.22          46 bits, single-cycle subtract
Tap                       Q2.10           12 bits
========================  ==============  ===============================================

Every product is formed exactly and shifted right (floor) to Q24.22. The
shift depends on the operand pair and is given in the following table.

==========================  ============  =====
Product                     Operands      Shift
==========================  ============  =====
Dot product, entry load     L x L, E x 1  0
Back chain                  c x y         3
Back update                 L x w         6
Column scaling              s x rm        10
Tap value                   r x y         14
==========================  ============  =====

The loaded pivot is below 2^23 and every partial sum of a row below
2^23 in magnitude, so the accumulator cannot overflow. The y register
has the width of a multiplier operand, because y(j) enters the X
operation as its b operand. A tap therefore saturates correctly for any
w below 2^12 in magnitude, and a larger w wraps. L is below
2^11.5 in magnitude. The shift by e+1 keeps the scaled s operand below
2^11.5 as well.

5.3 Reciprocal Square Root
--------------------------

The pivot is normalized to d = m 4^e with e = max(0, (p - 22) >> 1),
where p is the position of the leading one of the bank word, and m is
taken as U2.22. For a pivot at or above the smallest loading e lies in
2 to 11. The top seven bits of m index a table of 96 secant lines
(A in U1.16, B in U0.12 per unit of m), each lowered by half its peak
error. With delta the low 17 bits of m, the unit computes:

* r0 = A - ((B delta) >> 18), about 14 correct bits,
* t1 = (r0 r0) >> 8, t3 = (3 2^46 - m t1) >> 22,
* r1 = (r0 t3) >> 17, one Newton step in U1.24,
* rm = r1 >> 2, r = r1 >> (e - 1),
* c = (h r) >> 22 with h = L(j,j-1).

Every shift is a floor. The relative error of rm 2^-e is below 2^-21.
The unit has one 26 by 27 multiplier in two stages. The first stage
forms radix-4 Booth rows of the unsigned operand y and reduces them in
a carry-save tree to two rows, and the second adds them. The operand
registers are loaded by the stage that forms the next operand, so no
select sits in front of the tree. For t3 the multiplicand is -m and
3 2^46 enters the tree as one more row. B delta has its own Booth tree,
and the subtraction from A follows its final add. The stages are listed
in the following table, counted from the cycle after the pivot reaches
the accumulator.

======  ============================================================
Stage   Work
======  ============================================================
0       leading one, normalize, pivot test
1       table
2       B delta in carry-save form
3       r0
4, 5    t1
6, 7    t3 (ready flag raised in stage 7)
8, 9    r1, rm, r, e
10, 11  c
======  ============================================================

The pivot test compares d with the loading shifted left by 21
(half the loading in Q24.22).

5.4 Lanes and Operations
------------------------

Every operation is issued to the four lanes at once. Lane m works on
entry (i0+m, k) of a column, or on entry (j, i0+m) of a row in back
substitution. Entry (i, k) is in bank (i + k) mod 8, so the four lanes
always read four different banks. A lane has an a operand register, the
radix-4 Booth digits of b, a multiplier in two stages, a product
register, an accumulator and its y registers. The b operand is common
to the four lanes, but every lane registers its own Booth digits of it,
because one copy would drive the rows of all four lanes. The first
multiplier stage reduces the 13 Booth rows to two rows in a carry-save
tree. The second adds them and applies the shift. Lane m holds y(j) for
j mod 4 = m, which is five words in lanes 0 and 1 and four in lanes 2 and 3,
so the four lanes hold exactly the 18 words of y. A y word is selected by a
3-bit index, and an index past the last word of a lane is never used.

The operations are listed in the following table.

=======  =====================  ============================  ===========================
Op       a operand              b operand                     Accumulate stage
=======  =====================  ============================  ===========================
INIT     entry (+ loading)      one                           acc = product
DOT      L(i,k) from the bank   pivot-row file, or lane 0     acc = acc - product
FIN      own scaling product    lane 0 scaling product        acc = acc - product, pivot
SCALE    s(i,j) >> (e+1)        rm                            write L(i,j), capture y
X        r(j) or c(j)           y(j)                          tap j, y(j-1) -= c y
UPD      L(j,i) from the bank   w(j), then held               y(i) -= L w
=======  =====================  ============================  ===========================

The pivot-row file (17 words) holds row j of L. The first group of a
column copies it from lane 0 while lane 0 reads it for the diagonal, and
FIN adds its last word. Two 18-word files keep r(j) and c(j) for back
substitution.

5.5 Pipeline Timing
-------------------

An operation is issued in cycle t-1 and loads the bank read enables and
addresses at the end of that cycle, so the banks read it in cycle t.
The lane stage latencies are given in the following table.

=====  ==================================================
Cycle  Stage
=====  ==================================================
t-1    issue, scoreboard, bank read enable and address registers
t      bank read
t+1    read data, operand registers and Booth digits loaded at the end
t+2    multiplier stage 1 (Booth rows, carry-save tree)
t+3    multiplier stage 2 (final add, shift), product register
t+4    accumulator, y registers, bank write registers
t+5    bank write
=====  ==================================================

The shift, accumulator, y register and write-data selects of a stage
are decoded one cycle ahead and registered, so each wide select starts
at a flip-flop.

The read data is first selected between banks b and b+4 of each pair
and then rotated to the lanes by the row and column of the operation.
The write data is rotated the other way into the pair registers,
through an AND-OR of the four lanes with registered pair selects.

A read of a row group waits while an operation that reads the banks in
the four cycles before it, or in the cycle of its own issue, still has
to write an overlapping row group of the same column.
This scoreboard is the only stall. It holds the schedule to the rule
that no entry is read before its final value is written and that no
address is read and written in one cycle.

5.6 Schedule
------------

Step j (1 to 17) runs three phases, and the steps follow each other
without a gap.

* Scale: once r(j-1) is ready, the rows j to 18 of column j-1 are
  scaled in groups of four. FIN(j) is placed in the fourth slot, three
  cycles after the first scaling group, and takes both of its operands
  from the product registers. It ends the diagonal group of column j and
  starts the reciprocal of pivot j.
* Groups: the other row groups of column j are formed against the
  pivot-row file (one INIT and j DOT slots each) and written back.
* Look-ahead: the partial sums of rows j+1 to j+4 in column j+1 over
  k < j are formed while the reciprocal of pivot j is computed. They
  stay in the accumulators until FIN(j+1).

Step 0 is one INIT of the first diagonal group and the look-ahead INIT
of column 1. Step 18 scales row 18 of column 17. The loop from one
reciprocal to the next is 17 cycles: the first scaling group, FIN three
cycles later, its accumulator four cycles after that, the reciprocal
stage 0 one cycle later, and the next scaling group, which is issued in
stage 8 and reads the banks in stage 9. The look-ahead hides most of
this loop, so each reciprocal stage adds about three cycles to the
solve.

Back substitution runs one X operation per step j = 17 down to 0. X
reads y(j), forms tap j from w(j) = r(j) y(j) in lane j mod 4 and
subtracts c(j) y(j) from y(j-1) in lane (j-1) mod 4, so the chain from
one step to the next is a single product. The updates of rows i < j-1
by w(j) follow from three cycles after X, with w(j) taken from the
product register and held. The step period is the larger of 4 and one
more than the number of update groups. ``done`` follows seven cycles
after the X of step 0.

The cycle counts of the model are given in the following table. They do
not depend on the data, except that a singular solve ends one cycle
after the pivot test.

=======================  ======  ===========
Part                     Cycles  Issue slots
=======================  ======  ===========
Steps 0 to 3             73      60
Steps 4 to 14            341     337
Steps 15 to 18           59      40
Back substitution        83      58
Total, start to done     556     495
=======================  ======  ===========

The solve takes 556 clk_sol cycles against the 600 of the training
budget (Architecture Plan, section 7). The solve makes 1,538 bank reads
and 324 bank writes, with at most one read and one write per bank in
any cycle. ``python3 model/solver.py --schedule`` prints the schedule
and fails when a bank conflict or an early read occurs or the count
exceeds 600.

5.7 Accuracy
------------

On random channel and uniform matrices with loadings from 64 to 65536
the taps match a double-precision solve rounded to Q2.10 within one
LSB. The unit test compares the RTL with the model on structured and
random matrices, a saturating case and a singular case.

6. Tap Port, Registers and Resets
=================================

6.1 Registers and Register Port
-------------------------------

6.1.1 Structure
~~~~~~~~~~~~~~~

``vnle_regs`` runs on clk_reg. It holds the configuration registers, a
configuration shadow that is copied to the clk_rx domain, a copy of the
latest status snapshot from each of clk_rx and clk_sol, and the two sticky
error bits. Every level that enters from another clock passes through its own
``vnle_sync`` instance (``rx_ready``, ``cfg_ack``, ``rx_snap_ack`` and
``sol_snap_ack``). The shadow has no reset. Every other register of
the unit is reset synchronously by ``rst_n``.

6.1.2 Register map
~~~~~~~~~~~~~~~~~~

The registers are listed below with the place that their value comes from.
Addresses are byte addresses. Only the eight listed addresses decode. Any other
address, including an unaligned one such as 0x01, reads 0, ignores writes and
is still acknowledged.

=======  ============  ======  ============  =========================================  ===============
Address  Name          Access  Reset         Fields                                     Source
=======  ============  ======  ============  =========================================  ===============
0x00     ``CONFIG``    RW      0x0000_0001   [1:0] STRIDE, [13:8] PHASE,                register
                                             [16] FREEZE (release 1.3)
0x04     ``SEED``      RW      0x0000_7FFF   [14:0] SEED                                register
0x08     ``LOADING``   RW      0x0000_0400   [21:0] LOADING                             register
0x0C     ``STATUS``    RO      0x0000_0000   [0] CONFIG_LOADED, [1] CAPTURING,          see 6.1.5
                                             [2] HISTORY_FULL, [3] SOLVING
0x10     ``ERRORS``    W1C     0x0000_0000   [0] SINGULAR, [1] DROPPED                  see 6.1.6
0x14     ``CAPTURED``  RO      0x0000_0000   [15:0] bursts accepted                     rx snapshot
0x18     ``TRAINED``   RO      0x0000_0000   [15:0] solves ended with taps              sol snapshot
0x1C     ``DROPPED``   RO      0x0000_0000   [15:0] bursts dropped                      rx snapshot
=======  ============  ======  ============  =========================================  ===============

STRIDE is stored as written, so 0 reads back as 0, and clk_rx treats it as 1.
A LOADING write below 64 stores 64. Writes to the read-only registers are
ignored.

FREEZE is the register ``freeze`` of release 1.3. It has a synchronous reset
to 0, so the reset value of ``CONFIG`` is unchanged. Release 1.2 does not
store bit 16 of ``CONFIG``: a written 1 is ignored and the bit reads 0.

6.1.3 Port timing
~~~~~~~~~~~~~~~~~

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

6.1.4 Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shadow ``cfg_data`` carries the configuration fields to the clk_rx
domain. It is 45 bits wide in release 1.2 and 46 bits wide in release 1.3.
Its layout is given below.

==========  ==========================
Bits        Field
==========  ==========================
[1:0]       STRIDE
[7:2]       PHASE
[22:8]      SEED
[44:23]     LOADING
[45]        FREEZE (release 1.3)
==========  ==========================

Bit 45 has no reset and loads with the other shadow bits. It crosses to
clk_rx as part of the held shadow, qualified by the synchronized ``cfg_req``
like the rest of the working copy.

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

6.1.5 Status snapshots
~~~~~~~~~~~~~~~~~~~~~~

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

6.1.6 Sticky errors
~~~~~~~~~~~~~~~~~~~

``ERRORS.DROPPED`` is set when a new rx snapshot carries a dropped count that
differs from the copy, so the drop that wraps the count from 65,535 to 0 sets
it too. A clk_rx reset sets nothing, because the clk_rx copy is held at 0
while the synchronized ``rx_ready`` is low and the count is 0 when the domain
leaves reset. The first snapshot after the reset is compared with 0, so a
burst that is dropped during the configuration reload sets
``ERRORS.DROPPED`` even when the count comes back to its old value.

``ERRORS.SINGULAR`` is set when a new sol snapshot carries a singular count
that differs from the copy, unless the snapshot is the first after a clk_sol
reset (bit 33, section 4.8). A clk_sol reset leaves the copy as it is, and
that first snapshot only fills it.

In release 1.2 either bit needs a count that differs from the copy and is not
0, and the sol snapshot has no bit 33, so the drop or the singular solve that
wraps its count to 0 sets nothing.

A reset of clk_rx or clk_sol can clear a count before a snapshot has carried
it, and the event then sets no error bit. The far side takes its next
snapshot at most one snapshot period after the event. An rx snapshot still
sets its bit once the first stage of the acknowledge synchronizer has sampled
it, at most one clk_reg period later, because capture holds its snapshot
through the reset. Pass control reloads its held snapshot during its reset,
with counts of 0. A sol snapshot therefore counts only if the copy has loaded
it before the reset acts, at most three clk_reg periods after the far side
took it. An event can
be lost when the reset of its domain follows it by less than the bound listed
below.

============  ==============  ===================  ===================
Bit           Reset           Functional clocks    All clocks 100 MHz
============  ==============  ===================  ===================
``DROPPED``   ``rst_rx_n``    70 ns                110 ns
``SINGULAR``  ``rst_sol_n``   90 ns                130 ns
============  ==============  ===================  ===================

The first snapshot from each side after a clk_reg reset only fills the copy,
because its counts were made before the reset. A drop or a singular solve that
happens between the clk_reg reset and that first snapshot (at most about
100 ns) is counted but does not set its error bit.

Writing 1 to a bit clears it. A set in the same edge wins over the clear.

6.2 Tap Port
------------

6.2.1 Structure
~~~~~~~~~~~~~~~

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

6.2.2 Transfer
~~~~~~~~~~~~~~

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

6.2.3 Resets
~~~~~~~~~~~~

A clk_sol reset drops ``tap_req`` and clears pending. The holding register
keeps its value, so clk_rx, which can still see the request through its
synchronizer, strobes either the whole tap set or nothing. A clk_rx reset drops
``tap_strobe`` and ``tap_ack`` but keeps ``tap_coef``. If ``tap_req`` is still
high after the reset, the transfer is made again and strobes the same taps. No
reset changes ``tap_coef``.

6.3 Resets
----------

6.3.1 Reset chain
~~~~~~~~~~~~~~~~~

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

6.3.2 Minimum reset length
~~~~~~~~~~~~~~~~~~~~~~~~~~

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
and is covered. The Interface Specification, section 5.2, sets one minimum of
50 ns for every reset, which covers the longest derived minimum.

6.3.3 Reset of the register and tap units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The effect of each reset on the two units is listed below.

=============  ===================================================================
Reset          Effect
=============  ===================================================================
``rst_reg_n``  Registers return to their reset values and one configuration load
               is queued. The shadow keeps its value until that load. Snapshot
               copies and error bits return to 0. In release 1.3 FREEZE
               returns to 0 and the queued load carries the 0 to clk_rx. A
               frozen working copy ignores strobes until that load arrives.
``rst_rx_n``   ``rx_ready`` falls, so the clk_rx copy reads 0, and its rise
               queues a configuration load. ``tap_strobe`` and ``tap_ack`` fall
               and a waiting tap request is answered again after the reset.
``rst_sol_n``  ``tap_req`` and pending fall. The sol snapshot keeps its last
               value until clk_sol answers again with its counts at 0. In
               release 1.3 that answer only fills the copy (section 6.1.6).
=============  ===================================================================

6.3.4 Verification
~~~~~~~~~~~~~~~~~~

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

7. Training Budget
==================

The budget runs from the clk_rx edge that writes the last window to the
``tap_strobe`` pulse, counted in clk_sol cycles. The planned split is listed
below.

======================================  ==============
Step                                    clk_sol cycles
======================================  ==============
Synchronize ``full``                    3
8 passes of 256 reads (LANES 24 to 26)  2,048
Pipeline fill and last bank writes      12
Cholesky, substitution, rounding        600
Tap handshake and output register       6
Margin                                  19
Total                                   2,688
======================================  ==============

The measured split at 24 lanes is listed below. The first two rows come from
the correlation engine's unit testbench and the solver model, the third from
the tap port's unit testbench, and the total from the top-level testbench's
workload run on the RTL.

==========================================  ==============
Step                                        clk_sol cycles
==========================================  ==============
``full`` seen to ``solver_start``           2,063
Solve, start to done                        556
Tap handshake, done to strobe sampled       at most 5
Total, last window written to strobe        2,624
==========================================  ==============

The total leaves 64 cycles of the 2,688-cycle budget.

8. Size
=======

The planned size was about 51,000 cells at 24 lanes. Release 1.1 mapped
the flat design for speed and gave 82,214 cells and 10,413 um2 of standard
cells after synthesis. Release 1.2 maps it with the flow's area script and
with the kit's small xp and x1p drives, which the platform bars by default,
and gives 83,487 cells and 8,224 um2 (run 10). The lane count stays at 24,
the smallest that keeps eight passes. The solver is the main excess over
the plan: its four 24 by 24 multipliers, the reciprocal square root with its
own multiplier and the pipeline registers that 900 MHz needs take about
twice the planned cells.

8.1 Cells by Unit
-----------------

.. generated begin: unit_cells

The table below is generated by ``scripts/unit_cells.py`` (``make unit-cells``) from the
flow's synthesized netlist of run 10. Gates are charged to units as in section 8.2,
in equal shares where they feed several, so fractions of a cell occur.

================================  ======  ======  =======  ==========
Unit                              Plan    Cells   Of plan  Area (um2)
================================  ======  ======  =======  ==========
Capture                           6,500   5,893   0.91     877.4
Regressor and repeaters           1,800   2,467   1.37     330.5
Lanes (24)                        20,400  28,756  1.41     2,538.2
Pass control and bank write       1,500   2,072   1.38     202.0
Solver (4 MACs, rsqrt, operands)  19,500  41,432  2.12     3,938.2
Tap port, registers, glue         1,600   2,868   1.79     337.6
Total                             51,300  83,487  1.63     8,223.8
================================  ======  ======  =======  ==========

.. generated end: unit_cells

8.2 Where the Area Is
---------------------

The units were synthesised alone and in the flat design with both of the
flow's mapping scripts, on the settings of release 1.1, to find where the
area lies and which mapping each part tolerates. The placed area of run 08 is
split by cell family.

.. generated begin: area

The tables below are generated by ``scripts/area_table.py`` (``make area-table``) from the
synthesis and the final database of run 08 and from unit synthesis runs of
``flow/unit.mk`` on commit f796e9e. That file takes every setting of ``flow/config.mk``
and runs the flow's own synthesis scripts with another top module, once with the flow's
speed script and once with ``ABC_AREA=1``. Areas are liberty areas in um2. Cells are
grouped by master name: flip-flops (DFF, SDF), arithmetic (XOR, XNOR, MAJ, FA, HA),
multiplexers (the AO, AOI, OA and OAI gates of types 22 and 222, because the kit has no
multiplexer cell), buffers and inverters (BUF, HB, INV) and other logic.

The units synthesised alone are listed in the first table. The solver's parts come from
one run that keeps the MACs and the reciprocal square root as blocks, and the glue is the
top level of a whole-design run that keeps every unit as a block. A lane is given once.

======================  =======  ======  ========  ==========  =========  ==========  ===========  ================  =======
Unit                    Mapping  Cells   Area      Flip-flops  Flip-flop  Arithmetic  Multiplexer  Buffer, inverter  Other
======================  =======  ======  ========  ==========  =========  ==========  ===========  ================  =======
Solver                  speed    41,174  5,020.6   3,750       1,093.5    1,141.0     354.0        410.5             2,021.5
                        area     40,247  4,737.0   3,750       1,093.5    1,030.7     379.1        446.1             1,787.6
Solver MAC (4)          speed    18,339  2,362.1   1,408       410.6      848.3       228.7        163.3             711.2
                        area     27,082  3,088.2   1,408       410.6      612.8       163.5        262.4             1,639.0
Reciprocal square root  speed    8,623   983.4     370         107.9      282.8       73.7         91.1              427.9
                        area     8,885   996.1     370         107.9      212.0       65.0         88.5              522.8
Solver, own logic       speed    17,104  1,959.6   2,080       606.5      43.7        55.7         209.2             1,044.5
                        area     15,787  1,825.2   2,080       606.5      46.7        153.0        206.5             812.5
Lane                    speed    1,297   154.3     94          27.4       28.5        12.0         10.5              75.9
                        area     1,583   179.7     94          27.4       19.6        4.5          14.8              113.5
Regressor               speed    3,134   424.6     714         208.2      39.5        8.2          49.8              118.9
                        area     3,723   483.5     714         208.2      33.8        2.0          51.4              188.1
Pass control            speed    2,834   312.7     251         73.2       11.4        24.9         39.6              163.5
                        area     3,092   335.7     251         73.2       8.5         14.8         43.0              196.3
Capture                 speed    5,967   938.8     2,289       667.5      11.7        88.4         110.8             60.4
                        area     6,207   948.7     2,289       667.5      10.1        81.3         113.1             76.7
Tap port                speed    1,871   241.7     440         128.3      0.0         0.0          30.6              82.8
                        area     2,352   299.8     440         128.3      0.0         0.0          34.7              136.8
Registers               speed    1,064   137.5     200         58.3       5.3         3.1          18.2              52.5
                        area     1,138   147.2     200         58.3       3.8         2.0          16.4              66.6
Top-level glue          speed    82      13.8      12          4.0        0.0         0.0          2.2               7.5
                        area     85      14.1      12          4.0        0.0         0.0          2.4               7.7
Sum, 24 lanes           speed    87,254  10,794.0  9,912       2,890.9    1,892.7     766.7        913.8             4,329.9
                        area     94,836  11,278.4  9,912       2,890.9    1,556.2     586.5        1,061.6           5,183.3
======================  =======  ======  ========  ==========  =========  ==========  ===========  ================  =======

The flow's ABC scripts set no delay target, so ABC maps a netlist against its own longest
path and recovers area on every shorter one. A unit therefore comes out smaller in the flat
design than alone, and with the area script much smaller. The next table charges the cells
of the flat netlists to the units and
to the solver's parts: a flip-flop by its name, a gate to every part whose flip-flops,
macro pins or outputs it feeds without passing a flip-flop, in equal shares. The speed
rows are the flow's synthesis of run 08, the area rows a flat synthesis with
``ABC_AREA=1``. The slack is the worst setup slack at SS of the part's flip-flops in the
final database of run 08 with the sign-off parasitics.

=====================================  =======  ======  ========  ==========  =========  ==========  ===========  ================  =======  ==========
Part                                   Mapping  Cells   Area      Flip-flops  Flip-flop  Arithmetic  Multiplexer  Buffer, inverter  Other    Slack (ps)
=====================================  =======  ======  ========  ==========  =========  ==========  ===========  ================  =======  ==========
Lane                                   speed    27,505  3,384.4   2,256       657.8      688.6       506.7        227.1             1,304.1  50.4
                                       area     24,843  3,006.5   2,256       657.8      762.1       65.3         235.8             1,285.5
Solver MAC, operands and Booth digits  speed    5,893   568.0     132         38.5       10.4        19.5         70.1              429.6    21.5
                                       area     5,107   499.4     132         38.5       4.5         98.8         75.1              282.5
Solver MAC, multiplier tree            speed    8,228   1,138.3   368         107.3      677.1       169.8        54.7              129.4    134.2
                                       area     9,010   1,132.9   368         107.3      623.7       144.1        88.9              168.9
Solver MAC, final add and shift        speed    1,819   252.6     184         53.7       82.2        31.3         11.2              74.2     177.6
                                       area     2,605   300.3     184         53.7       51.3        7.3          11.6              176.4
Solver MAC, accumulator                speed    2,496   278.8     184         53.7       31.1        7.5          23.3              163.4    66.9
                                       area     1,894   213.0     184         53.7       15.2        13.3         19.8              111.1
Solver MAC, y registers                speed    2,452   314.5     432         126.0      15.6        4.2          19.1              149.6    75.4
                                       area     2,553   316.6     432         126.0      8.3         5.1          19.6              157.6
Reciprocal square root                 speed    8,434   955.0     370         107.9      275.2       90.2         89.9              391.8    112.4
                                       area     6,362   750.3     370         107.9      263.0       69.7         62.1              247.6
Solver, operand files                  speed    5,925   788.9     1,302       379.7      0.5         2.7          63.2              342.8    116.6
                                       area     5,918   761.6     1,302       379.7      0.4         22.8         71.6              287.1
Solver, bank port                      speed    4,123   479.2     262         76.4       62.2        46.7         39.3              254.6    18.8
                                       area     4,346   469.2     262         76.4       42.7        22.5         39.2              288.4
Solver, tap registers                  speed    967     136.6     241         70.3       1.3         0.0          6.8               58.2     141.2
                                       area     1,088   140.4     241         70.3       2.9         0.1          9.9               57.2
Solver, control                        speed    1,281   173.6     275         80.2       8.8         3.7          15.3              65.6     65.8
                                       area     1,335   176.0     275         80.2       9.6         2.5          15.1              68.6
Capture                                speed    5,872   935.0     2,289       667.5      11.9        90.6         107.1             58.0     404.0
                                       area     5,919   920.9     2,289       667.5      9.6         22.6         110.4             110.8
Regressor                              speed    2,314   366.8     714         208.2      36.2        6.1          18.9              97.5     58.8
                                       area     2,078   346.7     714         208.2      61.5        1.3          15.4              60.2
Pass control                           speed    2,178   264.2     251         73.2       9.9         32.3         19.8              129.1    169.2
                                       area     2,178   256.6     251         73.2       9.8         34.5         29.8              109.5
Tap port                               speed    1,633   231.0     440         128.3      0.0         0.0          16.8              85.9     265.0
                                       area     1,731   226.3     440         128.3      0.0         0.0          21.2              76.8
Registers                              speed    1,019   133.0     200         58.3       5.3         8.6          17.4              43.4     780.2
                                       area     1,065   131.1     200         58.3       3.7         0.1          14.5              54.4
Glue                                   speed    74      13.1      12          4.0        0.0         0.0          2.2               6.8      374.9
                                       area     76      13.2      12          4.0        0.0         0.0          2.3               6.8
Whole design                           speed    82,214  10,413.0  9,912       2,890.9    1,916.0     1,020.0      802.1             3,784.0
                                       area     78,108  9,660.9   9,912       2,890.9    1,868.2     510.1        842.2             3,549.5
=====================================  =======  ======  ========  ==========  =========  ==========  ===========  ================  =======  ==========

The sums of the units and the syntheses of the whole design are compared in the following
table.

===============================  =======  ======  ========
Synthesis                        Mapping  Cells   Area
===============================  =======  ======  ========
Units synthesised alone, summed  speed    87,254  10,794.0
Units kept as blocks             speed    89,390  11,035.3
Flat, flow synthesis of run 08   speed    82,214  10,413.0
Flat                             area     78,108  9,660.9
===============================  =======  ======  ========

The placed cells of run 08 are split by family below, as ``make measure`` counts them:
standard cells, taps and ties, without fill and decap cells and without the macros. Clock tree
cells are the buffers, inverters and clock gates reached from a clock port, with the flow's
named tree cells. Hold buffers are named hold and a number (``scripts/hold_buffers.tcl``),
repair buffers are the other buffers that the flow named, and port and scan buffers are the
input, output and scan chain buffers. The fill and decap cells left out number
106,133 (10,523.5 um2), the macros 10 (1,378.9 um2).

=====================  =========  ========  ======
Family                 Instances  Area      Share
=====================  =========  ========  ======
Flip-flops             9,912      3,612.6   30.5%
Clock tree             935        246.5     2.1%
Hold buffers           5,617      409.5     3.5%
Repair buffers         3,757      318.6     2.7%
Port and scan buffers  1,094      79.9      0.7%
Taps and ties          4,993      153.4     1.3%
Logic                  65,719     7,039.9   59.4%
Total                  92,027     11,860.4  100.0%
=====================  =========  ========  ======

The next table leads from the flow's synthesis to the placed area. Global placement removes
the buffers that ABC inserted, and the scan swap turns every DFFHQNx1 into an SDFHx1.

========================  ========
Step                      Area
========================  ========
Synthesis                 10,413.0
ABC buffers removed       -479.3
Scan flip-flops           721.7
Logic sized and repaired  -3.0
Clock tree                246.5
Hold buffers              409.5
Repair buffers            318.6
Port and scan buffers     79.9
Taps and ties             153.4
Placed                    11,860.4
========================  ========

.. generated end: area

8.3 Area Recovery
-----------------

Each change below was decided from the tables of section 8.2 and measured
on placed databases (runs 09a and 09b on run 08's floorplan, run 10 on its
own). The placed figures count standard cells and taps after detailed
placement, before the clock tree.

=======================================  ======  ==========  ==========  ============================================
Change                                   Run     Synthesis   Placed      Reason
                                                 (um2)       (um2)
=======================================  ======  ==========  ==========  ============================================
Release 1.1, speed mapping               08      10,413      11,209.8    start
Macro clock gates                        09a     10,356      11,149.5    power (20 ICGx1, within the run-to-run
                                                                         spread of placement)
Area mapping of the flat design          09b     9,674       10,584.3    lanes (50 ps), reciprocal square root
                                                                         (112 ps) and the operand files have slack
xp and x1p cells allowed                 09b     8,224       9,426.5     smaller cells on every path with slack;
                                                                         setup -86 ps on 3 endpoints before the tree
Core 118.422 x 177.66 um                 10      8,224       9,381.8     fewer taps and shorter wires
=======================================  ======  ==========  ==========  ============================================

The final layout of run 10 holds 10,074.1 um2 of standard cells and taps
(``make measure``), 15.1% less than the 11,860.4 um2 of run 08 and under the
target of 10,700 um2. The tree stage added 647 um2 to the placement, with
3,930 hold buffers, and routing and the ECO stage 46 um2 more.

Other levers were weighed and not taken. Mapping units apart costs more than
it gains, because the flow's ABC scripts set no delay target and map each
kept unit against its own longest path (the kept top grew by 2,719 um2 in
the area mapping). Duplicated Booth digit registers are already merged by the
flat synthesis (1,300 MAC flip-flops against 1,408 alone). Keeping the solver's
operand files in the banks (about 400 um2) would change the bank map and the
schedule, and dropping one of the two 216-bit tap copies (about 100 um2) needs
a schedule guarantee that no new solve completes during a tap transfer. The
number formats of section 2.2 leave no register wider than its range except
the lane accumulator, one bit (about 20 um2).

9. Scheduled Clock Offsets
==========================

Offsets are given against the mean clock arrival at the registers of the same
domain, leaving out the product registers of K5. The macro clock pins are
clocked early, so that the read data leaves early and the write and read
inputs keep their hold time without buffers. The product registers of the
solver MACs are clocked early too, because the accumulate and write stage
after them is the tight one. Port registers carry no offset. Every offset must
lie within 15 ps of its plan at the slow and at the fast corner.

The offsets are listed in the following table.

====  ===================================  ========  =======  =============================================
Id    Sinks                                Clock     Plan     Path that sets it
====  ===================================  ========  =======  =============================================
K1    history ``wclk`` (2)                 clk_rx    -40 ps   history write hold, fast corner
K2    history ``rclk`` (2)                 clk_sol   -50 ps   history read data setup, slow corner
K3    bank ``rclk`` (8)                    clk_sol   -50 ps   bank read address and enable hold, fast corner
K4    bank ``wclk`` (8)                    clk_sol   -40 ps   bank write hold, fast corner
K5    solver MAC product registers (184)   clk_sol   -20 ps   product to write word setup, slow corner
====  ===================================  ========  =======  =============================================

With K5 early, the latest sinks of each domain are its ordinary registers, so
the insertion limit of 350 ps bounds the register tree alone. The tree is
built for a mean insertion delay of at most 270 ps at the slow corner with
SLVT clock buffers and clock wiring on M5 and M6.

9.1 Timing Reasons
------------------

The values come from the extracted timing of run 05 (its final database with
the slow and fast parasitics and the functional constraints), where K2 and K3
were built at about -100 ps and K5 at +30 ps. A path launched at an offset pin
loses setup slack ps for ps as the pin moves later and gains hold slack, and a
path captured there does the reverse. The slacks under the new plan are
estimated from run 05 by that shift at each corner, with the offsets that the
clock tree stage built (section 9.2). The binding path of each group is
listed in the following table (slacks in ps).

====  =====================================================  ======  ========  =======  ========  =========
Id    Path and check                                         Corner  Run 05    Run 05   New       Estimated
                                                                     offset    slack    offset    slack
====  =====================================================  ======  ========  =======  ========  =========
K1    history 0 write data to ``wclk``, hold                 FF      -43.6     10.9     -44.5     12
K2    history 0 read data to the regressor term word, setup  SS      -100.8    78.6     -56.8     35
K2    history 1 read address to ``rclk``, hold               FF      -68.1     52.0     -42.0     26
K3    bank 7 read data to a solver MAC operand, setup        SS      -93.1     107.9    -61.8     77
K3    bank 7 read enable to ``rclk``, hold                   FF      -65.1     34.1     -39.5     9
K4    bank 4 write enable to ``wclk``, hold                  FF      -16.9     6.2      -33.7     23
K4    bank 3 write data to ``wclk``, hold                    FF      -28.4     10.1     -35.2     17
K4    bank 7 write data to ``wclk``, setup                   SS      -42.9     310.6    -47.6     306
K5    product to write word register, setup                  SS      +29.6     33.3     -16.5     79
K5    multiplier stage into the products, setup              SS      +29.6     208.1    -16.5     162
K5    product to the next scan flip-flop, hold               FF      +14.4     26.4     -18.2     -6
K5    multiplier stage into the products, hold               FF      +14.4     10.0     -18.2     43
====  =====================================================  ======  ========  =======  ========  =========

K2 cannot be dropped, since the history read path would miss setup by 22 ps
with no offset. An earlier read clock costs only the setup of the read
inputs, which have more than 600 ps. K3 serves the hold of the bank read
inputs, which falls to 9 ps and would need buffers with a plan later than
about -36 ps. The write hold of K1 and K4 gains with every ps of earlier
clock, and the write setup has more than 300 ps to spare. The MAC loop had
33 ps of setup after the products and 208 ps before them with the late clock
of the first plan, and the worst setup endpoint of run 05
(``u_solver.write_word[2][43]``, -1.2 ps) lies after the products, so K5
changes sign. The scan hops from a product register to the
next flip-flop of its chain then need hold buffers at the fast corner, which
the flow's hold repair inserts.

9.2 Corner Spread
-----------------

An offset made of cell delays shrinks at the fast corner with them, while its
wire delay does not. Run 05 measured the ratio of the fast to the slow offset
at 0.70 to 0.73 for K2 to K4 and 0.49 for K5, and 1.16 to 1.25 for K1, whose
branch is mostly wire. Each branch is therefore built so that the mean of its
slow and fast offsets equals the plan. With a ratio r, a branch then reads
2P/(1+r) at the slow corner and 2rP/(1+r) at the fast corner, each off the
plan P by (1-r)/(1+r) of its size. For -50 ps at r = 0.71 that is 8.5 ps,
which leaves 6.5 ps of the tolerance for the build and for routing. The first
plan's -100 ps gives 17 ps, so no build could meet it at both corners (design
review R3-1).

The offsets built by the clock tree stage on run 05's placed database, with
estimated parasitics, are listed in the following table (ps). Every one lies
within 12 ps of its plan at both corners.

====  ======  ============  ================  ================
Id    Plan    Run 05 ratio  Slow corner       Fast corner
====  ======  ============  ================  ================
K1    -40     1.16 to 1.25  -33.0, -33.3      -44.5, -43.9
K2    -50     0.71          -56.8, -61.0      -42.8, -42.0
K3    -50     0.70 to 0.73  -56.6 to -61.8    -39.5 to -45.4
K4    -40     0.66 to 0.72  -42.8 to -48.7    -33.6 to -36.3
K5    -20     0.49          -16.5 (mean)      -18.2 (mean)
====  ======  ============  ================  ================

K5 now keeps its value at the fast corner, since its branches start high in
the gated tree and carry more wire. Run 05's own clock tree database, read with
the same estimate, lay within 4 ps of its extracted offsets for K2 and K3, 7 to
9 ps later for K1, and 5 ps earlier to 13 ps later for K4, whose launch buffers
then sat on register leaves that the route stage's repair changed. The
estimate put its clk_sol insertion 16 ps above the extracted 277 ps.

9.3 Tree Construction
---------------------

The tree is built in five steps, all by query on the placed database.

1. Before CTS, the clock inputs of the twenty macro clock gates are
   disconnected, so that the tree builder does not put the macro pins on a
   macro tree of their own (a pin without a gate is disconnected itself).
   The tree is sized with the M5 wire resistance (19 ohm/um) instead of the
   platform's average of 51 ohm/um, from SLVT BUFx12 and BUFx16f buffers in
   clusters of up to 30 registers and 35 um.
2. Every register and clock gate must hang on a leaf, a net driven by a
   buffer that feeds no further buffer. The tree builder leaves an occasional
   register on an upper net (in run 05 a tap port register sat 70 um from its
   driver with 140 ps of slew) and hangs clock gates on its delay chains. Such
   a register moves to the nearest leaf of its branch, and such a gate gets a
   leaf buffer of its own. Sinks more than 35 um from their leaf driver get a
   copy of the driver at their centre, on the driver's input net. The tree
   builder kept the few select registers of some gated lanes on one leaf up
   to 89 um long, with 83 ps of clock pin slew at SS (run 10's first tree
   build); run 08's worst pin, at 57.8 ps of 60 at TT, sat on such a leaf.
3. Leaf nets whose registers arrive more than 25 ps before the domain's median
   leaf at the slow corner get a buffer at their driver. The gated lane and
   solver branches are balanced this way against the free branches.
4. Each macro clock pin, and the product registers of each leaf, get a branch
   of their own. A launch buffer sits at the driver of an upper tree net (or
   of the clock port), so that no leaf carries it, and never on a clock
   gate's output, which drives its whole gated tree. A macro branch runs
   from the launch buffer to an offset buffer at the pin, then through the
   pin's clock gate, resized to ICGx2 LVT and moved to the pin, to a BUFx6f
   pin buffer.
   The product registers end on a BUFx8 group buffer, so that no small
   buffer or gate drives a clock pin. The upper
   net is chosen from its arrival and its distance to the sinks, and after a
   first build each branch moves its launch buffer, with its location, to the
   net that puts it just before the plan by its own measured delay. Buffers
   are then added while a branch is short by more than 8 ps. Launch and
   offset buffers and the gates are LVT, so that the trim on the routed
   block (section 9.6) can move a branch either way.
5. One buffer of each branch (the offset buffer ahead of a macro's pin
   buffer, or the launch buffer of a product group) is resized to bring
   the mean of the slow and fast offsets closest to the plan, among the
   SLVT, LVT and RVT buffers of strength 2 to 8 for a macro branch and
   among the LVT buffers of strength 2 to 12 for a product group. Run 08
   left many group launch buffers SLVT, so that the routed trim could only
   slow those groups (design review DR-17). A branch still short by more than 8 ps gets one more
   buffer and is trimmed again. The step stops the flow if any register or
   gate clock pin is left off a leaf.

Every register, clock gate and macro clock pin must have a slew of at most
60 ps, the clock pin limit at the typical corner. The project's clock report
reads it at the slow and fast corners in both modes.

9.4 Input Hold
--------------

The port budgets count from the mean register arrival of each domain, so an
input with a minimum delay of 0 ps reaches a first-stage register at about
the time of its clock edge. Hold at the ports then needs only the margin of
the register's hold time and the 8 ps uncertainty, and the first stage is
left on the balanced tree with the other port registers.

9.5 Timing Repair Margins
-------------------------

Timing is repaired twice before routing: after the tree on placement
parasitics, and after global routing on global-route parasitics. Each
repair must leave the slack that extraction of the routed block later takes
away. The margins were measured on run 05, whose stage databases were timed
one corner a session, as sign-off times them, with the constraints of both
modes (``scripts/stage_slack.tcl``, with the predictions below from
``scripts/repair_margins.py``). The worst slack at each stage was as
follows (ps).

=========================================  ========  ========  ========  ========
Stage and parasitics                       Setup SS  Setup SS  Hold FF   Hold FF
                                           func      shift     func      shift
=========================================  ========  ========  ========  ========
Placed, ideal clocks, placement estimate   2.5       439.2     -12.2     -12.2
After the tree repair, placement estimate  3.6       446.1     9.4       9.4
After the global-route repair              3.2       394.9     8.5       8.5
Routed and extracted (sign-off)            -1.2      411.0     -0.7      -0.7
=========================================  ========  ========  ========  ========

Both repairs used a hold margin of 10 ps and no setup margin, with both
corners loaded. Read one corner at a time, the same databases give 9.4 and
8.5 ps of hold. The setup miss at ``u_solver.write_word[2][43]`` read
36.7 ps after the tree, 3.2 ps after global routing and -1.2 ps extracted.
The hold miss at ``u_capture.s4[31]/SI`` read 12.1 ps, 11.5 ps and -0.7 ps.

The loss of each endpoint, its estimated slack less its extracted slack, was
taken from the stage database and the routed one. An endpoint repaired to a
margin M then ends near M less its loss. The worst extracted slack that this
predicts for each margin is listed below (ps), with the endpoints that each
stage would have to repair beyond those of run 05.

======  =============  =============  ====================  ====================
Margin  Setup, tree    Setup, global  Hold, tree            Hold, global
======  =============  =============  ====================  ====================
0       -1.2           -1.2           -0.7                  -0.7
8       -1.2 (4)       1.9 (5)        -0.7                  -0.7
10      -1.2 (4)       3.9 (8)        -0.7 (8)              -0.7 (1)
12      -1.2 (5)       5.9 (14)       -0.7 (405)            -0.2 (307)
15      -1.2 (8)       8.9 (22)       2.2 (1,434)           2.8 (1,315)
20      -1.2 (9)       13.9 (25)      3.2 (6,449)           4.9 (5,873)
======  =============  =============  ====================  ====================

Both stages therefore repair setup to 10 ps and hold to 15 ps
(``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN``). On the tree's
placement parasitics, the two write_word paths lose 38 ps to routing,
because only the global route sees their long nets. A tree margin that
covered them would be 40 ps on 27 endpoints, most of which gain 35 ps from
routing, so their repair is left to the global-route stage. The hold margin
of 15 ps adds about 1,400 endpoints to the tree's hold repair. At about one
buffer each, the hold buffers grow from 3.04% to about 4% of the cell area,
against the limit of 8%.

What remains after routing is repaired by the ECO stage on the extracted
parasitics of the routed block, to 5 ps of setup and of hold. Only the nets
that it adds or reroutes are then estimated. On run 05 its 13 hold buffers
and one threshold swap read the same slack before and after their routing
(setup 13.9 ps, hold 5.1 ps with both corners loaded).

The ECO stage first repairs maximum slew with a margin of 20%, which it
judges on the extracted wires of routed nets but on estimates for the nets
that it adds. A slew round then extracts the result and resizes the driver
of each net still over its limit to the smallest equal cell of its flavour
that leaves the net 10% under the limit, never a delay cell. In run 11 it
resized one repeater (HB1xp67 to BUFx2) on a 61 um scan hop, from 0.329 ns
to 0.122 ns against the limit of 0.32 ns, and left setup and hold unchanged.

9.6 Trim on the Routed Block
----------------------------

The branches are built on placement parasitics, and routing then moves each
offset by its own amount. Run 07's final database, read with the tree stage's
estimate (M5 wire for the clock) and with the sign-off run's extracted
parasitics, gave the following differences, estimate less extraction, over
the 20 macro pins and K5 at the slow corner (ps).

=========================================  ======  ==================  ===========
Clock wire in the estimate                 Mean    Standard deviation  Largest
=========================================  ======  ==================  ===========
M5 (19.3 ohm/um, 0.172 fF/um), the flow's  -0.8    4.4                 11.3 (K1)
19.3 ohm/um, 0.158 fF/um                   +1.9    4.3                 9.0
19.3 ohm/um, 0.140 fF/um                   +3.0    4.0                 8.6
12.0 ohm/um, 0.158 fF/um                   +6.0    3.7                 11.0
=========================================  ======  ==================  ===========

The capacitance of 0.158 fF/um is what the extracted clock nets carry per
um of routed wire in run 07. Run 07's global-route database, read with its
global-route parasitics, gave -4.5 ps, 3.2 ps and 10.5 ps. No wire setting
and no earlier stage's parasitics remove the spread, which comes
from each branch's own route: the two K1 branches read 11 ps later extracted
than estimated, because the register tree of clk_rx sped up by 19 ps and
their long branches only by 8 ps, and bank 7's read clock read 7 ps earlier.
With the 8.5 ps of corner spread at -50 ps (section 9.2), such a difference
puts a pin outside the tolerance, as K1 and bank 7's K3 were at the slow
corner in run 07.

The ECO stage therefore trims the offsets on the extracted parasitics of the
routed block (``flow/offset_trim.tcl``), before it times and repairs
setup and hold. The launch and offset buffers and the clock gate of each
macro branch, and the launch buffer of each product group, may take another
threshold flavour (SLVT, LVT or RVT) of the same cell. The flavours of an ASAP7 buffer share
outline and pins, so no wire changes and nothing is routed again. The
buffer that drives the clock pins keeps its cell, so the pin slew stays as
built. Every combination of flavours, up to 81 a branch, is timed with both
corners loaded, and each branch takes the one that puts the larger of its
slow and fast errors against the plan lowest, if that gains more than 0.5
ps. The offsets are counted as the project's clock report counts them.

Tried on run 07's final database with the sign-off run's parasitics, whose
branches were built from SLVT buffers and could only be slowed, the trim
took 72 s and brought bank 7's read clock from -68.7 to -58.5 ps at the slow
corner and one K1 pin from -21.4 to -26.0 ps. The other K1 pin could not be
sped up, which is why the branches are now built from LVT. In run 08, built
so, the trim changed 54 buffers; bank 7's read clock read -67.8 ps at the
slow corner before it, and afterwards every macro pin and K5 lay within
8.5 ps of its plan at both corners.

9.7 Macro Clock Gates
---------------------

Each of the twenty macro clock pins is gated by the enable of its port
(``rclk`` by ``ren_in``, ``wclk`` by ``wen_in``) through an ICG in the memory
wrapper, so that a macro sees a clock edge only in a cycle that reads or
writes it. The kit's Liberty charges 1.345 pJ on every edge of ``rclk`` and
``wclk``, enabled or not, and in run 08 the ungated pins drew 47.8 mW of the
88.6 mW that sign-off gives for the workload. The enables also still reach
the macros, which qualify every access by them, so the gate changes no
result (the locked testbench runs unchanged).

The gate is part of its pin's offset branch. Before CTS the tree stage takes
the gate's clock input off the tree and leaves the pin on the gate's output,
since a gate left in the wrapper would otherwise drive nothing once the pin
is hung on its branch (design review DR-15). After the tree is built, the
gate is resized to ICGx2 LVT and placed at the pin, between the branch's
offset buffer and its pin buffer, so that the gate drives only the short net
to the pin buffer and takes its clock from a buffer beside it. An ICGx1 on
the 25 fF pin would give about 200 ps of transition and a delay that spreads
by about 94 ps from SS to FF (DR-16). A gate at the end of the launch
buffer's long wire, as first built, read up to 92.8 ps of slew at its clock
input at SS (run 10's first tree build). ``scripts/clock_gates.tcl`` in ``make measure`` finds exactly one
gate in the clock fan-in of each pin, enabled by that port's enable and
opened by ``scan_en``, and fails on the damaged case
``tests/cases/clock_gates_bad.tcl``.

The offset plan of section 9 is derived again with the gate in the branch.
An offset is taken against the register tree, and the launch buffer sits on
that tree, so a branch's corner spread comes only from the part of its delay
that scales unlike the tree. The gate adds one cell stage at the pin, and the
tree stage moves the launch up the tree by about the same delay at SS. At FF
the launch then gains the tree's ratio of that delay (0.66, from the clk_sol
insertion of run 10: 215.3 ps at FF against 326.0 ps at SS) while the gate loses its own. In run 10 the
twenty gates took 14.7 to 25.6 ps at SS (mean 21.8 ps) and 8.7 to 12.6 ps at
FF (mean 11.3 ps), a ratio of 0.52, by the clock report on the sign-off
parasitics.
So the gate moves a macro offset at FF by about 11.3 - 0.66 x 21.8 = -3 ps against SS, well
inside the 15 ps tolerance beside the 8.5 ps of corner spread of section 9.2,
and the plan values stand. No pin is left ungated: every gated pin lies
within 15 ps of its plan at SS and FF in runs 10 and 12, by the clock report
on the sign-off parasitics (section 14 gives the table of run 12).

The enable of each gate comes from the same flip-flop as the macro's
``ren_in`` or ``wen_in`` and must be set up to the gate's clock, which arrives
one gate and pin buffer delay ahead of the pin, some 70 to 90 ps before the
domain's mean register arrival at SS, against a clock period of 1,111 ps
(clk_sol) or 1,286 ps (clk_rx). The ICG cells carry clock gating checks in
their Liberty, which the flow's repair and sign-off's timing include with
every other check. Sign-off's worst setup slack of run 10 at SS is +4.2 ps
and its worst hold slack at FF +7.7 ps over all checks; the gating checks'
own slacks were not listed separately.

``scan_en`` holds every macro clock gate open in shift mode, as it holds the
lane and solver gates. The macros are on no scan chain, but their enables
come from scan flip-flops, whose shift values would otherwise decide the
macro clocks. With the gates open, every macro pin sees every shift edge, as
an ungated pin did in release 1.1, so shift-mode timing at the macros is
unchanged. In capture, with ``scan_en`` low, the gates follow their enables
as in function.

10. Floorplan
=============

The core was planned at 106 um by 159 um (1.5:1, long north to south), where
53% utilization gives about 7,550 um2 of standard cells beside the 1,380 um2
of the ten macros (two 8.36 x 33.6 um history macros and eight 6.08 x 16.8 um
banks). The first full placement held 13,160 um2 there (78%). The core keeps
its aspect and was 126 um by 189 um (23,814 um2) up to run 07, where the
12,415 um2 that the pipelined design occupies at placement fill 52%, before
the clock tree and repair. Run 07 finished with 11,867 um2 of cells and taps
beside 1,379 um2 of macros, 52.9% of the core less the macros and 55.6% of the
whole core with the macros, as the sign-off run counts it. From run 08 the core
is 127.44 um by 191.16 um (2,360 sites by 708 rows, 24,361 um2), which puts
those areas at 51.6% and 54.4%, each 0.6 points inside the limits of 51% and
55%, in a die of 25,054 um2 against the goal of at most 25,200 um2.

Release 1.2 shrinks the core with the cells. The size is chosen from the
placed area of the netlist and set by ``CORE_WIDTH`` and ``CORE_HEIGHT`` with
a core margin of 1.08 um. The height is rounded to an even number of 0.27 um
rows, so that the south and north rows end on the same followpin net, and the
width to the whole number of 0.054 um sites nearest to two thirds of the
height. Run 09b placed the release 1.2 netlist at 9,427 um2 and run 09a's
tree stage had added 675 um2, so about 10,100 um2 of cells and taps were
expected beside the 1,379 um2 of macros. Both utilization counts lie inside
51% to 55% for 10,027 to 10,192 um2 of cells and taps in a core of 118.422 um
by 177.66 um (2,193 sites by 658 rows, 21,039 um2), whose die of 120.582 um by
179.82 um covers 21,683 um2 against the goal of at most 23,000 um2.

10.1 Regions
------------

The regions are derived in um from the actual core by ``flow/regions.tcl``,
and the macro and pin scripts place from them, so that the floorplan works on
any core from about 118 x 177 um to 128 x 192 um. Each region of standard
cells gets the share of the free core (the core less the macros) that its
cells held of the total in run 08. A cell was counted with the registers that
it drives. All regions then stand at the same density on any core. The shares
are listed below (um2 of run 08's placed cells).

================  ======  =====================================================
Share             Cells   Contents
================  ======  =====================================================
West strip        962     capture, pass-through stages 1 to 3, input buffers
Lanes             4,547   lanes 3,656, regressor 466, pass control 258,
                          register port 150, history pin buffers 17
Solver            5,457   solver 5,377, bank pin buffers 80
East strip        722     pass-through stages 4 and 5, tap port
================  ======  =====================================================

The regions follow from these rules, with x edges on the site grid and y edges
on the row grid of the core.

* The west strip is as wide as its share over the core height.
* A macro column holds a 0.5 um wall on the macro's back, the macro, the 1 um
  halo and a band on the pin side that holds five BUFx2 per macro input pin
  over the macro's height: 2.30 um for a bank (106 inputs) and 1.59 um for a
  history macro (146 inputs), rounded up to sites. The history column follows
  the west strip.
* The bank stack spans the middle half of the core height. Its gap (half the
  height less the four banks, over five) stands below, between and above the
  banks, and the history stack uses the same gap. Both stacks are centred.
* The regressor lies east of the history column, over the history macros'
  height, as wide as its cells need at the common density.
* The west bank column starts where the area west of it holds the history
  macros and the shares of the west strip and the lanes.
* The east strip is as wide as its share, and the east bank column lies
  against it. The solver takes what is left between the bank columns, and
  above and below them.
* The register region lies at the north edge and ends at the west bank column.
  It reaches one pin pitch beyond each end of its pin run and is as deep as
  its cells need.

In run 08 the rows 1 to 4 um from the macros' pin edges were 14% to 73% full
(40% on average), and the macros' inputs had 5 hold buffers in all, so the
band keeps the capacity of run 08's bank channel (2.64 um) with room to spare.
The regions of the 118.422 x 177.66 um core of release 1.2 are listed below,
in um from the core's south-west corner, as ``flow/regions.tcl`` derived them
in run 10.

===============  ==================  ==================  ========================================
Region           x (um)              y (um)              Contents
===============  ==================  ==================  ========================================
West strip       0 to 9.126          full                capture, pass-through stages 1 to 3
History          9.126 to 20.606     48.870 to 128.790   two macros with halos, pins east
Regressor        20.606 to 31.590    53.196 to 124.464   term builder, broadcast source
Lanes            9.126 to 55.296     the rest            lanes around history and regressor
Banks west       55.296 to 65.198    44.550 to 133.380   four banks with halos, pins east
Solver           65.198 to 101.662   full                MACs between the banks, rsqrt, sequencer
Solver           55.296 to 111.564   outside             above and below the bank columns
Banks east       101.662 to 111.564  44.550 to 133.380   four banks with halos, pins west
East strip       111.564 to 118.422  full                stages 4 and 5, tap port
Register port    32.832 to 55.296    166.320 to 177.660  at the north pins
===============  ==================  ==================  ========================================

The banks and the history macros stand 4.3 um apart. The pass-through
crosses the block on M6. The term broadcast runs north and south on M5 and M7.
Macros keep halos for taps and their hold buffers, and the channels between
them carry soft blockages.

10.2 Pins
---------

The pin runs are placed in um from the core by ``flow/pins.tcl``, in bit
order. Runs keep 4 um from the core's corners and 2 um between groups.

=====  =========================================  ======  ====================================
Edge   Groups, in order from the south or west    Pitch   Place
=====  =========================================  ======  ====================================
East   eq_data, tap_coef, tap_strobe              0.24    filled from the north end
West   rx_data, rx_burst, clk_rx, rst_rx_n        0.24    rx_data at the heights of eq_data
North  reg_req to rst_reg_n (77 pins)             0.288   centred on the register region
South  clk_sol, rst_sol_n, scan_en, test_mode,    0.48    centred on the solver
       scan_in, scan_out
=====  =========================================  ======  ====================================

The east edge is filled from its north end so that the sample bus lies as near
to the middle of the history stack as the tap port run allows. In run 10 the
sample bus spans 27.2 to 119.1 um and the tap coefficients 121.2 to 172.8 um
from the die's south edge.

11. Power Grid
==============

VDD and VSS run on M1 and M2 followpins and on straps of M5 to M9, with the
block pins on M9. Signals stay on M2 to M7. Every via above M5 joins a strap
on each of its two layers, so no via stack leaves a pad on a layer between
them. The macros get straps of their own on M5, M6 and M7 over their columns.
The static drop limit is 3% per rail, with 2.5 mW for each history macro and
1.2 mW for each bank added to the workload's power.

11.1 Supply Current
-------------------

The currents below are those of the run 05 workload at 0.7 V (TT), with the
macro figures added to each macro's Liberty power.

=========================  ===========  ==========  ===========================
Load                       Power (mW)   Current     Area
=========================  ===========  ==========  ===========================
Standard cells             24.5         35 mA       22,430 um2, 1.6 uA/um2
Bank, each of 8            4.97 + 1.2   8.8 mA      6.08 x 16.8 um, 86 uA/um2
History, each of 2         4.65 + 2.5   10.2 mA     8.36 x 33.6 um, 36 uA/um2
Block                      88.2         126 mA      126 x 189 um core (run 05)
=========================  ===========  ==========  ===========================

The limit is 21 mV per rail. The grid is sized for 2.5% (17.5 mV), and the
rest is left for the change of placement and activity up to sign-off. A bank
draws 55 times the current density of the standard cells through the M4
rails of its own 6 um width, so the banks set the grid above M4.

11.2 Straps
-----------

The straps are listed below. A pitch is that of one net, and the two nets
alternate at half of it. M7 straps of the core lie centred under the M9
straps of their net, so the M7, M8 and M9 crossings stack in one place. The
M7, M8 and M9 patterns are centred on the core, with the outer straps at
least 0.55 um inside its edges, so that no strap overhangs the core and the
M9 pins lie symmetric on any core size. With the fixed offset of run 08 the
outer M8 strap of a 182.52 um core would reach 0.53 um past the core.

=====  ==========  ==========  ==========  =====================================
Layer  Direction   Width (um)  Pitch (um)  Extent
=====  ==========  ==========  ==========  =====================================
M1     horizontal  0.018       0.54        followpins, every row
M2     horizontal  0.018       0.54        followpins, every row
M5     vertical    0.120       5.40        core, cut at the macro halos
M5     vertical    0.120       2.16        over each macro
M6     horizontal  0.288       5.40        core, cut at the macro halos
M6     horizontal  0.288       2.16        over each macro
M7     vertical    0.288       10.8        core
M7     vertical    0.544       2.70        over each macro
M8     horizontal  1.600       5.40        core
M9     vertical    1.600       5.40        core, block pins
=====  ==========  ==========  ==========  =====================================

Widths below M8 are odd multiples of the layer's minimum width (24 nm on M5,
32 nm on M6 and M7) and stay under the 0.64 um maximum of M6 and M7. M8 and
M9 straps are 1.1 um apart, above the 1.0 um that wide M8 and M9 need. Vias
join M1 to M2, M2 to M5 (through M3 and M4 pads), M4 macro rails to M5, and
each pair of adjacent layers from M5 to M9. V6 and V7 arrays use a cut pitch
of 0.078 um (32 nm cuts at the 45 nm spacing) and V8 arrays 0.114 um.

The grid straps cover the layers as follows, against run 05.

=====  ===========  ============  ===============================================
Layer  Run 05       This grid     Note
=====  ===========  ============  ===============================================
M5     4.6%         4.8%          core straps cut at macros, denser over them
M6     10.8%        10.4%         run 05 also had 0.7% in via stack pads
M7     0.4%         7.1%          run 05 had only via stack pads
=====  ===========  ============  ===============================================

Run 05 routed 5,900 um of signal wire on M7, about 2% of its tracks.

11.3 Drop at a Bank
-------------------

A bank's current enters at its 11 M4 rails of each net and rises through the
straps over it to the M9 sources. The steps of that path are listed below
for one net, with the bank's 8.8 mA.

=============================  ========  ===================================  =========
Step                           Count     Resistance                           Drop (mV)
=============================  ========  ===================================  =========
V4, rails to M5                33        2 cuts of 11.8 ohm each, 0.18 ohm    1.6
M5 between M6 crossings        3 x 8     2.16 um at 3.9 ohm/um                0.4
V5, M5 to M6                   24        2 cuts, 0.25 ohm                     2.2
M6 across the bank             8         6 um at 1.3 ohm/um                   0.5
V6, M6 to M7                   16        28 cuts, 0.02 ohm                    0.2
M7 between M8 crossings        2 x 3     5.4 um at 0.74 ohm/um                0.8
M8 to the nearest M9 strap     6         up to 2.7 um at 0.25 ohm/um          0.5
V7 and V8                      6         147 and 196 cuts                     0.1
Total                                                                         6.3
=============================  ========  ===================================  =========

The sheet resistances are the kit's for M1 to M7, and M7's 0.401 ohm per
square for M8 and M9, which the kit leaves open. The count leaves out the M4
rails inside the macro, whose share depends on where the macro's current
enters them.

The drop analysis of 11.4 splits the drop by layer when each group of
layers in turn is given no resistance. The drop that disappears at
g_bank[2] (VDD) is listed below for both grids. The shares overlap, so they
do not add up to the total.

===========================  =============  =============  ==================
Layers without resistance    Run 05 grid    This grid      Step count (11.3)
===========================  =============  =============  ==================
M1 to M3, V1 to V3           0.5 mV         0.0 mV         .
M4 and V4                    17.6 mV        3.2 mV         1.6 mV (V4 only)
M5 and V5                    10.2 mV        0.8 mV         2.6 mV
M6 and V6                    4.6 mV         0.6 mV         0.7 mV
M7 and V7                    0.6 mV         0.5 mV         0.8 mV
M8, V8 and M9                0.9 mV         0.3 mV         0.6 mV
Drop at the bank             26.5 mV        4.7 mV         6.3 mV
===========================  =============  =============  ==================

In run 05 a bank had one or two 0.12 um M5 straps of each net over it, so
its M4 rails carried the current up to 3 um sideways to one or two columns
of V4, and the M5 strap carried it up to 8 um to a via stack under M8. On
this grid the M4 rails and V4 still hold most of the drop. The step count
puts more on V5 than the analysis finds, and its total is 1.6 mV above it.

11.4 Drop Estimate
------------------

The drop is estimated with OpenROAD's analyze_power_grid on the placed cells
of run 05, each instance drawing its power from the run 05 workload and the
macro figures, and each net fed over its M9 pins
(``scripts/ir_estimate.tcl``). On the run 05 grid this gives 26.5 mV (3.79%)
for VDD and 23.1 mV (3.30%) for VSS, the figures of the run 05 sign-off. The
results on the new grid are listed below.

=========  ==========================  ==========================  ==========================
Rail       Run 05 grid                 This grid, worst            This grid, banks
=========  ==========================  ==========================  ==========================
VDD        26.5 mV (3.79%), g_bank[2]  6.2 mV (0.88%), cells east  4.7 mV (0.68%)
                                       of the history macros
VSS        23.1 mV (3.30%), g_bank[7]  6.3 mV (0.90%), same place  5.5 mV (0.79%)
=========  ==========================  ==========================  ==========================

The estimate of 4.7 to 5.5 mV at the banks lies under the 6.3 mV of the step
count above, which leaves out the current that spreads over the core grid
beside the bank. ``scripts/ir_map.py`` draws the drop of both rails from the
voltage files of either tool.

The release 1.2 floorplan was judged in the same way before routing, on a
global placement of the first planned core (121.662 x 182.52 um) with the
speed-mapped netlist and the macro clock gates. The core of run 10 is 2.7%
smaller in each direction, and its drop is taken from the sign-off run. Each instance drew its power from run 08's sign-off workload, by name
or as the mean of its cell where the name is new (``scripts/power_table.tcl``).
Run 08's global placement was estimated alike. Neither placement has the clock
tree or the hold buffers yet, so both draw about 80 mW against the 88.6 mW of
run 08's sign-off, where the drop was 8.3 mV (1.19%) on VDD. The results are
listed below.

=========  ==========================  ===================================
Rail       Run 08, global placement    Release 1.2 floorplan
=========  ==========================  ===================================
VDD        4.68 mV (0.67%)             4.67 mV (0.67%), west bank column
VSS        5.55 mV (0.79%)             5.31 mV (0.76%), east bank column
=========  ==========================  ===================================

12. Test
========

Every flip-flop except those of the reset synchronizers is on a scan chain.
Chains do not cross clock domains, so no lockup latches are needed. The plan
had 16 chains. The design has 9,900 scan flip-flops, 2,509 in clk_rx,
7,191 in clk_sol and 200 in clk_reg (run 07), so under the 500-flop limit the
scan port is 24 chains wide: chains 0 to 5 in clk_rx, 6 to 22 in clk_sol and 23 in
clk_reg. Flip-flops are swapped for SDFH cells after the floorplan and
stitched by placement after global placement. Chains hold 200 to 423
flip-flops (run 07). ``scan_en`` opens every clock gate and ``test_mode`` bypasses the
reset synchronizers.

Release 1.3 adds three scan flip-flops, ``freeze`` and ``cfg_data[45]`` in
clk_reg and ``cfg_freeze`` in clk_rx. The ECO splices each into a chain of its
own domain and writes the chain report of the new netlist, and the scan flush
of release 1.3 reads that report.

13. Testbench
=============

The top-level testbench ``vnle_trainer_tb`` drives the block only at its ports
and checks it against the reference model. It was written from the Interface
Specification without reference to the RTL. One build serves every run, and
the run is chosen with ``+test=NAME``. The sign-off command adds
``+period_ns`` for clk_sol, and the bench runs clk_rx at 1.286 ns and clk_reg
at 10 ns. ``scan_en`` and ``test_mode`` are held at 0 and ``scan_in`` at 0.
Every run ends with ``BENCH PASS`` or stops at the first ``BENCH FAIL`` with
its reason and time, and a watchdog stops a run at 1 ms.

13.1 Stimulus and Expected Results
----------------------------------

The cases are written by ``tests/cases/gen_cases.py`` from
``model/vnle_model.py``, which chains the capture model ``model/front.py``
(windows, PRBS-15 reference, 18 terms, 189 correlation entries) with the
solver model ``model/solver.py``. The generator writes three files, each marked
as generated: ``preambles.hex`` with the 384-bit words of each preamble from
the word before the burst word, ``cases.hex`` with the configuration and the
expected taps of each case, and ``cases.svh`` with the case names.

The model also holds the register block and the clk_rx working copy at the
level of register writes, configuration loads and burst strobes, for release
1.2 and release 1.3. It gives the register values, the shadow word and the
outcome of each strobe (section 3.4), with the freedom of the history given
by the caller. ``python3 model/vnle_model.py --check-freeze`` runs nine cases
of FREEZE and its resets against the results of each release, and fails at
the first difference. The model of release 1.2 fails six of them against the
results of release 1.3 (``--release 1.2 --expect 1.3``).

The preambles are listed below. The received signal is the NRZ preamble PRBS
of the stated seed through a channel with one pre-cursor and three
post-cursors, a quadratic term and Gaussian noise, rounded and clipped to 6
bits.

===========  =====  ======  ===========================  =========  =====  ======
Preamble     Words  Seed    Channel (pre, main, post)    Quadratic  Noise  Level
===========  =====  ======  ===========================  =========  =====  ======
nominal      768    0x7FFF  0.12, 1, 0.45, 0.18, 0.06    +0.06      1.0    16
fullscale    258    0x2D41  0.20, 1, 0.55, 0.25, 0.10    -0.08      1.5    18
mild         258    0x0C35  0.05, 1, 0.30, 0.08, 0.02    +0.03      0.7    15
constant     258    .       every sample -32             .          .      .
===========  =====  ======  ===========================  =========  =====  ======

The fullscale preamble clips 12% of its samples at -32, so the saturated
square is exercised. The constant preamble gives a correlation matrix of rank
one. In case rsqrt_rows the loading places pivots 2 and 10 in rows 119 and 64
of the reciprocal square root table. The slope of each of these rows has a
Booth digit of -1 at weight 4, and the model's taps depend on that digit.

The cases are listed below. LOADING is the value written, and the register
keeps at least 64.

=============  =========  ======  =====  ======  ========  ========================
Case           Preamble   STRIDE  PHASE  SEED    LOADING   Purpose
=============  =========  ======  =====  ======  ========  ========================
default        nominal    1       0      0x7FFF  1024      reset configuration
s1_p32         nominal    1       32     0x7FFF  1024      workload
s1_p63         nominal    1       63     0x7FFF  1024      last phase
s3_p63         nominal    3       63     0x7FFF  1024      longest reach
s3_p0          nominal    3       0      0x7FFF  1024      stride 3, first phase
s0_p5          nominal    0       5      0x7FFF  1024      STRIDE 0 acts as 1
s2_p40         nominal    2       40     0x7FFF  300       stride 2
s1_p17         nominal    1       17     0x7FFF  0x3FFFFF  largest LOADING
full_p9        fullscale  1       9      0x2D41  256       clipped samples
full_p33       fullscale  1       33     0x2D41  4096      clipped samples
full_p0        fullscale  1       0      0x2D41  10        LOADING below minimum
mild_p50       mild       1       50     0x0C35  64        minimum LOADING
mild_p20       mild       1       20     0x0C35  2000      workload
mild_zero      mild       1       31     0       1024      zero seed
constant       constant   1       0      0x7FFF  0         rank-deficient matrix
rsqrt_rows     fullscale  1       33     0x2D41  260       reciprocal table rows
=============  =========  ======  =====  ======  ========  ========================

The bench drives inputs 0.3 ns after a clk_rx edge and 2 ns after a clk_reg
edge, and samples outputs 0.1 to 0.15 ns after the edge. Outside a preamble
``rx_data`` carries random words.

13.2 Port Checks
----------------

The checks below run in every cycle of every run from the end of the first
reset, except the pass-through check, which runs from the sixth clk_rx edge.

=====================================  ==================================================
Check                                  Rule
=====================================  ==================================================
Pass-through                           ``eq_data`` after edge t + 4 equals ``rx_data``
                                       sampled at edge t, including during resets
Tap word                               ``tap_coef`` changes only in a ``tap_strobe``
                                       cycle and only at a clk_rx edge
Tap strobe                             one cycle wide, 0 while clk_rx is in reset
Tap values                             every strobe carries the model's taps of the next
                                       burst in training, and no strobe comes without one
Register acknowledge                   rises in the cycle after ``reg_req`` rises, falls
                                       in the cycle after ``reg_req`` falls, 0 in reset
Register read data                     0 while a write is acknowledged
Handshake bound                        every access completes within 64 clk_reg cycles
=====================================  ==================================================

A domain counts as in reset from the third edge after its reset port falls to
the fourth edge after it rises. Where the specification allows two outcomes,
the run marks the burst as optional (taps once or none) or allows a repeated
strobe with the previous taps.

13.3 Runs
---------

The runs are listed below with the simulated time and the wall time of the
sign-off build. Together they take about 10 s.

=============  =======  ======  =========================================================  ==============
Run            Sim      Wall    Checks                                                     Findings
=============  =======  ======  =========================================================  ==============
workload       64 us    0.5 s   back-to-back stride 1 bursts at the shortest accepted      DR-3, DR-10,
                                spacing, found by search (dropped probes counted), 19      DR-11, R2-2
                                tap sets against the model, counters, ``training_cycles``
strides        32 us    0.3 s   stride 1 and 3 at phase 0 and 63, stride 2, STRIDE 0       R2-3
registers      22 us    0.4 s   reset values, fields, LOADING minimum, unlisted and        DR-12
                                unaligned addresses, ERRORS W1C, strobe during capture,
                                write during capture, burst at the edge after a write,
                                loads in flight, HISTORY_FULL during training
singular       18 us    0.2 s   rank-deficient matrix at minimum LOADING, then a normal    DR-13
                                burst and the rsqrt_rows case
reset_rx       23 us    0.4 s   rx reset in mid-capture and mid-training, strobes in and   DR-6, DR-8,
                                after the reset ignored or dropped, programmed             DR-14
                                configuration after the reset
reset_sol      28 us    0.5 s   sol reset in passes, capture, window 255 and solve, burst  DR-6, DR-9
                                in the first clk_rx cycle after the reset
reset_reg      18 us    0.3 s   reg reset in capture and training, a request in the first  DR-6
                                cycle after the reset and one held across it, reset
                                configuration reaches clk_rx
reset_min      43 us    0.7 s   all resets at 50 ns  from random traffic, together with    DR-7, R2-1
                                random starts and each alone
sweep_sol      194 us   3.1 s   sol reset in each clk_sol cycle of the tap transfer and    DR-9, R2-1
                                of the history handshake, and over the history release
sweep_rx       332 us   2.5 s   rx reset in each clk_rx cycle of the tap transfer, of the  DR-8, DR-14,
                                configuration load and of the history handshake, and over  R2-1
                                the history release
sweep_reg      116 us   1.3 s   reg reset in each half clk_reg cycle of the configuration  DR-6, R2-1
                                load and over the status snapshots
=============  =======  ======  =========================================================  ==============

Every reset pulse is the minimum length of the Interface Specification
(50 ns) with all clocks running. The bench starts each run with 200 to 600 ns
of random inputs, including random ``rx_burst`` and register requests, before
all three resets. In reset_min the random traffic runs while a model burst
holds the history, so every random strobe is dropped, and each reset lands in
that burst's passes. Resets of clk_sol, alone or together with the others,
must abort the training with no strobe, and resets of clk_rx or clk_reg alone
must let it finish with the model's taps.

13.4 Figures
------------

``FIGURE training_cycles`` counts the clk_sol rising edges after the clk_rx
edge that writes window 255 up to the clk_rx edge that samples ``tap_strobe``,
for the first burst of a run, which meets a free history and an idle solver.
The write edge is taken as the edge that samples word 255 x STRIDE + 1 of the
burst plus the capture latency of 3 clk_rx edges (section 3.2). The results
are listed below.

==========================  ==============  ==============  ====================
Figure                      Limit           Measured (RTL)  Meaning
==========================  ==============  ==============  ====================
``training_cycles``         2,688 cycles    2,624 to 2,625  window 255 to strobe
``burst_spacing``           .               2,262 clk_rx    burst period of the
                                                            sustained workload
``release_to_burst``        .               1,776 clk_rx    start of the passes
                                                            to the first burst
                                                            accepted after them
==========================  ==============  ==============  ====================

The sustained spacing of 2,262 clk_rx cycles (2.91 us) is set by passes and
solve in series, because each burst waits for the solve before it.

13.5 Design Review Findings
---------------------------

The findings that can be seen at the ports are covered by the runs of section
13.3. The others are listed below with the reason.

=======  ===========================================================================
Finding  Reason it is not checked at the ports
=======  ===========================================================================
DR-1     A bank conflict only delays the solve. The bench sees it through
         ``training_cycles`` and the bit-exact taps, and the one-read-per-bank
         assertion is in the solver model.
DR-2     Same as DR-1.
DR-4     Floorplan, checked on the placed design.
DR-5     Clock insertion and offsets, checked on the extracted layout.
R2-4     Hold padding, measured after the clock tree.
=======  ===========================================================================

13.6 Limits of the Bench
------------------------

The following are not checked. The 16-bit counters are not run to their wrap,
which takes 65,536 bursts. ``STATUS.CAPTURING`` lasts at most 0.99 us, which is
shorter than the 1 us snapshot age that the Interface Specification allows, and
``STATUS.SOLVING`` has no port-level definition, so neither is read during
training. The ERRORS rule for a clear in the cycle of a new set cannot be aimed
at from the ports. With LOADING at its minimum of 64 every pivot of the solver
model stays at or above LOADING, because the Schur complement of a loaded
positive semidefinite matrix is at least the loading, and over 3,400 random
rank-deficient matrices with full-scale samples the model's smallest pivot
never fell below LOADING. No preamble was found that produces
``ERRORS.SINGULAR``, so the singular run checks that a rank-deficient matrix
trains to the model's taps with the bit clear, and the path that stops a solve
is not reached by the bench.

13.7 Surviving Mutants
----------------------

Six mutants of the sign-off draw survive the bench, and by the reasons below
none of them changes a port. The SINGULAR compare in the register block
(``singular_changed``) acts only when the singular count moves, which needs a
solve to stop on a small pivot, and section 13.6 explains why the ports cannot
cause that. The solver and lane clock gates held open (``solver_gate_enable``
and ``lane_enable``) only cost power, because every solver and lane register
that reaches an output loads only with a valid, last or done flag of its own
pipeline, and those pipelines are empty whenever the gates close. After the
last column of a run the column counter of the pass control's result walk
(``column``) can keep counting while nothing is written, and the solver's
``pend_count`` can take one more step in the first cycle of a clk_sol reset.
Both are loaded again at the next start of the passes or of the solve, before
they are used. ``rx_snap_ack_previous`` without its reset differs only if the
synchronized snapshot acknowledge is still high when clk_reg leaves reset. The
acknowledge falls within three clk_reg cycles of the reset's start, and a
50 ns reset holds the domain for at least seven, so no legal reset shows it.
A seventh survivor, the -1 Booth digit at weight 4 of the reciprocal square
root slope, is caught by the rsqrt_rows case.

14. Layout Results
==================

The results below are measured on the final database by the project's own
scripts, with the parasitics that the sign-off run extracted at each corner.
Each table is generated by ``make handoff-docs`` and names the run that built
the database. The other layout figures are in the README and the run records.

14.1 Scheduled Offsets
----------------------

The offsets of section 9 are measured by ``scripts/clock_report.tcl`` at SS and
FF, one corner and mode a session (``make measure``). Each macro clock pin is
given alone, and K5 by the mean of its product registers.

.. generated begin: offsets

The table below is generated by ``scripts/offset_table.py`` from the offset tables that
``make measure`` wrote for the final database of run 15, mode func, with the sign-off
parasitics at SS and FF. It lists the 20 macro clock pins one by one and the K5 group
by its mean. Offsets are in ps against the mean clock arrival at the domain's flip-flops
outside K5, and the last column names the corners at which the offset lies within
15 ps of its plan.

==  =======================================================  =======  =================================  ====  =====  =====  ======
Id  Clock pin or group                                       Clock    Reason                             Plan  SS     FF     Within
==  =======================================================  =======  =================================  ====  =====  =====  ======
K1  ``u_history_ram0.u_macro/wclk``                          clk_rx   history write hold                 -40   -37.9  -44.1  both
K1  ``u_history_ram1.u_macro/wclk``                          clk_rx                                      -40   -36.8  -43.7  both
K2  ``u_history_ram0.u_macro/rclk``                          clk_sol  history read data setup            -50   -57.6  -45.1  both
K2  ``u_history_ram1.u_macro/rclk``                          clk_sol                                     -50   -49.5  -47.3  both
K3  ``g_bank[0].u_bank_ram.u_macro/rclk``                    clk_sol  bank read address and enable hold  -50   -55.8  -45.2  both
K3  ``g_bank[1].u_bank_ram.u_macro/rclk``                    clk_sol                                     -50   -56.9  -45.7  both
K3  ``g_bank[2].u_bank_ram.u_macro/rclk``                    clk_sol                                     -50   -55.1  -46.4  both
K3  ``g_bank[3].u_bank_ram.u_macro/rclk``                    clk_sol                                     -50   -53.2  -47.3  both
K3  ``g_bank[4].u_bank_ram.u_macro/rclk``                    clk_sol                                     -50   -44.2  -52.1  both
K3  ``g_bank[5].u_bank_ram.u_macro/rclk``                    clk_sol                                     -50   -45.6  -48.5  both
K3  ``g_bank[6].u_bank_ram.u_macro/rclk``                    clk_sol                                     -50   -44.6  -52.9  both
K3  ``g_bank[7].u_bank_ram.u_macro/rclk``                    clk_sol                                     -50   -43.3  -51.3  both
K4  ``g_bank[0].u_bank_ram.u_macro/wclk``                    clk_sol  bank write hold                    -40   -41.5  -49.0  both
K4  ``g_bank[1].u_bank_ram.u_macro/wclk``                    clk_sol                                     -40   -44.3  -37.3  both
K4  ``g_bank[2].u_bank_ram.u_macro/wclk``                    clk_sol                                     -40   -43.2  -37.4  both
K4  ``g_bank[3].u_bank_ram.u_macro/wclk``                    clk_sol                                     -40   -45.7  -37.0  both
K4  ``g_bank[4].u_bank_ram.u_macro/wclk``                    clk_sol                                     -40   -44.8  -36.9  both
K4  ``g_bank[5].u_bank_ram.u_macro/wclk``                    clk_sol                                     -40   -47.6  -33.6  both
K4  ``g_bank[6].u_bank_ram.u_macro/wclk``                    clk_sol                                     -40   -31.7  -44.2  both
K4  ``g_bank[7].u_bank_ram.u_macro/wclk``                    clk_sol                                     -40   -33.3  -39.0  both
K5  ``u_solver.g_lane[*].u_mac.product[*]`` (184 registers)  clk_sol  product to write word setup        -20   -16.1  -16.5  both
==  =======================================================  =======  =================================  ====  =====  =====  ======

.. generated end: offsets

14.2 Hold Buffers
-----------------

``scripts/hold_buffers.tcl`` counts the hold buffers, their area and their
share of the standard-cell area, and times hold at SS and FF in both modes. A
hold buffer is told apart from other buffers by its instance name.
``repair_timing`` names every buffer that it inserts for hold ``hold`` followed
by a number, and resizing keeps the name. The flow's other buffers carry other
names: ``input`` and ``output`` for the port buffers, ``place`` for the repair
after placement, ``clkbuf``, ``clock`` and ``delaybuf`` for the clock tree, and
``wire``, ``rebuffer``, ``load`` and ``max`` for timing repair. The script
counts the hold buffers of each stage database (after the tree, global route,
routing, the ECO and the final stage, and the freeze ECO for release 1.3) and
fails where the last stage's count differs from the database that it times.
The RSZ-0032 lines of the flow logs are printed as a note only.

Design review R2-4 asked how much of the 8% allowance the hold padding of the
385 clk_rx inputs takes. A hold buffer counts on a clk_rx input path when it
lies in the fan-out of ``rx_data`` or ``rx_burst`` before the first register.

.. generated begin: hold

The tables below are generated by ``scripts/handoff/doc_tables.py`` from
``scripts/hold_buffers.tcl`` on the final database of run 15, with the sign-off
parasitics of each corner. The first gives the hold buffers and the share of them that
sits between an input port and its first register (mode func).

=========================================  =====  ==========  ==========  ============
Hold buffers                               Count  Of buffers  Area (um2)  Of cell area
=========================================  =====  ==========  ==========  ============
all                                        4,316  100.0%      440.5       4.37%
on clk_rx input paths (rx_data, rx_burst)  384    8.9%        39.2        0.39%
on clk_reg input paths (reg_*)             0      0.0%        0.0         0.00%
on scan_in paths                           15     0.3%        1.5         0.02%
=========================================  =====  ==========  ==========  ============

The standard cells cover 10,076.14 um2 without fill and decap. The flow logs count 4,177 inserted hold buffers.

The worst hold slack of each corner and mode is listed below. The regfile macros have
only a typical view, so the slack at their pins is an estimate.

======  =====  ==========  ====================================  =======  ===============
Corner  Mode   Worst (ps)  Endpoint                              Below 0  Macro pins (ps)
======  =====  ==========  ====================================  =======  ===============
SS      func   +31.8       ``u_regs.cfg_data[45]$_DFFE_PP_/SI``  0        +53.9
SS      shift  +31.8       ``u_regs.cfg_data[45]$_DFFE_PP_/SI``  0        +53.9
FF      func   +7.7        ``u_regs.cfg_data[45]$_DFFE_PP_/SI``  0        +19.2
FF      shift  +7.7        ``u_regs.cfg_data[45]$_DFFE_PP_/SI``  0        +19.2
======  =====  ==========  ====================================  =======  ===============

.. generated end: hold

The flow logs count 139 fewer hold buffers than the final database holds.
The repair's RSZ-0032 line gives the buffers of its last pass only, and at run
12's global route its count restarted once, so that stage's log reports 210
while its database gained 349 (4,279 against 3,930 after the tree stage). The
stage databases give 3,930, 349, 0, 37 and 0 buffers for the tree, global
route, routing, ECO and final stages, 4,316 in all, and ``make hold-table``
passes on runs 12 and 15, the ECO of release 1.3 adding none.

14.3 Power
----------

Sign-off's power check simulates the final netlist over the bench's workload
and charges each instance at TT; the macros add the fixed 14.6 mW that the
limits give for their arrays (2.5 mW a history macro, 1.2 mW a bank).
``make power-split`` splits its figure into the macros, the clock tree
(buffers, inverters and clock gates reached from a clock port), the
registers and the rest of the logic, and checks that the groups add up to
sign-off's total. The power with no burst is the same check run again by
sign-off on the last 1 us of the workload (``make power-idle``), which
follows the last tap strobe and holds only four register reads. The figures
of release 1.1 (run 08) and release 1.2 (run 12) are listed below, in mW.
Run 10, whose layout run 12 repeats but for one resized repeater, gave the
same figures to the last digit shown.

==========  =========  =========  =========  =========
Group       Run 08     Run 12     Run 08     Run 12
            workload   workload   idle       idle
==========  =========  =========  =========  =========
Macros      63.69      19.43      63.65      15.89
Clock tree  7.19       7.12       4.07       3.77
Registers   9.67       9.69       5.88       5.90
Logic       8.06       5.34       1.94       1.36
Total       88.62      41.58      75.54      26.92
==========  =========  =========  =========  =========

The macro clock gates take the macros' clock pin power from 47.77 mW to
3.51 mW on the workload and to nothing in the idle stretch, where every
enable is low. What is left of the macros is the fixed 14.6 mW and their
leakage. The clock tree now holds 964 cells with the 20 macro gates, and the
logic lost 2.7 mW with its area. The workload figure of 41.58 mW meets the
release 1.2 goal of at most 60 mW. Glitch power is not counted, since the
activity comes from a simulation without cell delays.

15. Functional ECO of Release 1.3
=================================

Release 1.3 adds ``CONFIG.FREEZE`` to release 1.2's routed block, and sets
the sticky error bits on the event that wraps a count to 0, without running
the flow again. The RTL change is the patch ``eco/rtl.patch``, and
its synthesis with the flow's settings is the reference of sign-off's
equivalence check. ``flow/freeze_edit.tcl`` makes the same change on release
1.2's final database (``make freeze``), and the flow's final stage then fills,
extracts and writes the GDS of variant ``freeze``. ``rtl/``, ``tb/`` and every
script of release 1.2 are unchanged, so ``make`` still builds release 1.2's
database first.

15.1 Edit
---------

The script finds each object by query and checks the cell and pins of every
gate that it copies or rewires. The new flip-flops take the next-state logic
of a register of the same kind, built from the same cells, as listed in the
table below.

=============================  =======  ============================================  =====
Register                       Clock    Next-state logic copied from                  Cells
=============================  =======  ============================================  =====
``u_regs.freeze``              clk_reg  ``phase[0]``, with ``reg_wdata[16]``          3
``u_regs.cfg_data[45]``        clk_reg  ``cfg_data[44]``, loading ``freeze``          4
``u_capture.cfg_freeze``       clk_rx   ``cfg_loading[21]``                           3
``u_pass_ctrl.snap_data[33]``  clk_sol  ``snap_data[32]``, loading ``first_pending``  4
=============================  =======  ============================================  =====

The burst strobe reaches ``accept`` and ``drop`` through an OR2 that holds it
off while the valid working copy is frozen (2 cells). A CONFIG read with
FREEZE set clears the hold term of ``reg_rdata[16]`` (3 cells).

``u_pass_ctrl.first_pending`` has no register of its kind to copy. Its next
state is one A2O1A1I on the synchronized snapshot request, ``snap_ack`` and
the clk_sol reset (2 cells with the flip-flop). The event
term of each error bit is rebuilt without its zero test. An OR3 takes the
place of the OR4 of ``error_dropped`` and a NOR3 with snapshot bit 33 that of
the AOI311 of ``error_singular``, and the eleven cells that only the two zero
tests used are removed. The ECO adds 23 cells, removes 11 and resizes none.

15.2 Placement, Clock and Scan
------------------------------

Each new cell starts on the cell that it sits beside, ``cfg_freeze`` beside
``cfg_valid``, and is legalized with every other cell locked. Each new
flip-flop hangs on the nearest register leaf of its domain, that is a net
driven by a buffer that feeds only flip-flops, reached from the clock port
without a clock gate and holding no K5 product register. Each is spliced into
a chain of its own domain after the nearest flip-flop whose output feeds the
next scan input directly, and the script traces every chain from ``scan_in``
to ``scan_out`` and writes the chain report again. ``freeze`` and
``cfg_data[45]`` lengthen the clk_reg chain 23 to 202 flip-flops,
``cfg_freeze`` a clk_rx chain to 419, and ``first_pending`` and
``snap_data[33]`` two clk_sol chains to 424.

15.3 Repair and Routing
-----------------------

Hold and maximum slew are repaired with every net and cell that the ECO did
not touch marked dont_touch, so buffers can only go onto the edited nets. The
nets whose pins changed lose their wires and are routed again incrementally.
Their names end in ``_net``, because a net named like a cell made the SPEF
reader take a node of the net for a pin of the cell (design review R5-1).

15.4 Sign-off
-------------

``signoff/vnle_trainer_freeze.toml`` includes the block's limits, reads the
patched RTL and bench, and compares the ECO's layout with release 1.2's final
database. Ports, pins, pin order, outline, placement and clock tree are kept,
with the five new flip-flops as the only changes to the clock tree and the
eleven removed cells as the only changes to the placement. Its goals bound
the ECO's size as given in the table below.

===============  =====  =========================================================
Figure           Bound  Reason
===============  =====  =========================================================
cells_added      41     23 cells of the patch, a hold buffer on each of the five
                        new scan hops, ten on the edited function nets and three
                        for slew on the net of snapshot bit 33
nets_rerouted    150    108 in the trial on run 14's database, and about 40%
                        more for the router's choice of neighbours
===============  =====  =========================================================

15.5 Results
------------

Run 15, the release run, added 23 cells, removed 11, moved none and rerouted
108 nets, the 88 that the ECO edits and 20 neighbours. Its hold repair added
no buffer. Setup and hold slack in mode func, power, hold buffers and every
clk_sol and clk_rx clock figure are those of release 1.2. The clk_reg leaves
that took ``freeze`` and ``cfg_data[45]`` were routed again, and the latest
clk_reg flip-flop arrives 1.2 ps later at SS (78.2 ps, skew 6.0 ps). The new
scan hop into ``cfg_data[45]`` holds the worst hold slack at both corners,
equal to release 1.2's worst (+7.7 ps at FF). The worst setup in mode shift,
from ``rst_sol_n`` to a lane clock gate's enable, fell from +413.6 to +382.5 ps
at SS.
