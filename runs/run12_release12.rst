.. ======================================================================
.. run12_release12.rst  Release 1.2 from a fresh clone
.. ======================================================================

======================================
Run 12: Release 1.2 from a Fresh Clone
======================================

Run 12 is release 1.2. It was built at 8 threads by ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of main with an empty build folder,
started at commit 6e327d1. That commit still had the ECO stage of run 10.
Once routing was done, ``make`` was stopped at the start of the ECO stage,
the clone was brought to commit a9eb01a, which adds the slew round (run 11)
and changes no input of an earlier stage, and ``make signoff`` was started
again. The content-hash stamps kept synthesis to routing, and the ECO stage,
the final stage, sign-off and the project's scripts ran at a9eb01a.

1. Repeatability
================

The databases of synthesis to routing are byte for byte those of run 10,
which was built in stages in other clones (SHA-1 of ``2_floorplan.odb``,
``3_place.odb``, ``4_cts.odb`` and ``5_route.odb`` equal). The ECO stage's
repair, placement, routing and result lines are those of run 11, and the
final database and netlist of runs 11 and 12 are equal. Their GDS files
differ only in the time stamps of the library and structure records. Every
figure of the two sign-off reports is equal but the RTL simulation's run
time. Synthesis to routing took 1 hour 41 minutes, the ECO stage 70 minutes
(its slew round 31, of which detailed routing of two nets was most), the
final stage 7 minutes and the sign-off run 29 minutes.

A fresh clone of commit 4a21771, which states this release in the README,
computes the same seven stage hashes as run 12's build folder (``make`` of
the final stage's hash stamp alone, in an empty build folder). The databases
were not built again from that clone.

2. Results
==========

``signoff run`` gives SIGNOFF PASS with 28 checks passed and nothing pending
(runs/run12/signoff.txt). Every script of ``make measure``, ``make scan-flush``
and ``make xprop`` passed (runs/run12/measure.txt). The main figures are
compared with release 1.1 below.

================================  ====================  ====================
Figure                            Release 1.1 (run 08)  Release 1.2 (run 12)
================================  ====================  ====================
Cells after synthesis             82,214                83,487
Standard cells and taps           11,860.4 um2          10,074.1 um2
Die                               25,054 um2            21,683 um2
Power on the workload             88.62 mW              41.58 mW
Power with no burst               75.54 mW              26.92 mW
Hold buffers                      5,617 (3.45%)         4,316 (4.37%)
Setup slack at SS and FF (func)   +18.8, +429.0 ps      +4.2, +443.1 ps
Hold slack at SS and FF (func)    +19.4, +6.2 ps        +31.7, +7.7 ps
Worst slew at SS                  .                     0.256 ns (limit 0.32)
Clock pin slew at TT              57.8 ps               44.5 ps
clk_sol at SS, mean and latest    306.0, 326.9 ps       326.0, 349.8 ps
IR drop                           1.19%                 0.77%
================================  ====================  ====================

``make power-split`` gave the split of the workload and idle power in
runs/run12/power_split.txt. The drop map of sign-off's ``ir`` check is
runs/run12/ir_map.png, and its worst points are in runs/run12/ir_worst.txt.

3. Hand-off
===========

``make handoff`` on run 12 wrote every view, and all 30 steps and read-backs
passed: the LEF and GDS checks, the SDC of both modes at SS and FF, the
Liberty models of both modes at SS and FF read back against the netlist, and
the netlist with SPEF and with SDF at both corners in both modes, each
repeating sign-off's worst slack. The damaged cases of the hand-off checks and
of the pin order, offset table, hold buffer, clock gate and clock report
scripts (``make handoff-bad pin-order-bad offset-table-bad hold-buffers-bad
clock-gates-bad clock-report-bad``) each failed on every fault, and
``make power-split-bad`` failed on every case. ``make handoff-docs
HANDOFF_RUN_ID='run 12'`` wrote the offset, hold, pin, budget, scan and
sign-off tables of the specification and the integration notes.

4. Record, Not Met and Not Run
==============================

``make hold-table`` fails on run 12: 4,316 instances named hold against
4,177 counted by the flow logs, which cannot count them. At global route the repair's
buffer count restarted once in its table (134 at iteration 140, then 5 at
iteration 150), and RSZ-0032 reports only the last pass (210), while the
stage's database gained 349 hold buffers. ``scripts/hold_buffers.tcl`` now
names that restart as the reason for its failure, and a damaged log
(``tests/cases/hold_log_restart.log``) fails in ``make hold-buffers-bad``.
With run 08's logs the two counts agree (5,617). The other figures of that
script passed, and its tables in the documents come from this run.

A second ``signoff run`` on the same build, at commit 0d6e476 and with its
own output folder, compared the figures with the committed record of run 12::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vnle_trainer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Chip-level timing and ATPG were not run.
