.. ======================================================================
.. testbench_section.rst  Testbench section of the specification
.. ======================================================================

13. Testbench
=============

The top-level testbench ``vnle_trainer_tb`` drives the block only at its ports
and checks it against the reference model. It was written from the Interface
Specification without reference to the RTL. One build serves every run, and
the run is chosen with ``+test=NAME``. The sign-off command adds
``+period_ns`` for clk_sol, and the bench runs clk_rx at 1.286 ns and clk_reg
at 10 ns. ``scan_en`` and ``test_mode`` are held at 0 and ``scan_in`` at 0.
Every run ends with ``BENCH PASS`` or stops at the first ``BENCH FAIL`` with
its reason and time, and a watchdog stops a run at 400 us.

13.1 Stimulus and Expected Results
----------------------------------

The cases are written by ``tests/cases/gen_cases.py`` from
``model/vnle_model.py``, which chains the capture model ``model/front.py``
(windows, PRBS-15 reference, 18 terms, 189 correlation entries) with the
solver model ``model/solver.py``. The generator writes three files, each marked
as generated: ``preambles.hex`` with the 384-bit words of each preamble from
the word before the burst word, ``cases.hex`` with the configuration and the
expected taps of each case, and ``cases.svh`` with the case names.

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
one.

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
singular       14 us    0.2 s   rank-deficient matrix at minimum LOADING, then a normal    DR-13
                                burst
reset_rx       23 us    0.4 s   rx reset in mid-capture and mid-training, strobes in and   DR-6, DR-8,
                                after the reset ignored or dropped, programmed             DR-14
                                configuration after the reset
reset_sol      28 us    0.5 s   sol reset in passes, capture, window 255 and solve, burst  DR-6, DR-9
                                in the first clk_rx cycle after the reset
reset_reg      18 us    0.3 s   reg reset in capture and training, a request in the first  DR-6
                                cycle after the reset and one held across it, reset
                                configuration reaches clk_rx
reset_min      43 us    0.7 s   all resets at 160 ns from random traffic, together with    DR-7, R2-1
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
(160 ns) with all clocks running. The bench starts each run with 200 to 600 ns
of random inputs, including random ``rx_burst`` and register requests, before
all three resets.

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
``training_cycles``         2,688 cycles    2,619 to 2,620  window 255 to strobe
``burst_spacing``           .               2,258 clk_rx    burst period of the
                                                            sustained workload
``release_to_burst``        .               1,776 clk_rx    start of the passes
                                                            to the first burst
                                                            accepted after them
==========================  ==============  ==============  ====================

The sustained spacing of 2,258 clk_rx cycles (2.90 us) is set by passes and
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
