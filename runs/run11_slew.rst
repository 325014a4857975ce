.. ======================================================================
.. run11_slew.rst  Slew round on the extracted ECO result
.. ======================================================================

==========================================
Run 11: Slew Round on the Extracted Result
==========================================

Run 10 failed sign-off on ``electrical`` alone, with two pins over the 0.32 ns
slew limit at SS in both modes::

    FAIL  electrical   slew/func/SS  2 pins over; worst u_capture.hist_wen[0]$_SDFF_PN0_/SI
                       0.3287 ns (at most 0.32), wire19504/Y 0.3268 ns (at most 0.32)

Both pins are on one net. Read on run 10's final database with sign-off's SS
SPEF, ``net19479`` is a scan hop of 61 um from ``wire19504`` at (27, 98) to the
SI pin of ``u_capture.hist_wen[0]`` at (23, 159), with 13.5 fF of wire. Its
driver is an HB1xp67 delay cell that the ECO stage's ``repair_design`` put in
as a repeater, on the estimate of a net that was not routed yet. Extraction
then put both ends of the net above the limit (design review R4-6).

1. Fix
======

The ECO stage now ends with a slew round (``flow/eco_slew.tcl``). It extracts
the ECO's routed result in a session of its own, reads every pin over its limit
from the timer, and resizes each driver to the smallest equal cell of its
threshold flavour, never a delay cell, that leaves every pin of the net 10%
under the limit on the extracted wires. The resized cells are then placed and
their nets routed as in the ECO round, and the result is extracted again. The
first round is unchanged. Its placement and routing steps moved into a
procedure that both rounds share.

2. Run
======

Run 11 is the ECO stage, final stage and ``make signoff`` of run 10's routed
database with the flow files of commit a9eb01a. Run 10's build folder was
copied, and a fresh clone of 6e327d1 with those files was pointed at the copy,
so only the ECO stage onward ran, at 8 threads. The first round repeated run
10's ECO exactly (setup +4.17 ps, hold +7.66 ps, two pins over). The slew
round's log reads::

    eco_slew: 2 pins over their maximum slew
    eco_slew: wire19504 HB1xp67_ASAP7_75t_R -> BUFx2_ASAP7_75t_R, worst slew on net19479 328.7 -> 122.3 ps (limit 320.0)
    eco_slew: setup 4.17 -> 4.17 ps, hold 7.66 -> 7.66 ps (changed nets as extracted)
    eco: 1 new or resized cells placed, 91833 cells locked
    eco: wiring of 2 nets removed
    eco: 0 router markers after detailed routing
    eco: after routing setup 4.17 ps (0 endpoints under 0), hold 7.66 ps (0)
    eco: after routing 0 pins over their maximum slew

Detailed routing of the two nets took 14.2 minutes, since the router passes
over the whole block.

The following table compares the sign-off results of runs 10 and 11.

=========================  ==================  ==================
Check or figure            Run 10              Run 11
=========================  ==================  ==================
``electrical``             FAIL, 2 pins at SS  PASS, worst 0.256 ns
Worst slew at SS           0.329 ns            0.256 ns
Setup slack at SS and FF   +4.2, +443.1 ps     +4.2, +443.1 ps
Hold slack at SS and FF    +31.7, +7.7 ps      +31.7, +7.7 ps
Power on the workload      41.58 mW            41.58 mW
Standard cells (sign-off)  9,956.3 um2         9,956.3 um2
Checks passed              27 of 28            28 of 29 (``record``)
=========================  ==================  ==================

``signoff run`` without ``--record`` gave SIGNOFF FAIL on ``record`` alone,
since the committed record was still run 08's (cell area, core, die, power and
wire length differ from it). Every script of ``make measure``, ``make
scan-flush`` and ``make xprop`` passed. Run 12 is the release build from a
fresh clone (runs/run12_release12.rst).
