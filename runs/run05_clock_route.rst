.. ======================================================================
.. run05_clock_route.rst  Clock tree, routing, ECO and the first full sign-off
.. ======================================================================

===================================================
Run 05: Clock Tree, Routing and First Full Sign-off
===================================================

Run 05 took the placed database of run 04 (RTL of commit ec70bd0, flow
settings through placement unchanged) through the project's clock tree,
routing and GDS, with 8 threads at every stage, and tried an ECO on the
routed database. The clock tree and routing scripts are those of commit
013b12b. The RTL is frozen on this run (section 6).

1. Clock Tree
=============

Two trees were built on copies of the placed database before the flow's
settings were fixed. Both had the macro clock pins taken off and were
measured with the M5 wire resistance, at the slow corner (late arrivals,
ps):

=====================================  ========  ========  ========
Tree                                   clk_sol   clk_rx    clk_reg
=====================================  ========  ========  ========
LVT BUFx8/x12, clusters of 20, 40 um   351       244       109
SLVT BUFx12/x16f, clusters of 30, 50   308       204       90
=====================================  ========  ========  ========

The SLVT tree was kept. Its clk_sol path runs through eight buffer levels
and the solver's clock gate, about 35 ps each with LVT. The stock tree of
run 03 had 470 ps.

The offsets are made by ``flow/clock_tree.tcl`` after CTS. At the end of the
CTS stage it reported, against the late slow-corner targets::

    clock_tree: K2 u_history_ram0.u_macro/rclk from clkbuf_1_1__f_clk_sol: target 207.9 arrival 208.0
    clock_tree: K4 g_bank\[4\].u_bank_ram.u_macro/wclk from clkbuf_leaf_3_clk_sol: target 267.9 arrival 279.2
    clock_tree: K5 layer 1 offset 29.2 ps in 21 groups

A first version hung each macro pin straight on a tree net. The long branch
then loaded the registers' leaf and the pins landed 60 to 110 ps late. A
launch buffer at the source net's driver, and a pass that moves a late
branch to an earlier net, brought every pin within 15 ps of its target.

The CTS stage's repair inserted 4,397 hold buffers, mostly on scan paths
(1,951 endpoints, worst -37 ps), and fixed 9 setup endpoints.

2. Routing
==========

Global routing had no overflow (M2 38%, M3 45%, M4 to M6 under 19%), with
31 setup endpoints and 422 hold endpoints repaired on the global-route
parasitics. Detailed routing converged in 8 passes (24,292, 3,079, 2,081,
48, 4, 3, 3, 0 violations) in 50 minutes. Global routing took 13 minutes.

3. Sign-off Before the ECO
==========================

``signoff run`` on the routed database (output folder ``build/signoff``)
passed lock, design, bench, coverage, mutants, size, constrained,
exceptions and sdc, and every check that had waited for a routed database:
gatesim, equiv, crossings, placement, macros, grid, routing, antenna,
power, lvs, corners and parasitics. Those failed only on their stale
pending rows. The open items were::

    slack       setup/func/SS: -0.001247 ns, 2 of 20888 endpoints miss
                hold/func/FF and hold/shift/FF: -0.000739 ns at u_capture.s4[31]/SI
    clocks      slew/func/TT: 140.31 ps (at most 60), u_tap_port.hold[5]/CLK; 1 of 10137 pins
    electrical  port_buffers: 13 scan ports meet logic with no buffer
    ir          drop/VDD: 3.7869 %, 26.5 mV at g_bank[2]; drop/VSS: 3.3034 % at g_bank[7]
    drc         M6.W.2: 191 markers, V7.M7.EN.1: 31, in 52 of the 260 windows
    rtl         registers: 2868 of 10123 registers' next states differ from the RTL
    structure   10 constant reg_rdata and 10 unread reg_wdata bits not listed

The final netlist gave ``FIGURE training_cycles 2624`` in gatesim (2,625 in
the runs that start bursts one cycle later), against the 2,688 limit.

The project's own scripts on the same database, with the flow's extracted
parasitics (``6_final.spef``)::

    clock    registers   insertion    target     limit      skew     limit  result
    clk_sol       7418       276.9       270       350      54.5        80  pass    (slow)
    clk_rx        2515       185.3       270       350      54.4        80  pass    (slow)
    clk_sol       7418       180.1       270       350      58.7        80  pass    (fast)
    hold-buffer share                    3.04 %   (limit under 8%)
    SLVT share of logic cells            7.34 %   (limit at most 25%)
    aspect height/width 1.500, utilization 51.7 %, nets above M7 0

At the slow corner every offset but two lay inside its tolerance (bank 4
rclk -81.5 ps and wclk -24.0 ps, both late from routing). At the fast
corner K2 and K3 read -60 to -72 ps, as design review R3-1 predicts, K4
-17 to -31 ps and K5 +14.4 ps.

4. ECO
======

The ECO script of commit 3685769 (``flow/eco.tcl`` there) read the routed
database with parasitics extracted by OpenRCX and read back as SPEF, and made
these edits: the 21 product leaf buffers of K5 from SLVT to LVT (same
footprint), setup repair within each cell's footprint, hold buffers with a
5 ps margin, a buffer for the one register clock pin over 60 ps of slew, and
buffers for the 14 scan ports. In its own session it reported::

    eco: worst setup slack -1.2 ps, worst hold slack 2.2 ps before the edits
    eco: K5 offset slow 29.6 fast 13.8
    eco: worst setup slack 13.9 ps, worst hold slack 5.0 ps after the edits

Routing only the changed nets incrementally started detailed routing with
over a million markers in its first pass, and was stopped. The script then
removed the signal wiring and routed the block again (0 violations after 8
passes). On the rerouted database, with the flow's extraction::

    PREVIEW setup -3.22 ps hold -17.32 ps
    FAIL hold_buffers: worst hold slack -17.3 ps at u_rst_reg.delayed$_DFF_P_/D, 97 endpoints

K5 moved to +38.6 ps (slow) and +19.7 ps (fast), inside its tolerance at
both corners, and clk_sol skew fell to 52.5 ps. The reroute changed every
net's parasitics, and nothing repaired hold after it, so the result was not
kept. The ECO stage was taken out of the flow, and the final database is
the routed database of section 2. A later ECO needs incremental routing
that keeps the unchanged nets, or a hold repair after the reroute.

The sign-off run of the final database with the updated pending list is
recorded in section 7.

5. Not Run or Open
==================

The IR drop and the DRC markers come from the power grid (the M5 to M8 via
stacks under the 1.6 um M8 straps leave M6 pads taller than 640 nm), so
they need a floorplan-stage change and a new run. The rtl check's register
mismatch is open in ``signoff/pending``. The fast-corner offsets of K2 and
K3 stay outside their tolerance (design review R3-1).

6. RTL Freeze
=============

The RTL is frozen at the content of commit ec70bd0, which is unchanged up
to the commit of this record. Run 05 rests on it. A later RTL change needs a
reason from a report, a review or a failing test.

7. Sign-off and make signoff
============================

With the ECO taken out, ``make final`` rebuilt the final database and GDS
from the routed database, and ``make signoff SIGNOFF_ARGS=--record`` ran on
the build folder of this run, every flow stage up to date. It was not run
from a clean checkout, which takes the whole flow (about two and a half
hours at 8 threads). The sign-off run wrote ``runs/signoff.csv`` and ended::

    SIGNOFF OPEN vnle_trainer (not signed off): 22 passed; open: rtl, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every open item is in ``signoff/pending`` with its figure. The figures are
those of section 3, since the database is the same. Gatesim passed all 22
runs on the synthesised and the final netlist.

The project's scripts then gave, with the sign-off run's parasitics
(``run05/measure.txt`` holds their last lines and ``run05/offsets_*.csv``
the offset tables):

======================  ==========================  ==============================
Figure                  Slow corner                 Fast corner
======================  ==========================  ==============================
Insertion, sol/rx/reg   276.9 / 185.3 / 76.4 ps     180.1 / 131.1 / 49.4 ps
Skew, sol/rx/reg        54.5 / 54.4 / 4.0 ps        58.7 / 57.0 / 4.6 ps
K1 to K4 outside        bank 4 rclk -81.5 ps,       K2, K3 (-60 to -72 ps), K4
                        wclk -24.0 ps               at banks 4, 5 and 6
K5                      +29.6 ps                    +14.4 ps (outside)
Hold buffers            3.04% of cell area          same netlist
Worst hold, func        +2.4 ps                     -0.7 ps at u_regs.loading[9]
======================  ==========================  ==============================

SLVT cells are 7.34% of the logic cells, the aspect is 1.500 and the
utilization 51.7%, with no signal above M7. The shift mode gave the same
clock figures as func, since ``scan_en`` is left free there so that the
clock gates pass the clock. ``clock_report`` and the fast-corner
``hold_buffers`` fail, so ``make signoff`` fails, as it must while these are
open.

The scan flush and the four-state check that ``make signoff`` runs last
both passed::

    SCAN PASS: 24 chains flushed
    scan: exactly chain 9 fails in the cut copy, as it must
    XPROP PASS
    xprop: fails without reset, as it must

``make signoff`` therefore ended with an error, from ``make measure``
alone, besides the OPEN verdict of the sign-off run.

8. Weaknesses Found
===================

Reading the final netlist for the rtl check showed that the MAC ``y`` array
(five entries, 3-bit index) comes out as eight words in MACs 0 and 1, so 144
flip-flops serve no function. It is not fixed. The packed-array and
``-nofsm`` fix for the rtl check was tried on a synthesised netlist outside
the flow only, and neither the bench nor timing has been run on it.

