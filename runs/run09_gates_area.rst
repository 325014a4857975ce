.. ======================================================================
.. run09_gates_area.rst  Macro clock gates in the tree, mapping trials
.. ======================================================================

==================================================
Run 09: Macro Clock Gates in the Tree, Area Trials
==================================================

Run 09 was not a full run. It tried the two changes of release 1.2 that a
later stage could not undo: the tree stage with a clock gate in every macro
branch (run 09a, to the tree stage) and the synthesis mappings for area
(run 09b, three placements). Every database was built in a worktree of main
with its own build folder, on run 08's floorplan (core 127.44 x 191.16 um).

1. Tree Stage with Gated Macro Branches (Run 09a)
=================================================

The RTL of commit b5b3043 puts an ICGx1 in front of each of the twenty
macro clock pins, enabled by the port's enable and opened by ``scan_en``.
The tree stage was changed to take each gate's clock input off the tree
before CTS and to build the branch launch buffer, gate, offset buffer, pin
buffer, pin. Synthesis, floorplan and placement are otherwise those of run
08, at 8 threads.

The first build also put an LVT offset buffer between the launch and group
buffer of every K5 group, so that the routed trim could move a group both
ways. The groups were then too slow for every upper net but the solver
gate's own output, and the tree stage hung 17 launch buffers there::

    clock_tree:   K5 u_solver.g_lane\[2\].u_mac.product\[2\]$_DFF_P_/CLK off by +78.7 ps from solver_clk
    clock_tree: branches hung, worst offset error 78.7 ps
    clock_tree: K4 g_bank\[0\].u_bank_ram.u_macro/wclk plan -40 slow -30.2 fast -21.2 trim BUFx2_ASAP7_75t_R

The ICGx1 of the solver gate then drove the whole solver tree and those
launch buffers, and every clk_sol register moved about 10 ps later after
the trim, so all branches ended late against the new mean. The extra
buffer was dropped. A group's launch buffer is trimmed among LVT sizes
only, which leaves the routed trim both directions, and no launch may hang
on a gate's output. The second build gave:

====  ===========================  ==========================  ===============
Id    Slow corner (ps)             Fast corner (ps)            Plan (ps)
====  ===========================  ==========================  ===============
K1    -27.4, -29.0                 -49.1, -48.2                -40
K2    -54.5, -56.5                 -45.3, -44.4                -50
K3    -51.8 to -60.3               -43.2 to -48.8              -50
K4    -42.4 to -47.2               -35.9 to -41.6              -40
K5    -10.4 to -13.9 (groups)      -16.7 to -18.8 (groups)     -20
====  ===========================  ==========================  ===============

The gates (ICGx2 LVT after the tree stage) took 16.9 to 23.9 ps at SS, mean
20.0 ps, by the clock report on this database with placement estimates.
``scripts/clock_gates.tcl`` passed all twenty pins. The tree repair
inserted 5,844 hold buffers (run 08: 5,617), and the cells grew from
11,149.5 to 11,824.5 um2.

The routed trim was tried on this tree database with placement estimates.
It chose 86 flavour changes and left the worst offset at 46.3 ps against
16 ps before: every swap invalidates the estimate of its nets, so the
references moved by 10 ps (clk_sol) and 47 ps (clk_rx) between the choice
and the result. This does not happen on the extracted parasitics of a
routed block, where run 08's trim worked, but the trim now restores every
flavour if its result is worse than its start. The guard was seen to act
on this case::

    offset_trim: 86 buffers changed flavour, worst error 46.3 ps against 15 ps of tolerance
    offset_trim: WARNING the trim left 46.3 ps against 13.3 ps before, every flavour restored

2. Mapping Trials (Run 09b)
===========================

The unit table of the specification (section 8) showed that the flow's
ABC scripts set no delay target, so the area script recovers area on every
path shorter than the design's longest, and that the platform's bar on the
small xp and x1p drives keeps out a large part of the kit. Three netlists
of the gated RTL were placed at 4 threads and timed with ideal clocks and
placement estimates at SS in mode func (``scripts/stage_slack.tcl``).

=============================  ==========  ==========  ===========  ============  ============
Netlist                        Synthesis   Placed      Setup (ps)   Endpoints     Hold (ps)
                               (um2)       (um2)                    under 50 ps
=============================  ==========  ==========  ===========  ============  ============
Speed mapping (run 09a)        10,356      11,149.5    +39.2        2             +11.9
Area mapping                   9,674       10,584.3    +74.9        0             +11.9
Area mapping, xp cells         8,224       9,426.5     -86.2        41            +33.7
=============================  ==========  ==========  ===========  ============  ============

Synthesis areas are standard cells without the macros. The three worst
endpoints of the last netlist are the Booth digit registers of one bit
pair of MAC 0 (-86.2, -71.9 and -65.0 ps), and only 41 endpoints lie under
50 ps, which the tree stage's repair reaches. That netlist was taken for
run 10: it removes 1,723 um2 from the placed cells, well beyond the 10%
asked for, and the area mapping alone would have left the cells near
11,290 um2 after the tree stage.

3. Not Run
==========

No trial was routed. The xp cells' effect on routing was first seen in
run 10.
