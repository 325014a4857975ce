.. ======================================================================
.. run03_pipelined_solver.rst  Placement with the pipelined solver
.. ======================================================================

=======================================
Run 03: Placement with Pipelined Solver
=======================================

Run 03 took the RTL of commit ec70bd0 (pipelined solver, 24 lanes) through
synthesis and placement on the 132 um by 198 um core with 4 threads, and
then through the stock clock tree with 8 threads. It is the first run whose
placed timing meets the periods.

1. Synthesis
============

The pipelined solver brought the block down by about 2,600 cells::

    80330 1.14E+04 cells
    Chip area for module '\vnle_trainer': 11406.159260

2. Placement
============

Setup at detailed placement, SS corner, ideal clocks, 5% derates and the
specification's uncertainties, from ``3_detailed_place.rpt``::

    wns max 0.00      tns max 0.00      worst slack max 7.41
    clk_rx period_min = 877.87      clk_sol period_min = 1103.59

Every clock meets its period, against the target of a clk_sol WNS no worse
than about -55 ps. The hold misses of 8 to 10 ps are on macro data pins
before the clock tree, as in run 02.

The placed design filled 47.5% of the core, which the floorplan check
reports as a miss of the 53% target (within 4 points)::

    FAIL utilization: 47.5% of a 132.0 x 197.9 um core, target 53% within 4 points

The other 70 items of the check passed, among them macro halos and
orientation, pin sides and bit order, the M7 routing limit and 24 chains
with 10,125 scan flip-flops. The core was therefore cut to 126 um by 189 um
for the next run, which puts the placed design near 52% before the clock
tree and repair.

3. Clock tree
=============

The stock tree builder (no scheduled offsets, no clock wire setting) gave,
from ``4_cts_final.rpt``::

    wns max -81.37    tns max -2100.27
    clk_rx period_min = 1220.59     clk_sol period_min = 1192.37
    469.30 source latency u_rst_sol.delayed$_DFF_P_/CLK ^
   -182.68 target latency u_solver_gate.u_icg/CLK ^
    319.62 setup skew

The stock tree is far from the plan: insertion reaches 470 ps against a
planned mean of 270 ps, and the gated solver branch arrives 320 ps apart from
the ungated registers. The tree with LVT and SLVT buffers on M5 and M6, the
macros on the register tree and the offsets K1 to K5 are still to be
written, so these figures only show the size of the work.
