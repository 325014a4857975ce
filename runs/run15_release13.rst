.. ======================================================================
.. run15_release13.rst  Release 1.3 from an empty build folder
.. ======================================================================

===============================================
Runs 14 and 15: Release 1.3 from an Empty Build
===============================================

Release 1.3 is the tap freeze of run 13 and the counter-wrap mend, as one
functional ECO on release 1.2's routed database. The mend makes the drop or
the singular solve that wraps its count from 65,535 to 0 set its error bit.
Release 1.2 required a new count that differs from the copy and is not 0, and
the wrap gives 0. The DROPPED compare now takes every change, since the clk_rx
copy is already held at 0 while ``rx_ready`` is low. A clk_sol reset leaves the
singular copy as it is, so the sol snapshot gains bit 33, set in the first
snapshot after a clk_sol reset by the new register ``first_pending``, and that
snapshot only fills the copy. The bit travels in the held snapshot register,
which has no reset, as the crossing rules of the specification (section 1.2)
ask.

1. The Edit
===========

``flow/freeze_edit.tcl`` gained a section for the mend. It finds the event
term of each error bit from the register's next state, picks out the zero test
by the registers in its fan-in (bits 31 to 16 of the snapshot and nothing
else), and rebuilds the term without it:

=====================  ===========================  =====  =======
Part                   Cells                        Added  Removed
=====================  ===========================  =====  =======
DROPPED event term     OR3 for the OR4              1      6
SINGULAR event term    NOR3 with bit 33 for the     1      5
                       AOI311
``first_pending``      flip-flop and A2O1A1I        2
``snap_data[33]``      flip-flop, OAI21, NAND2,     4
                       INV, copied from bit 32
=====================  ===========================  =====  =======

With the fifteen cells of the freeze bit, the ECO adds 23 cells and removes
11. The removed cells are listed by name under ``except`` of the frozen
table, with the five new clock sinks.

2. Run 14, the Trial
====================

Run 14 built release 1.2 with ``make final NUM_CORES=8`` in a fresh clone at
commit dc3248b with an empty build folder (1 h 55 min), then ran ``make
freeze`` at commit 973f162. The ECO's log reads::

    freeze: start setup 4.17 ps (0 endpoints under 0), hold 7.66 ps (0)
    freeze: 11 cells of the non-zero terms removed: _150341_ _150342_ _150343_ _150344_ _150345_ _150346_ _150374_ _150375_ _150376_ _150377_ _150378_
    freeze: 23 cells added
    freeze: u_pass_ctrl.first_pending$_SDFFE_PN1P_ on clk_sol leaf clknet_leaf_25_clk_sol_regs, 4.48 um from its buffer
    freeze: u_pass_ctrl.snap_data\[33\]$_DFFE_PP_ on clk_sol leaf clknet_leaf_26_clk_sol_regs, 5.35 um from its buffer
    freeze: chain 11 (clk_sol) now has 424 flip-flops, 1 more
    freeze: chain 12 (clk_sol) now has 424 flip-flops, 1 more
    freeze: 88 nets touched
    freeze: after the edits setup 4.17 ps (0 endpoints under 0), hold 3.36 ps (0)
    freeze: after the repairs setup 4.17 ps (0 endpoints under 0), hold 7.66 ps (0)
    eco: 0 router markers after detailed routing

``signoff run`` on the freeze configuration failed three checks. frozen and
crossings still named ``snap_first``, a register beside the snapshot of an
earlier form of the mend, which had a reset and crossed without being held.
The configuration now names ``first_pending`` and ``snap_data[33]``, and the
snapshot crossing covers bit 33 (commit 9a05ca7). record failed on 3,192
excepted endpoints against 3,190, the two new clk_sol flip-flops; the record
run renews it. The other 27 checks passed, equiv among them, with 108 nets
rerouted. The goals of the ECO's size were then given their reasons from
this trial (at most 41 cells added, at most 150 nets rerouted).

3. Run 15, the Release Run
==========================

Run 15 is ``make -j2 signoff SIGNOFF_ARGS=--record NUM_CORES=8
SIGNOFF_CORES=6`` in a fresh clone of commit 973f162 with an empty build
folder. While release 1.2's flow ran, the clone was brought to commit
a4b3862, which changes only ``signoff/vnle_trainer_freeze.toml`` and no input
of a stage, and make read it at the sign-off step. The two lists of the
sign-off target ran side by side: release 1.2's sign-off while the ECO was
built, then the ECO's sign-off. Release 1.2's stage databases equal run 14's
by the flow's hashes of every stage but global route, whose database holds the
clone's folder name, and the final netlist is byte for byte run 14's. Its
sign-off figures were written to ``runs/signoff.csv`` equal to run 12's in
every digit. The ECO repeated run 14's.

==============================================  ===================================
Step                                            Result
==============================================  ===================================
Release 1.2's flow to GDS                       2 h 0 min, beside run 14's ECO
``signoff run`` on ``vnle_trainer``             SIGNOFF PASS, 28 checks
``measure``, ``scan-flush``, ``xprop``          pass
``make freeze`` and ``freeze-synth``            23 cells added, 11 removed, 0 hold
                                                buffers, 0 router markers
``signoff run`` on ``vnle_trainer_freeze``      SIGNOFF PASS, 29 checks
``measure``, ``scan-flush-freeze``,             pass
``xprop-freeze``, ``units-freeze``
``make signoff``                                exit 0, 3 h 26 min in all
``make handoff``, ``hold-table``                30 of 30 steps; pass (4,316, none
                                                from the ECO)
damaged cases of the hand-off and clock         each fails as it must
scripts
==============================================  ===================================

The frozen figures of release 1.3 against the goals:

=================  =====  ===========================================
Figure             Run    Goal
=================  =====  ===========================================
cells_added        23     at most 41
cells_removed      11
cells_resized      0
cells_moved        0
nets_rerouted      108    at most 150
=================  =====  ===========================================

4. Against Release 1.2
======================

Both columns are from run 15: ``signoff run`` on each configuration, and
``make measure`` on each database with the parasitics of its own sign-off
run.

==========================================  ===================  ===================
Figure                                      Release 1.2          Release 1.3
==========================================  ===================  ===================
Cells placed                                91,834               91,846
Standard cells and taps                     10,074.1 um2         10,076.1 um2
Setup slack at SS and FF (func)             +4.2, +443.1 ps      +4.2, +443.1 ps
Setup slack at SS (shift)                   +413.6 ps            +382.5 ps
Hold slack at SS and FF (func)              +31.7, +7.7 ps       +31.7, +7.7 ps
clk_sol insertion at SS, mean and latest    326.0, 349.8 ps      326.0, 349.8 ps
clk_reg insertion at SS, mean and latest    74.5, 77.0 ps        74.5, 78.2 ps
Skew at SS (clk_sol, clk_rx, clk_reg)       58.8, 31.5, 4.9 ps   58.8, 31.5, 6.0 ps
Hold buffers                                4,316                4,316
Power on the workload                       41.58 mW             41.58 mW
Signal wire                                 491,658 um           491,803 um
Mutants caught (control)                    17 of 20             16 of 20
==========================================  ===================  ===================

The worst setup in mode shift is the path from ``rst_sol_n`` to the enable of
a lane clock gate, which test mode takes straight from the port. The ECO takes
``first_pending``'s active-low reset from the net of the clk_sol reset
inverter (``_057648_``), which gains a fourth load; which gates of that path
moved was not traced.
The new survivor in the control logic is ``first_pending`` held at 0. It acts
only once the singular count is not 0, which no port input reaches (design
review DR-13), so the bench cannot catch it. The engine unit bench on the
patched sources now checks bit 33 after every clk_sol reset and fails on that
mutant (``make units-freeze-bad``).

5. Pictures
===========

``runs/run15/layout.png`` is release 1.3's layout, and ``runs/run15/eco.png``
the window around the 23 new cells (red) with the wires of the nets that
reach them, drawn with ``scripts/eco_objects.tcl`` and ``scripts/eco_png.py``.
``runs/run15/signoff.txt`` holds the sign-off lines of both configurations,
``runs/run15/measure.txt`` the clock reports at SS and FF and the hold summary
of release 1.3's database, and ``runs/run15/scan_chains.txt`` its chain
report.

6. Not Done Here
================

The wrap of ``DROPPED`` at the ports, after 65,535 drops, was not simulated at
the top; the register unit bench presents the counts directly. The engine
bench's bit 33 check landed after run 15's commit and ran at the final commit,
not inside run 15. ``make power-idle`` was not run on release 1.3.
