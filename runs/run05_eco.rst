.. ======================================================================
.. run05_eco.rst  Repair margins and the ECO stage on run 05
.. ======================================================================

==========================================
Run 05 ECO: Setup and Hold After Routing
==========================================

Run 05 ended with setup at -1.2 ps on two clk_sol endpoints at SS and hold at
-0.7 ps on one scan endpoint at FF. The cause was repair margins smaller than
what extraction takes from the flow's estimates, and the remedy is twofold:
larger margins at the tree and global-route repairs for the next full run,
and an ECO stage that repairs what is left on the extracted routed database.
The ECO was developed and run on a copy of run 05's routed database, with
4 threads. Run 05's stages before routing were not run again.

1. Cause
========

Run 05's placed, post-tree, global-routed and extracted databases were timed
one corner a session with the sign-off constraints of both modes
(``scripts/stage_slack.tcl``). The two setup misses, at
``u_solver.write_word[0][43]`` and ``[2][43]``, lost 4.5 ps between the global
route estimate and extraction, after the global-route repair had left them at
+3.2 ps with no setup margin. The hold miss at ``u_capture.s4[31]/SI`` read
11.5 ps on the global route estimate and lost 12.2 ps, against a hold margin
of 10 ps. The specification's section on timing repair margins gives the
table and the new margins, 10 ps of setup and 15 ps of hold at both repairs.

2. ECO Stage
============

``make eco`` extracts the routed database of the base variant in a session
of its own (``flow/eco_extract.tcl``), and ``flow/eco.tcl`` reads that SPEF
at both corners. With no violation it copies the routed database unchanged.
Otherwise it removes the fillers, opens an incremental global route, swaps
thresholds within each cell's footprint for setup and inserts buffers for
hold, both to 5 ps, and places the new cells with every other cell locked.
Only nets whose pins changed, or that reach a new, moved or reshaped cell,
lose their wiring. The incremental global route gives them guides, the
detailed router routes them, and the fillers go back. The stage stops if a
rerouted net has no guides or the router leaves a marker. The final report
and GDS are then made from variant ``eco``.

On run 05 the stage reported::

    eco: before the edits setup -1.25 ps (2 endpoints under 0), hold -0.74 ps (1)
    eco: after the edits setup 13.91 ps, hold 5.08 ps (new nets estimated)
    eco: 13 new or resized cells placed, 84764 cells locked
    eco: wiring of 26 nets removed
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 router markers after detailed routing
    eco: after routing setup 13.91 ps (0 endpoints under 0), hold 5.08 ps (0)

One cell was swapped to a faster threshold and 13 hold buffers were added.
In ``make eco`` the stage took 59 minutes: 2 for the extraction, 15 for the
router's pin access, 32 for two routing passes over the block, which the
router makes however few nets changed, and about 9 for reading, the edits,
fill and the closing extraction. ``make final`` then took 8 minutes for the
final report and GDS. The same stage run by hand earlier had given the same
layout (its extraction is identical past the SPEF header).

Run again on its own result, the stage found no violation and copied the
routed database and its constraints byte for byte, in 5 minutes.

3. Markers of the Earlier Attempt
=================================

The incremental route of run 05's first ECO began with over a million
markers. Its log was not kept, since the full reroute that followed wrote
the same log file. The edits of that script (commit 3685769) were therefore
replayed on the same database up to the first routing pass. The replay and
the new stage compare as follows.

==========================================  ==================  =========
Figure                                      Replay of 3685769   ECO stage
==========================================  ==================  =========
Existing cells moved by detailed placement  59                  0
Nets with changed pins that kept old wires  114 of 152          0 of 26
Global route layer settings loaded          no                  yes
Markers after the first routing pass        362                 28
==========================================  ==================  =========

The replay's markers come from cells that the unlocked legalizer moved out
from under their wires and from split nets whose old wires still reached pins
of the new nets. Both are removed in the new stage. The replay did not reach
a million markers, so that count came from a step that was not committed,
and its exact cause cannot be read from any kept log.

4. Result
=========

``signoff run --only timing,routing --out build/so-eco`` on the final
database of variant ``eco`` gave::

    PASS  routing      5 of 5 items passed
    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row vnle_trainer:slack: remove the row
    OPEN  clocks       20 of 22 items passed
    OPEN  electrical   12 of 13 items passed
    figures: setup_slack_ns=0.013908 hold_slack_ns=0.004564

The slack check fails only on its pending row, which is no longer needed.
The clock and electrical items are run 05's open rows (a clock pin's slew of
140 ps, and the unbuffered scan ports). The worst slack at each corner and
mode, in ps, before and after the ECO:

=====================  =========  =========
Item                   Run 05     With ECO
=====================  =========  =========
Setup, func, SS        -1.2       +13.9
Setup, func, TT        +308.9     +313.2
Setup, shift, SS       +411.0     +411.0
Hold, func, FF         -0.7       +4.6
Hold, shift, FF        -0.7       +4.6
Hold, func, SS         +2.4       +5.7
Hold, func, TT         +6.5       +9.6
=====================  =========  =========

The wire length grew by 11 um and the vias by 67, and the clock arrivals
moved by under 3 fs. ``scripts/hold_buffers.tcl`` counted 4,841 hold
buffers, 3.05% of the cell area.

5. Not Run
==========

The flow with the new margins was not run from the tree stage on, so their
effect on hold-buffer area is an estimate. The other sign-off groups (drc,
lvs, antenna, gatesim, equiv, ir and the rest), ``make measure``'s clock
report and the scan flush were not run on the ECO database.
