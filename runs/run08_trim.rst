.. ======================================================================
.. run08_trim.rst  Offset trim on the routed block and the larger core
.. ======================================================================

=====================================================
Run 08: Offset Trim on the Routed Block, Larger Core
=====================================================

Run 08 was built by ``make`` in a fresh clone of main with an empty build
folder at 8 threads: ``make route`` at commit 23f9fd6, then ``make signoff
SIGNOFF_ARGS=--record`` at commit 57d4246. The two commits between them
change the Makefile's CI target and documents only, so the content-hash
stamps kept synthesis to routing. A fresh clone of the commit that records
this run computes the same seven stage hashes (``scripts/stamp.sh``) as run
08's build folder, so its stage inputs are the same by content; the
databases were not built again from that clone. It differs from run 07 in
three things:
the core, the branch buffers of the clock tree, and the offset trim in the
ECO stage.

1. Why
======

Run 07 passed sign-off, but two of the project's own scripts failed on it::

    FAIL clock_report: K1 2 of 2 pins off plan (first u_history_ram0.u_macro/wclk -21.4 ps), K3 1 of 8 pins off plan (first g_bank[7].u_bank_ram.u_macro/rclk -68.7 ps)
    FAIL outline: utilization 55.6% (sign-off count) outside 51% to 55%

Offsets. Run 07's final database was timed again with the tree stage's
placement estimate and with the sign-off run's extracted parasitics. The
estimate missed the extracted offsets by -0.8 ps on average, with a standard
deviation of 4.4 ps and up to 11.3 ps (K1). Other clock wire settings and
the global-route parasitics gave the same spread (specification, Scheduled
Clock Offsets, Trim on the Routed Block). K1's register tree of clk_rx
sped up by 19 ps when extracted and its long branches only by 8 ps. With
8.5 ps of corner spread at -50 ps, that spread cannot be left to the
placement estimate, so the branches are now trimmed on the extracted
parasitics.

Outline. The 15 ps hold margin and ``-nofsm`` had grown the cells after the
core was fixed. Run 07's 11,867 um2 of cells and taps and 1,379 um2 of macros
put a core of 24,361 um2 (127.44 x 191.16 um, 1.5:1) at 51.6% and 54.4% by
the two counts, in a die of 25,054 um2.

2. Changes
==========

- ``flow/offset_trim.tcl``, sourced by the ECO stage before it times the
  block: each branch's launch and offset buffers (a product group's launch
  buffer) take the threshold flavour that puts the larger of the slow and
  fast errors lowest. Flavours share outline and pins, so no wire changes.
- ``flow/clock_tree.tcl`` builds launch and offset buffers from LVT, so that
  the trim can make a branch faster as well as slower. The plan is in
  ``flow/offset_plan.tcl``, read by both scripts.
- ``flow/config.mk``: core 127.44 x 191.16 um.

Tried first on run 07's routed database in the ECO stage (its own
extraction), the trim took 72 s, changed 62 buffers and moved bank 7's read
clock from -68.7 to -58.5 ps at SS; one K1 pin stayed at -21.8 ps, since all
its buffers were SLVT already.

3. Flow
=======

The table gives each stage's time and result, read from the flow logs.

===================  ========  ==================================================
Stage                Time      Result
===================  ========  ==================================================
Synthesis            5.5 min   82,214 cells
Global placement     10.6 min  48 scan ports buffered, 24 chains
Clock tree           7.3 min   1 register moved to a leaf, 10 balance buffers,
                               trim worst 5.9 ps (estimate); 5,256 hold buffers
Global route         12.3 min  no overflow, 361 hold buffers, 8 buffers
Detailed route       62.0 min  0 violations
ECO                  6.5 min   offset trim: 54 buffers changed flavour, worst
                               error 11.9 ps; setup +18.8 ps, hold +6.7 ps on
                               its own extraction, so no repair
===================  ========  ==================================================

The ECO stage's log gives each branch before and after the trim (ps, SS and
FF, extracted). The pins that moved most::

    offset_trim: K1  u_history_ram0.u_macro/wclk        -40   -28.0   -36.7   -44.0   -46.3
    offset_trim: K1  u_history_ram1.u_macro/wclk        -40   -28.3   -35.8   -41.7   -43.9
    offset_trim: K3  g_bank\[4\].u_bank_ram.u_macro/rclk  -50   -57.6   -49.1   -46.3   -43.5
    offset_trim: K3  g_bank\[7\].u_bank_ram.u_macro/rclk  -50   -67.8   -57.7   -52.3   -49.4
    offset_trim: K4  g_bank\[7\].u_bank_ram.u_macro/wclk  -40   -53.3   -43.2   -44.8   -41.9
    offset_trim: 54 buffers changed flavour, worst error 11.9 ps against 15 ps of tolerance

Without the trim, bank 7's read clock (-67.8 ps) would have missed at SS
again.

4. Sign-off and Targets
=======================

``signoff run`` ended in SIGNOFF PASS, with 28 checks passed and none pending
(``runs/run08/signoff.txt``). Every script of ``make measure`` passed
(``runs/run08/measure.txt``), and so did ``make scan-flush`` and ``make
xprop``, so ``make signoff`` exited without error.

The table compares run 08 with run 07.

==============================  ==============  ==============
Figure                          Run 07          Run 08
==============================  ==============  ==============
Setup slack, func SS            +16.7 ps        +18.8 ps
Hold slack, FF                  +4.4 ps         +6.2 ps
Clock pin slew at TT            55.8 ps         57.8 ps
Clock skew (sign-off)           58.1 ps         55.1 ps
Insertion clk_sol SS / FF       306 / 199 ps    306 / 199 ps
IR drop, worst rail             0.79%           1.19%
DRC rule failures               0               0
Offsets outside 15 ps, SS / FF  3 / 0           0 / 0
Largest offset error            18.7 ps         8.5 ps
Utilization, own / sign-off     52.9% / 55.6%   51.6% / 54.3%
Die                             24,499 um2      25,054 um2
Hold buffers                    5,680 (3.49%)   5,617 (3.45%)
==============================  ==============  ==============

The worst drop moved to a clock leaf buffer beside the west bank column
(8.3 mV at 64.8, 92.1 um; ``runs/run08/ir_map.png``, ``runs/run08/ir_worst.txt``),
still well inside the 3% limit. The layout picture is ``runs/run08/layout.png``.

5. Hand-off
===========

The first ``make handoff`` on run 08 wrote every view, but the read-back of
the netlist, SPEF and SDC missed sign-off's hold slack at FF by more than its
0.5 ps tolerance, in both modes::

    check_netlist_func_FF: FAIL check_netlist: hold slack 6.729 ps, sign-off gives 6.194 ps

The path is the input from ``rx_data[8]`` to ``u_capture.s1[8]``. The
hand-off SDC was written with both corners loaded, so its port budgets named
one register clock pin for both corners, the one nearest the mean arrival
at both. For clk_rx that pin (``u_capture.s1[218]``) arrived 0.36 ps after
the FF mean (121.62 against 121.25 ps), while sign-off, timing one corner,
names the pin nearest that corner's mean. Run 07's worst hold path was
internal, and the difference did not show. The hand-off now writes one SDC
for each mode and corner, each in a session with that corner alone. The
second ``make handoff`` passed every step, and the read-back repeats
sign-off's slack::

    hold   worst slack     6.194 ps at u_capture.s1[8]$_DFF_P_/D, 0 endpoints below 0 (sign-off: 6.194 ps)

``make handoff-bad``, ``pin-order-bad``, ``offset-table-bad``,
``hold-buffers-bad`` and ``check-outline-bad`` failed on every damaged case
as they must (the LEF size fault is now matched by its wording, since the
old pattern named run 07's die width), ``make hold-table`` passed at both
corners in both modes, and ``make handoff-docs HANDOFF_RUN_ID='run 08'``
wrote run 08's tables into the specification and the integration notes.
