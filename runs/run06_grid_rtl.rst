.. ======================================================================
.. run06_grid_rtl.rst  New grid, packed RTL arrays and repair margins
.. ======================================================================

=================================================
Run 06: Power Grid, RTL Registers and Margins
=================================================

Run 06 took the RTL change for the register correspondence, the new power
grid, the scan port buffers and the larger repair margins through routing
and a full ``signoff run``, with run 05's clock tree script. It was built
from commit acdf89a in a fresh clone with an empty build folder up to
placement (the placement is the one that run 07 also uses), then routed at
8 threads in a second folder while the revised clock tree script was still
being written. Its purpose was to judge the grid and the margins on a
routed and extracted layout before the closing run.

1. Causes and Fixes
===================

The ``rtl`` check failed in run 05 on 2,868 of 10,123 registers. Yosys had
turned the unpacked register arrays of the solver and the pass control into
memories, and recoded the lane select registers ``held_a`` and ``held_b``
one-hot. The arrays are now packed, the words written at a computed index
are written by compare, and synthesis runs with ``-nofsm``. The same change
removed the 144 flip-flops of the MAC ``y`` words that Yosys had sized to
8 words for 5 in MACs 0 and 1.

The grid of run 05 joined M5 to M8 by stacked vias under 1.6 um M8 straps,
which left M6 and M7 pads wider than the deck allows (M6.W.2, V7.M7.EN.1),
and fed the banks over their M4 rails alone. The new grid has straps on both
layers of every via from M5 up, own M5 to M7 straps over each macro, and
M8 and M9 at a 5.4 um pitch. The specification's power grid section derives
it. The scan ports are buffered after stitching, and the tree and global
route repairs run with 10 ps of setup and 15 ps of hold margin.

2. Results
==========

The sign-off run gave these lines (the five pending-row failures only say
that the run 05 rows no longer have anything to cover)::

    PASS  lvs          7 of 7 items passed, 503 s
    PASS  equiv        6 of 6 items passed, 586 s
    OPEN  clocks       20 of 22 items passed, 1950 s
    PASS  routing      5 of 5 items passed, 2178 s
    PASS  mutants      2 of 2 items passed, 2981 s
    clocks: slew/func/TT  64.681 ps (at most 60), g_lane[7].u_lane.held_a[2]$_DFF_P_/CLK; 6 of 9912 pins over

The table compares run 06 with run 05, both from ``signoff run``.

==============================  =======================  =======================
Figure                          Run 05                   Run 06
==============================  =======================  =======================
rtl, registers failing          2,868 of 10,123          0 of 9,912
Setup slack, func SS            -1.2 ps                  +14.5 ps
Hold slack, FF                  -0.7 ps                  +5.2 ps
IR drop VDD / VSS               3.79% / 3.30%            0.88% / 0.88%
DRC rule failures               222                      0
Scan ports without a buffer     13                       0
Clock pin slew at TT            140.3 ps (1 pin)         64.7 ps (6 pins)
Clock skew, worst domain        54.5 ps                  79.8 ps
Cell area                       11,462 um2               11,754 um2
Hold buffers (tree, route)      4,397 + 431              5,576 + 479
Utilization, sign-off count     54.5%                    55.7%
==============================  =======================  =======================

The drop map of run 06 (``runs/run06/ir_map.png``, from the sign-off run's
voltage files by ``scripts/ir_map.py``) has its worst points next to the
history macros, at 6.1 mV. Run 05's map (``runs/run05/ir_map.png``) has them
on the bank column at 26.5 mV.

3. Open After This Run
======================

Run 05's clock tree script still hangs some registers where their clock pin
slew exceeds 60 ps at TT, and its skew of 79.8 ps leaves 0.2 ps to the
limit. The 15 ps hold margin added about 1,200 hold buffers, which moved the
sign-off utilization to 55.7%, above the outline script's 55% bound. Neither
the offsets nor the outline were measured on this run (``make measure`` was
not run), since the closing run 07 replaces its clock tree.
