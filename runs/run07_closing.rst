.. ======================================================================
.. run07_closing.rst  Closing run from a fresh clone
.. ======================================================================

======================================
Run 07: Closing Run From a Clean Clone
======================================

Run 07 is the closing run of release 1.0. It was built by ``make`` in a
fresh clone of main with an empty build folder at 8 threads: synthesis,
floorplan and placement at commit acdf89a, the tree and routing at commit
1e52171, and ``make signoff SIGNOFF_ARGS=--record`` at commit 21b35d9.
The commits between them change no input of the earlier stages, so the
content-hash stamps kept those stages, and a clean build of 21b35d9 gives
the same databases. It differs from run 06 in the clock tree script alone.

1. Clock Tree
=============

Run 05's tree builder left a register on an upper tree net, and run 06 had
six register clock pins between 60 and 65 ps of slew at TT. The clock tree
script now moves every register and gate clock pin that is not on a leaf to
the nearest leaf and stops the flow if one is left, gives each macro clock pin
its own offset branch with a pin buffer, and builds each branch so that the
mean of its slow and fast offsets is the plan. K2 and K3 are now -50 ps and
K5 -20 ps (the specification's section on scheduled clock offsets gives the
timing reasons). The stage log ends with these lines::

    clock_tree: trim round 0, worst offset error 4.6 ps
    clock_tree: every register and gate clock pin hangs on a leaf

2. Flow
=======

The table gives each stage's time and result, read from the flow logs.

===================  ========  =============================================
Stage                Time      Result
===================  ========  =============================================
Global placement     15.5 min  48 scan ports buffered, 24 chains
Clock tree           9.4 min   5,417 hold buffers at a 15 ps margin
Global route         15.9 min  no overflow, 263 hold buffers, 2 buffers
Detailed route       68.9 min  0 violations (15 GB peak)
ECO                  5 min     setup +16.7 ps, hold +4.4 ps on its own
                               extraction, so no edit
===================  ========  =============================================

3. Sign-off and Targets
=======================

``signoff run`` ended in SIGNOFF PASS, with 28 checks passed and none pending
(``runs/run07/signoff.txt``)::

    PASS  slack        42 of 42 items passed, 487 s
    PASS  clocks       22 of 22 items passed, 1326 s
    PASS  rtl          7 of 7 items passed, 1756 s
    PASS  ir           2 of 2 items passed, 1758 s
    PASS  drc          3 of 3 items passed, 1875 s
    SIGNOFF PASS vnle_trainer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts then ran on the final database with the sign-off
run's parasitics (``runs/run07/measure.txt``). Two of them failed::

    FAIL clock_report: K1 2 of 2 pins off plan (first u_history_ram0.u_macro/wclk -21.4 ps), K3 1 of 8 pins off plan (first g_bank[7].u_bank_ram.u_macro/rclk -68.7 ps)
    FAIL outline: utilization 55.6% (sign-off count) outside 51% to 55%

The table compares run 07 with runs 05 and 06.

==============================  ==============  ==============  ==============
Figure                          Run 05          Run 06          Run 07
==============================  ==============  ==============  ==============
Setup slack, func SS            -1.2 ps         +14.5 ps        +16.7 ps
Hold slack, FF                  -0.7 ps         +5.2 ps         +4.4 ps
Clock pin slew at TT            140.3 ps        64.7 ps         55.8 ps
Clock skew (sign-off)           54.5 ps         79.8 ps         58.1 ps
Insertion clk_sol SS / FF       277 / 180 ps    295 / 192 ps    306 / 199 ps
IR drop, worst rail             3.79%           0.88%           0.79%
DRC rule failures               222             0               0
rtl, registers failing          2,868           0               0
Offsets outside 15 ps, SS / FF  2 / 14          not measured    3 / 0
Hold buffers, share of area     3.04%           not measured    3.49%
Utilization, sign-off count     54.5%           55.7%           55.6%
==============================  ==============  ==============  ==============

The offsets at FF all lie inside their tolerance, which the plan of run 05
could not reach (design review R3-1). At SS the two history write clocks
landed 12 ps later than the clock tree stage's estimate put them, and bank 7's
read clock 7 ps earlier, so those three are 18 to 19 ps off their plan.

4. Not Run or Open
==================

The offsets K1 and bank 7 K3 at SS, and the utilization by sign-off's count,
fail the project's scripts, so ``make signoff`` exits with an error although
the sign-off verdict is PASS. The clock tree script trims each branch on
estimated parasitics and does not see what extraction moves. A trim against
the extracted offsets, in the ECO stage, is the fix that this run points to;
it was not written. A core of about 24,200 um2 would bring the utilization
inside 55% within the die area goal, and needs a new run from the floorplan.

``make scan-flush`` and ``make xprop`` ran after ``make measure`` in the same
``make signoff``: the pattern flushed through all 24 chains,
and a copy with the scan input of a register in chain 12 cut failed in
exactly that chain. The four-state simulation passed, and failed without
reset as it must. ``make handoff`` was run on this database after
``make signoff`` (section 5).

5. Hand-off Views
=================

``make handoff`` wrote the views of run 07 into ``build/handoff`` and read
each back, and every step passed::

    write_model_SS: PASS write_model
    check_lef: PASS check_lef
    check_gds: PASS check_gds
    check_netlist_func_SS: PASS check_netlist
    check_netlist_shift_FF: PASS check_netlist
    check_model_FF: PASS check_model
    compare_models: PASS compare_models

``make hold-table`` and ``make handoff-docs HANDOFF_RUN_ID='run 07'`` then
wrote the offset table, the hold-buffer result, the pin tables, the port
budgets and the scan chains of run 07 into the specification's layout results
and the integration notes.
