.. ======================================================================
.. run04_final_core.rst  Placement on the 126 x 189 um core
.. ======================================================================

====================================
Run 04: Placement on the Final Core
====================================

Run 04 took the RTL of commit ec70bd0 (the same as run 03) through synthesis
and placement on the 126 um by 189 um core, with 6 threads. It is the
reference placement of this RTL.

1. Figures
==========

From ``3_detailed_place.rpt``, at the SS corner with ideal clocks, the 5%
derates and the specification's uncertainties::

    wns max 0.00      tns max 0.00      worst slack max 2.54
    clk_rx period_min = 865.18     clk_sol period_min = 1108.46

Setup is met in every clock. The worst hold misses, 9 ps and 12 ps, are on the
data pins of a history macro and a bank before the clock tree, which is where
the early clock offsets K1 to K4 are meant to act.

The floorplan and scan check passed all 71 items, among them::

    PASS utilization: 52.0% of a 126.0 x 189.0 um core, target 53% within 4 points
    PASS chains: 10125 scan flip-flops, 0 on no chain

and its damaged case failed as it must (``make check-floorplan-bad``: every
fault detected). The 24 chains hold 200 (clk_reg) to 437 flip-flops.

2. Placement
============

``run04/placement_units.png`` shows the registers coloured by unit as in
run 02. The solver fills the east half between and around the bank columns,
the lanes and the regressor the west half around the history, and the
capture registers the west and east edges of the south half, next to the
sample pins.

``signoff run --early`` on this placed database passed lock, placement
(taps), constrained, exceptions and sdc in both modes::

    PASS  constrained  19 of 19 items passed, 102 s
    PASS  exceptions   3 of 3 items passed, 103 s
    PASS  sdc          22 of 22 items passed, 103 s

3. Not run
==========

The clock tree, routing and the full sign-off run were not made on this
placement. Run 03 shows what the stock tree gives on the same RTL.

4. Scan flush
=============

``make scan-flush`` wrote the netlist of this placed database and shifted a
600-bit pseudo-random pattern through all 24 chains in Icarus, with the
kit's RVT cell models standing in for the LVT and SLVT cells of the same
function (the kit ships Verilog models of its RVT cells only)::

    SCAN PASS: 24 chains flushed

Each chain's output equalled its input delayed by the chain length that the
stitching reported. A copy with the scan input of one lane accumulator
register tied to 0 failed, as it must, but in 15 chains rather than the one
that holds the cut register.

The cause was found in the testbench, and the netlist and stitching are
correct. The mismatch counter of each chain was declared with an initializer
inside the loop of the static initial block, so Icarus ran the initializer
once only (``warning: Static variable initialization requires explicit
lifetime in this context``). Every chain after the cut one inherited its
count, which is why chains 9 to 23 all showed 289 of 600 bits. The cut is on
the scan input of ``g_lane[0].u_lane.accumulator[0]``, the 15th of the 436
flip-flops of chain 9. Traced back from each ``scan_out`` through the repair
buffers, every chain reaches its own ``scan_in`` with the length that the
stitching reported. The counter is now cleared by assignment, and ``run.sh``
traces the cut flip-flop to its ``scan_in`` port and fails unless exactly
that chain fails. ``make scan-flush`` on the same database then gave::

    SCAN PASS: 24 chains flushed
    scan: cut the scan input of \g_lane[0].u_lane.accumulator[0]$_DFF_P_ in chain 9
    SCAN FAIL: chain 9 of 436 flip-flops: 289 of 600 bits differ
    scan: exactly chain 9 fails in the cut copy, as it must
