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
load only while both handshake levels are low. Every clock gate is enabled
while its domain is in reset, so gated logic sees the reset.

The minimum reset length is given in the Interface Specification, section 5.2.

1.3 Modes
---------

Mode ``func`` runs the clocks of section 1.1 with ``scan_en`` and
``test_mode`` at 0. Mode ``shift`` runs all three clocks at 100 MHz with both
at 1. In shift mode ``scan_en`` opens every clock gate and ``test_mode``
bypasses the reset synchronizers.

2. Data Flow
============

2.1 Units
---------

Every unit is one module in one file. Memories, clock gates and synchronizers
are instantiated only through their wrappers. The units are listed below.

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
``vnle_history_ram`` (2)    both      fakeregfile_128x64 wrapper
``vnle_bank_ram`` (8)       clk_sol   fakeregfile_32x46 wrapper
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

.. capture section

4. Correlation Engine
=====================

.. engine section

5. Solver
=========

.. solver section

6. Tap Port, Registers and Resets
=================================

.. regs section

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

.. budget figures

8. Size
=======

.. size figures

9. Scheduled Clock Offsets
==========================

Offsets are given against the mean clock arrival at the registers of the same
domain. Macro clock pins are clocked early, so that their 50 ps hold is met
without buffers and their read data leaves early. The product registers of the
solver MACs are clocked late, which gives the multiplier stage of the loop the
time that the single-cycle accumulate stage does not need. Port registers
carry no offset.

====  ========================================  ========  =======
Id    Sinks                                     Clock     Plan
====  ========================================  ========  =======
K1    history ``wclk`` (2)                      clk_rx    -40 ps
K2    history ``rclk`` (2)                      clk_sol   -100 ps
K3    bank ``rclk`` (8)                         clk_sol   -100 ps
K4    bank ``wclk`` (8)                         clk_sol   -40 ps
K5    solver MAC product registers              clk_sol   +30 ps
====  ========================================  ========  =======

The tree is built for a mean insertion delay of at most 270 ps with LVT or
SLVT clock buffers and clock wiring on M5 and M6. The latest group, K5 with
its 15 ps tolerance, then stays under 320 ps against the 350 ps limit.

The minimum input delay of the sample bus is 0 ps against the mean arrival
at the capture registers. With a 270 ps insertion delay, new ``rx_data``
can therefore reach a first-stage register up to 270 ps before the clock
edge that must still capture the old word, at the fast corner with the
8 ps hold uncertainty. Padding each of the 385 inputs for that would cost
about 13 small buffers a bit, some 5,000 cells and 370 um2, most of the hold
buffer allowance of 8% of cell area. The first pass-through stage and the
capture registers that sample ``rx_burst`` are therefore placed at the west
edge and clocked from the first branch of the clk_rx tree. How much padding
remains is measured after the clock tree and recorded with the hold-buffer
area.

10. Floorplan
=============

The core is 106 um by 159 um (1.5:1, long north to south). At 53% utilization
it holds about 7,550 um2 of standard cells beside the 1,380 um2 of the ten
macros (two 8.36 x 33.6 um history macros and eight 6.08 x 16.8 um banks).
Coordinates are from the south-west corner of the core.

===============  ============  ==========  ========================================
Region           x (um)        y (um)      Contents
===============  ============  ==========  ========================================
West strip       0 to 12       full        capture, pass-through stages 1 to 3
History          12 to 22.5    44 to 115   two macros with halos, pins east
Regressor        22.5 to 32    55 to 105   term builder, broadcast source
Lanes            12 to 54      the rest    lanes around history and regressor
Banks west       54 to 62.5    40 to 120   four banks with halos, pins east
Solver           62.5 to 92    full        MACs between the banks, rsqrt, sequencer
Solver           54 to 100.5   outside     above and below the bank columns
Banks east       92 to 100.5   40 to 120   four banks with halos, pins west
East strip       100.5 to 106  full        stages 4 and 5, tap port
Register port    30 to 54      150 to 159  at the north pins
===============  ============  ==========  ========================================

The pass-through crosses the block on M6. The term broadcast runs north and
south on M5 and M7. Macros keep halos for taps and their hold buffers, and the
channels between them carry soft blockages.

11. Power Grid
==============

VDD and VSS use M1 and M2 followpins, M5 and M6 straps and M8 and M9 straps,
with the block pins on M9. Signals stay on M1 to M7. The static drop limit is
3% per rail, with 2.5 mW for each history macro and 1.2 mW for each bank added
to the workload's power.

12. Test
========

Every flip-flop except those of the reset synchronizers is on a scan chain.
Chains do not cross clock domains, so no lockup latches are needed. The
planned split is 5 chains in clk_rx, 10 in clk_sol and 1 in clk_reg, each under
500 flip-flops. Flip-flops are swapped for SDFH cells and stitched by placement
in the flow. ``scan_en`` opens every clock gate and ``test_mode`` bypasses the
reset synchronizers.
