.. ======================================================================
.. engine_section.rst  Correlation engine section of the specification
.. ======================================================================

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
=======  ==================  ===========================================

4.9 Reset
---------

A clk_sol reset clears ``owned``, the read counters, the write enables,
``solver_start``, ``solving``, the counters and ``snap_ack``, and it sets the
armed flag. A training in progress is aborted and starts no solve. The
regressor and lane flags (``valid``, ``first``, ``last`` in every stage) are
cleared, and the lane clock gate is open during reset. Term, product,
accumulator and result registers, the bank write data, ``solver_loading`` and
the snapshot register have no reset, because every one is loaded before it is
used.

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
