.. ======================================================================
.. run01_first_synthesis.rst  First full synthesis and placement attempt
.. ======================================================================

==========================================
Run 01: First Full Synthesis and Placement
==========================================

The first run took the complete RTL (24 lanes, the solver of commit a3a99b7,
and the correlation engine that commit 287d44c added) through
synthesis, floorplan and global placement on the planned 106 um by 159 um
core, with 4 threads. It decided the lane count, the scan port width and the
core size, and failed at scan stitching.

1. Synthesis
============

The flow's synthesis (SS corner, LVT first, then RVT and SLVT, ABC speed
script) gave the figures below, from ``synth_stat.txt``::

    82645 1.16E+04 cells
    Chip area for module '\vnle_trainer': 11638.739420
      of which used for sequential elements: 2921.190480 (25.10%)
    10010  2.92E+03   DFFHQNx1_ASAP7_75t_L

The planned size is about 51,000 cells. The design came out at 1.6 times that,
mainly because the solver took about 32,000 to 36,000 cells against its
19,500 (quick counts of the solver alone) and each flip-flop maps to a
DFFHQNx1 with an inverter on its output. The lane count was therefore set to
24, the smallest that keeps eight passes and the training budget. The
synthesised count stays within the specification's bar of 1.5 times 102,000
cells.

2. Floorplan and placement
==========================

The floorplan's timing repair, without wires, ended at a WNS of -65 ps on
176 endpoints (worst: a solver MAC operand register and the rsqrt's partial
product). Global placement reported::

    [INFO IFP-0104] Effective utilization:                0.701
    Design area 12665 um^2 75% utilization.     (after scan swap and taps)
    [INFO GPL-1002] Placed Cell Area            13204.1843
    Design area 13159 um^2 78% utilization.

The run then stopped in scan stitching::

    Error: global_place.tcl, 78 scan_stitch.tcl: chain 0 on clk_rx has 502 flip-flops

3. Decisions
============

Scan stitching found 9,876 scan flip-flops. Under the 500-flop limit that
needs at least 6 chains in clk_rx (about 2,500 flip-flops) and 15 in
clk_sol (about 7,200). The scan port width was therefore fixed at 24: 6
chains in clk_rx, 17 in clk_sol and 1 in clk_reg.

At 78% the placed design is far above the 53% target, so the core keeps its
1.5:1 aspect and grows to 132 um by 198 um, which puts the placed design near
50% and leaves room for the clock tree and repair.

Placed timing was not reported, because the run stopped before the
placement's own report.
