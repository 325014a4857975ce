.. ======================================================================
.. run02_grown_core.rst  Placement on the grown core, first solver
.. ======================================================================

====================================
Run 02: Placement on the Grown Core
====================================

Run 02 took the RTL of commit 4903dd5 (first solver, 24 lanes, 24 scan ports)
through synthesis, floorplan and placement on the 132 um by 198 um core,
with 6 threads. It reached detailed placement and passed the flow's own
checks of constraints, macros and supplies::

    Design area 13269 um^2 51% utilization.
    scan_stitch.tcl: 24 chains
    check_place.tcl: constraints, macros and supplies pass

1. Timing at placement
======================

The flow repairs timing at the floorplan and after the clock tree, so the
placed figures are before repair, at the SS corner with ideal clocks::

    wns max -239.76        tns max -80154.07
    clk_rx period_min = 876.80     clk_sol period_min = 1350.76

clk_rx and clk_reg meet their periods. clk_sol misses by 240 ps, on the
first solver's operand select into its write word (``u_solver.p_j`` to
``u_solver.write_word``), which the pipelined solver of run 03 removes. The
two hold misses of 7 ps and 12 ps are on macro data pins before the clock
tree, where the macros' early offsets will act.

2. Placement
============

The picture ``run02/placement_units.png`` shows the registers coloured by unit
(capture blue, regressor orange, lanes green, pass control red, solver purple,
tap port brown, registers pink, macros dark grey) and all logic cells in light
grey, since flat synthesis keeps unit names on registers only. The
regressor sits at the history macros, the lanes between the history and the
west bank column, and the solver between and beyond the bank columns, as the
floorplan plans. The register port lies at the north pins and the tap port
at the east edge.

The pass-through registers gather at the west and east edges of the south
half, which leaves the solver's logic a large field in the south centre.

3. Scan
=======

The 9,876 scan flip-flops form 24 chains of 418 to 422 in clk_rx and
clk_sol and one of 200 in clk_reg, each within one domain.
