.. ======================================================================
.. design_review.rst  Findings against the architecture plan
.. ======================================================================

===================================
vnle_trainer: Design Review Results
===================================

The architecture plan was reviewed against the requirements before design
work, by working concrete cases through it. Each finding below gives the
failing case, its severity, the fix or the reason for none, and the test or run
that covers it. Findings DR-1 to DR-14 come from the first review of the plan
and R2-1 to R2-4 from a second one. A finding whose cover is not yet in place
says so.

1. Findings
===========

The findings are listed in the following table.

=====  ========  ============================================  ============================================  ============================================
Id     Severity  Failing case                                  Fix                                           Covered by
=====  ========  ============================================  ============================================  ============================================
DR-1   serious   Rows j and j+8 share a bank, so the           The pivot row is copied into a 17-word        Model schedule asserts one read per bank
                 Cholesky dot products of column 1 need bank   register file and broadcast. The banks serve  per cycle over every column
                 1 twice in one cycle (58 extra cycles).       four consecutive rows at one k.               (``model/solver.py --schedule``).
DR-2   serious   Back substitution reads y(i) and L(10, i)     y is kept in 18 solver registers.             Same model assertion.
                 from one bank for column 10.
DR-3   serious   A column-by-column solve takes about 724      Look-ahead schedule, shown cycle by cycle     Model schedule report; bench figure
                 cycles, 2,734 in all.                         in the model before the RTL.                  ``training_cycles`` on RTL and netlist.
DR-4   serious   Floorplan regions overfilled, macro           Regions re-cut, bank columns 8.5 um,          First placement's density map and layout
                 columns narrower than the macros.             history column 10.5 um.                       picture; floorplan check in CI.
DR-5   serious   A 300 ps tree plus +40 ps offset and 15 ps    K5 is +30 ps, tree built for 270 ps mean.     Insertion, skew and offset script after the
                 tolerance exceeds 350 ps.                                                                   clock tree (not run yet).
DR-6   serious   A reset of clk_rx alone returns its copy      The register block resends the whole          Bench: rx reset in mid-traffic, then bursts
                 of stride, phase and seed to defaults while   configuration on every rising rx ready;       at the programmed configuration.
                 the registers keep the programmed values.     bursts are dropped until it arrives.
DR-7   serious   Clock gates closed during reset, so gated     Every gate is enabled while its domain is     Gate-level simulation from random and
                 flops keep their power-up state.              in reset.                                     all-ones starts; four-state simulation.
DR-8   serious   rx reset clears the owned synchronizer and    Synchronizer flops carry no reset; capture    Bench: rx reset during training with a burst
                 a new burst overwrites a history still read.  waits for owned low after its reset.          right after it.
DR-9   serious   sol reset clears the tap holding register     Held crossing registers carry no reset and    Bench: sol reset in each cycle of the tap
                 under a live transfer.                        load only with both handshake levels low.     transfer.
DR-10  serious   A burst during training meets the previous    owned rises only when the solver is idle.     Bench: back-to-back bursts at the shortest
                 solve in the banks.                                                                         spacing.
DR-11  minor     At 27 or 28 lanes there is no pass 8, so      owned falls after the last read of the last   Bench workload at the chosen LANES.
                 owned never fell.                             pass.
DR-12  minor     A loading write during capture took effect    Every field is latched at the strobe.         Bench: register write in mid-burst.
                 one burst early.
DR-13  minor     A singular matrix passed the pivot test on    Nonzero minimum loading; a pivot below half   Bench: singular-matrix run.
                 rounding residue.                             the loading stops the solve.
DR-14  minor     ``tap_coef`` could change during an rx        The interface specification states that       Bench: always-on check that ``tap_coef``
                 reset without a strobe.                       ``tap_coef`` has no reset.                    changes only with ``tap_strobe``.
R2-1   serious   An asynchronously asserted reset clears       Two plain flip-flops follow each reset        Unit test of the reset chain; bench resets
                 some bits of a state register and not         synchronizer, so every reset and gate         in each cycle of each transfer.
                 others, or changes a gate enable at the       enable changes only at clock edges.
                 clock edge.
R2-2   serious   Quadratic term scale and tap binary point     Specified: floor of the product over 8,       Model and bench cases at full-scale samples.
                 were open, and a full-scale square wraps.     saturated; taps Q2.10 at a reference of 16.
R2-3   serious   Seed position and PRBS polynomial were        PRBS-15, seed at symbol 0 of the burst word,  Bench: phase 0 and 63 at stride 1 and 3
                 open, so software and block could disagree    reference of window n at symbol               against the model.
                 by the phase.                                 64 x stride x n + phase.
R2-4   minor     Input hold padding for 385 clk_rx inputs      First stage clocked from the first branch     Hold-buffer area after the clock tree (not
                 takes most of the 8% hold-buffer allowance.   of the tree and placed at the west edge.      run yet).
=====  ========  ============================================  ============================================  ============================================
