.. ======================================================================
.. run10_release12.rst  Gated macro clocks, area mapping, smaller core
.. ======================================================================

======================================================
Run 10: Gated Macro Clocks, Area Mapping, Smaller Core
======================================================

Run 10 is release 1.2. It was built at 8 threads by ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of main with an empty build folder,
started at commit d7fff92. Three faults stopped it on the way, and each time
``make signoff`` went on from the first stage whose inputs had changed:

1. The first tree build broke the clock pin slew (section 2). The clone was
   brought to 5e95e09 and the run went on from the tree stage.
2. The second tree build still did (section 2). The clone was brought to
   8de3cff and the run went on from the tree stage, through routing and the
   ECO stage, to a sign-off run that failed only ``electrical``: 35 pins at
   SS over the 0.32 ns slew limit, worst ``place13364/A`` at 0.351 ns, on
   nets that xp cells drive.
3. The ECO stage now repairs maximum slew on the extracted parasitics before
   it repairs timing (commit 220346b). The build folder was copied, a fresh
   clone of 220346b was pointed at the copy, and ``make signoff`` there
   redid the ECO stage, the final stage, sign-off and the project's scripts.

Commits that change no stage input (documents and check scripts) reached the
clones on the way. The stage hashes of a fresh clone of 220346b or later were not compared with
the build folder, and the databases were not built again from such a clone.

1. Synthesis to Routing
=======================

Against run 08 the run has the macro clock gates in the RTL, the flat design
mapped with the area script and the xp and x1p cells (run 09b), the core of
118.422 x 177.66 um with regions, pins and grid derived from it, and a tree
stage that builds each gate into its branch, keeps the K5 launch buffers LVT
and gives far leaf sinks a copy of their driver.

Synthesis gave 83,487 cells and 8,223.8 um2 of standard cells. Placement held
9,381.8 um2 (setup -81.7 ps at SS with ideal clocks, on the Booth digit
registers of MAC 0), the tree stage 10,028.6 um2 with 3,930 hold buffers, and
the global route 10,050.3 um2 with 210 more. The global route had no overflow
and used 28.1% of the tracks (run 08: 24.8%). Detailed routing began with
31,246 violations after its first pass (run 08: 25,746) and ended with none.

2. Tree Stage
=============

The first tree build put each macro gate at the end of its launch buffer's
long wire and left the select registers of some gated lanes on leaves up to
89 um long. The clock report on its database, with placement estimates at
SS, read::

    clk_sol  worst clock pin slew   92.8 ps at g_bank[7].u_bank_ram.u_rclk_gate.u_icg/CLK, 14 over 60 ps  FAIL
    FAIL clock_report: latest arrival clk_sol 358.4 ps at g_lane[3].u_lane.held_a[0]$_DFF_P_/CLK

Run 08's tree database read 50.7 ps worst by the same estimate and 57.8 ps at
TT in sign-off, so these pins would have failed the 60 ps limit. The gate now
takes its clock from an offset buffer at the pin. Cutting long leaves at
their median (second build) left one of 86 um at 83.2 ps. The third build
copies the leaf driver for sinks more than 35 um from it (16 copies) and read
39.0 ps worst by the estimate. Its latest clk_sol flip-flop read 352.9 ps
there, 357.7 ps on the first final database and 349.8 ps on the second
(section 3).

The ECO stage's trim, on the extracted parasitics, changed 67 flavours and
left every macro pin and K5 within 13.0 ps of the plan. Routing had moved
several offsets by up to 19 ps: the read clocks of banks 4 to 7 read -64 to
-69 ps at SS before the trim and -48 to -50 ps after it. K5 groups moved
both ways, for example from +1.1 to -10.8 ps and from -17.7 to -21.8 ps.

3. Results
==========

The second final database (ECO with slew repair) gave the following, by
``signoff run`` with its extracted parasitics and by the project's scripts
on the same database.

=====================================  ==========================  ==========================
Figure                                 Run 08 (release 1.1)        Run 10
=====================================  ==========================  ==========================
Sign-off                               PASS, 28 checks             FAIL: electrical (2 pins)
Setup slack SS, TT, FF (func)          +18.8, +299.1, +429.0 ps    +4.2, +310.8, +443.1 ps
Hold slack SS, FF (func)               +19.4, +6.2 ps              +31.7, +7.7 ps
Setup slack SS (shift)                 +397.3 ps                   +413.6 ps
Power on the workload                  88.62 mW                    41.58 mW
Clock pin slew at TT                   57.8 ps                     44.5 ps
Sign-off clock skew                    55.1 ps                     58.8 ps
clk_sol insertion SS, mean and latest  306.0, 326.9 ps             326.0, 349.8 ps
clk_sol insertion FF, mean and latest  198.6, 229.3 ps             215.3, 233.3 ps
Macro clock gate delay, SS and FF      none                        21.8, 11.3 ps (means)
Worst offset error after the trim      8.5 ps                      13.0 ps (ECO log)
K5 mean, SS and FF                     -14.2, -19.1 ps             -16.1, -16.6 ps
Standard cells and taps                11,860.4 um2                10,074.1 um2
Die                                    25,054 um2                  21,683 um2
Utilization, own and sign-off count    51.6%, 54.3%                51.2%, 54.4%
Hold buffers                           5,617 (3.45%)               4,316 (4.37%)
SLVT share of logic cells              8.30%                       24.53%
Static IR drop                         1.19%                       0.77%
Signal wire                            506,613 um                  491,659 um
=====================================  ==========================  ==========================

The electrical check failed with these lines::

    fail slew/func/SS: 2 pins over; worst u_capture.hist_wen[0]$_SDFF_PN0_/SI 0.3287 ns (at most 0.32), wire19504/Y 0.3268 ns (at most 0.32)
    fail slew/shift/SS: 2 pins over; worst u_capture.hist_wen[0]$_SDFF_PN0_/SI 0.3287 ns (at most 0.32), wire19504/Y 0.3268 ns (at most 0.32)

The ECO log of the second final database reads::

    eco: before the edits 35 pins over their maximum slew
    eco: 0 pins over their maximum slew after repair_design
    eco: after routing setup 4.17 ps (0 endpoints under 0), hold 7.66 ps (0)
    eco: after routing 2 pins over their maximum slew

so the flow's own extraction saw the two misses as well, and the repair
judged them on the placement estimate, where they lay inside the 20% margin.
Every script of ``make measure`` passes on this database (clock report at
SS and FF in both modes, hold buffers, cell mix, outline and clock gates;
run10/measure.txt).

4. Not Met or Not Run
=====================

- Sign-off fails on ``electrical`` (two pins), so run 10 is not a release.
  A copy of the routed build was given a 40% slew margin in the ECO stage
  (not committed). Its repair touched 1,028 cells and rewired 2,033 nets, and
  after routing the ECO log read setup -11.84 ps and hold -8.61 ps with 5
  pins still over their slew, so it was stopped. A wider margin on the
  estimate is no cure; the repair must judge slew on the extracted
  parasitics.
- The first final database's latest clk_sol flip-flop read 357.7 ps against
  350 ps; the second reads 349.8 ps. The rise of the clk_sol mean from 306.0
  ps (run 08) to 326.0 ps was not traced to one cause.
- The ECO stage repaired setup from -12.7 ps to +4.2 ps at SS; the margin is
  thin.
- ``make scan-flush`` (24 chains, the cut copy failing in chain 9 alone) and
  ``make xprop`` passed in the same ``make signoff``. ``make handoff`` on the
  final database passed all 30 steps, the shift-mode models and the SDF
  read-backs among them. ``make power-split`` gave 41.58 mW on the workload
  and 26.92 mW idle (run10/power_split.txt). On run 10's hand-off,
  ``handoff-bad`` (LEF, GDS, both modes' models, model comparison, netlist,
  SDF), ``pin-order-bad``, ``offset-table-bad``, ``hold-buffers-bad``,
  ``clock-gates-bad`` (on the gated final database) and ``clock-report-bad``
  each failed on every fault, as they must. ``make handoff-docs`` was not
  run, so the generated tables of the
  specification and the integration notes still give run 08.
