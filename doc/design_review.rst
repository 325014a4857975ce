.. ======================================================================
.. design_review.rst  Findings against the architecture plan
.. ======================================================================

===================================
vnle_trainer: Design Review Results
===================================

The architecture plan was reviewed against the requirements before design
work, by working concrete cases through it. Each finding below gives the
failing case, its severity, the fix or the reason for none, and the test or run
that covers it. Findings DR-1 to DR-14 come from the first review of the plan,
R2-1 to R2-4 from a second one, R3-1 to R3-8 from the layout runs, DR-15 to
DR-18 from the review of the release 1.2 plan (power and area recovery),
R4-1 to R4-6 from the work on release 1.2, DR-19 to DR-23 from the review
of the release 1.3 plan (tap freeze by functional ECO), and R5-1 to R5-4 from
the work on release 1.3. A finding whose cover
is not yet in place says so.

1. Findings
===========

The findings are listed in the following table.

=====  ========  ========================================  ========================================  ============================================
Id     Severity  Failing case                              Fix                                       Covered by
=====  ========  ========================================  ========================================  ============================================
DR-1   serious   Rows j and j+8 share a bank, so the       The pivot row is copied into a 17-word    Model schedule asserts one read and one
                 Cholesky dot products of column 1 need    register file and broadcast. The banks    write per bank per cycle over the whole
                 bank 1 twice in one cycle (58 extra       serve four consecutive rows at one k.     solve (make model); solver unit bench; RTL
                 cycles).                                                                            assertion.
DR-2   serious   Back substitution reads y(i) and L(10,    y is kept in 18 solver registers.         Same model assertion and solver unit bench.
                 i) from one bank for column 10.
DR-3   serious   A column-by-column solve takes about 724  Look-ahead schedule, shown cycle by       Model: 556 cycles. Bench: training_cycles
                 cycles, 2,734 in all.                     cycle in the model before the RTL.        2,624 on the RTL, and 2,624 (2,625 in
                                                                                                     late-start runs) on the final netlist of
                                                                                                     run 07 (sign-off gatesim).
DR-4   serious   Floorplan regions overfilled, macro       Regions re-cut, bank columns 8.5 um,      Placement pictures of runs 02 and 03;
                 columns narrower than the macros.         history column 10.5 um.                   floorplan check of halos, spacing and
                                                                                                     orientation (passes in run 03).
DR-5   serious   A 300 ps tree plus +40 ps offset and 15   K5 is now -20 ps, since the stage after   Insertion and offsets at both corners
                 ps tolerance exceeds 350 ps.              the products is the tight one             (scripts/clock_report.tcl). Run 07,
                                                           (specification, section 9.1), so the      extracted: clk_sol 306 ps at SS and 199 ps
                                                           latest sinks are plain registers. The     at FF, K5 -17.6 ps at SS and -19.6 ps at FF.
                                                           tree is built for a 270 ps mean.
DR-6   serious   A reset of clk_rx alone returns its copy  The register block resends the whole      Bench runs reset_rx, reset_reg and
                 of stride, phase and seed to defaults     configuration on every rising rx ready;   sweep_reg, with bursts at the programmed
                 while the registers keep the programmed   bursts are dropped until it arrives.      configuration after each reset.
                 values.
DR-7   serious   Clock gates closed during reset, so       Every gate is enabled while its domain    Bench checks that no strobe comes without a
                 gated flops keep their power-up state.    is in reset.                              burst after random starts. The four-state
                                                                                                     simulation (make xprop) on the RTL, and
                                                                                                     sign-off gatesim on the final netlist of
                                                                                                     run 07.
DR-8   serious   rx reset clears the owned synchronizer    Synchronizer flops carry no reset;        Bench runs reset_rx and sweep_rx: an rx
                 and a new burst overwrites a history      capture waits for owned low after its     reset during training, a burst right after
                 still read.                               reset.                                    it is dropped, and the training gives the
                                                                                                     model's taps.
DR-9   serious   sol reset clears the tap holding          Held crossing registers carry no reset    Bench run sweep_sol; tap port unit bench
                 register under a live transfer.           and load only with both handshake levels  with a clk_sol reset in each of 25 cycles of
                                                           low.                                      a transfer.
DR-10  serious   A burst during training meets the         owned rises only when the solver is       Bench workload at the shortest accepted
                 previous solve in the banks.              idle.                                     spacing; engine unit bench checks that owned
                                                                                                     waits for the solver.
DR-11  minor     At 27 or 28 lanes there is no pass 8, so  owned falls after the last read of the    Engine unit bench at 24 to 28 lanes; bench
                 owned never fell.                         last pass.                                workload at 24.
DR-12  minor     A loading write during capture took       Every field is latched at the strobe.     Bench run registers: a write in mid-burst
                 effect one burst early.                                                             takes effect at the next burst.
DR-13  minor     A singular matrix passed the pivot test   Nonzero minimum loading; a pivot below    Bench run singular: a rank-deficient matrix
                 on rounding residue.                      half the loading stops the solve.         at minimum loading gives the model's taps.
                                                                                                     The stop itself cannot be reached from the
                                                                                                     ports, since with LOADING of at least 64
                                                                                                     every pivot is at least the loading; only
                                                                                                     the solver unit bench, which loads the banks
                                                                                                     directly, reaches it.
DR-14  minor     ``tap_coef`` could change during an rx    The interface specification states that   Bench: always-on check that tap_coef changes
                 reset without a strobe.                   ``tap_coef`` has no reset.                only with tap_strobe.
R2-1   serious   An asynchronously asserted reset clears   Two plain flip-flops follow each reset    Reset chain unit bench: the output moves
                 some bits of a state register and not     synchronizer, so every reset and gate     only at clock edges. Bench sweeps of each
                 others, or changes a gate enable at the   enable changes only at clock edges.       reset over each transfer.
                 clock edge.
R2-2   serious   Quadratic term scale and tap binary       Specified: floor of the product over 8,   Bench cases with full-scale samples; engine
                 point were open, and a full-scale square  saturated; taps Q2.10 at a reference of   unit bench with all samples at -32.
                 wraps.                                    16.
R2-3   serious   Seed position and PRBS polynomial were    PRBS-15, seed at symbol 0 of the burst    Bench run strides: stride 1 and 3 at phase 0
                 open, so software and block could         word, reference of window n at symbol 64  and 63 against the model.
                 disagree by the phase.                    x stride x n + phase.
R2-4   minor     Input hold padding for 385 clk_rx inputs  None needed: the port budgets count from  Hold-buffer area and worst hold slack at
                 takes most of the 8% hold-buffer          the mean register arrival, so the first   each corner (scripts/hold_buffers.tcl). Run
                 allowance.                                stage stays on the balanced tree.         08: 3.45% of cell area, of which 29.1% on
                                                                                                     clk_rx input paths; worst hold +6.2 ps at
                                                                                                     FF.
R3-1   serious   A scheduled offset is made of cell        Each branch is built so that the mean of  Offset table at both corners
                 delays and shrinks with them at the fast  its slow and fast offsets is the plan,    (scripts/clock_report.tcl). Run 08,
                 corner (ratio about 0.72), so -100 ps at  and K2 and K3 are now -50 ps, whose       extracted: all 20 macro pins and K5 within
                 SS reads about -72 ps at FF, outside the  corner spread is about 8.5 ps. Read       15 ps at SS and FF in both modes, largest
                 15 ps tolerance. No build meets -100 +-   setup and read and write hold still       error 8.5 ps. Run 07 missed three pins at
                 15 ps at both corners.                    close at both corners (specification,     SS (R3-8).
                                                           sections 9.1 and 9.2).
R3-2   serious   The tree builder hung a register on an    The clock tree script moves every         Clock pin slew of every pin at each corner
                 upper tree net 70 um from its driver,     register and gate clock pin that is not   and mode (scripts/clock_report.tcl, which
                 and its clock pin slew read 140 ps at TT  on a leaf to the nearest leaf, and stops  fails on the damaged case clock_slew_bad);
                 against 60 ps (run 05).                   the flow if one is left off a leaf.       sign-off clocks, runs 07 and 08.
R3-3   serious   Synthesis recoded the lane selects        Register arrays are packed and written    Sign-off rtl: 0 of 9,912 registers fail in
                 one-hot and turned the unpacked register  by compare, and synthesis runs with       runs 06, 07 and 08.
                 arrays of the solver into memories, so    -nofsm.
                 2,868 registers had no partner in the
                 RTL. A 5-word array with a 3-bit index
                 became 8 words, 144 flip-flops without
                 function.
R3-4   minor     The scan ports were stitched after the    Every scan port gets the port buffer      make check-scan-ports with its damaged case;
                 flow had buffered the ports, so 13 scan   cell after stitching.                     sign-off electrical, runs 06 to 08.
                 ports met logic directly.
R3-5   serious   The grid's M5 to M8 via stacks left M6    Straps on both layers of every via from   Sign-off drc and ir: no rule failure and
                 and M7 pads wider than the rules allow    M5 up, own M5 to M7 straps over each      0.88% in run 06, 0.79% in run 07, 1.19% in
                                                                                                     run 08.
                 (222 DRC failures), and the banks drew    macro, and M8 and M9 at a 5.4 um pitch.
                 their current over their M4 rails alone
                 (IR drop 3.79%).
R3-6   serious   Repairs with no setup margin and 10 ps    Margins of 10 ps setup and 15 ps hold at  Sign-off slack in runs 06 to 08; the ECO
                 of hold margin left -1.2 ps of setup and  the tree and global-route repairs, and    stage on run 05's routed database (its run
                 -0.7 ps of hold after extraction (run     an ECO stage on the extracted routed      record).
                 05).                                      database for what remains.
R3-7   minor     The 15 ps hold margin and -nofsm grew     The core grows to 127.44 x 191.16 um      scripts/outline.tcl in make measure, which
                 the cell area, so sign-off's utilization  (die 25,054 um2, inside the 25,200 um2    fails on run 07 (55.6%) and on its damaged
                 reads about 56% against the outline       goal), which puts both counts 0.4 to 0.6  case, and passes on run 08: 51.6% and
                 script's bound of 55%. A core for 53%     points inside 51% to 55%.                 54.3%.
                 would need a die above the 25,200 um2
                 goal.
R3-8   serious   The tree stage trims the offsets on       The ECO stage trims each branch on the    Offset table of run 08 (scripts/
                 placement parasitics, and routing moved   extracted parasitics by the threshold     clock_report.tcl): largest error 8.5 ps,
                 them by up to 11 ps against that          flavour of its launch and offset          against 18.7 ps in run 07; the ECO log
                 estimate (standard deviation 4.4 ps, run  buffers, which keeps every wire; the      gives every branch before and after the
                 07), more than the tolerance leaves       branches are built from LVT so that the   trim. Before its trim, run 08's bank 7
                 beside the corner spread: K1 and bank 7   trim goes both ways (specification,       read clock read -67.8 ps at SS.
                 K3 missed at SS.                          section 9.6).
DR-15  serious   A gate on a macro clock pin inside the    Each gate is part of its pin's branch     scripts/clock_gates.tcl in make measure:
                 wrapper would drive nothing once the      (launch, gate, offset buffer, pin         exactly one gate, enabled by the port's
                 tree stage takes every macro pin off its  buffer, pin). The tree stage takes the    enable and opened by scan_en, on each of the
                 driver and hangs it on an offset branch   gate's clock input off the tree instead   20 pins (run 10); it fails on run 08 and on
                 of the ungated root. Bench, gatesim and   of the pin, and the routed trim walks     the damaged case clock_gates_bad. Sign-off
                 equivalence pass, since the enables       through the gate.                         power split of run 10 (specification,
                 still qualify each access; only sign-off                                            section 14).
                 power shows it.
DR-16  serious   A gate that drives the 25 fF macro pin    The pin buffer stays the last cell; the   Offset table at SS and FF and the clock pin
                 gives about 200 ps of transition and a    gate, an ICGx2 LVT placed at the pin,     slew of the clock report, run 10; gate
                 delay that spreads by about 94 ps from    drives only the short net to the offset   delays in the clock report.
                 SS to FF, against 60 ps of pin slew and   buffer, and the plan is derived again
                 15 ps of offset tolerance.                with the gate's delay (specification,
                                                           section 9.7).
DR-17  serious   The tree stage resizes launch buffers to  A group's launch buffer is trimmed among  Offset table, K5 groups one by one in the
                 SLVT, and the routed trim may not touch   LVT sizes only at the tree stage, so the  ECO log, run 10.
                 the group buffer, so a product group      routed trim can move every group both
                 could only be slowed (one group at -8.1   ways. An extra LVT buffer between launch
                 ps against -20 in run 08).                and group was tried first and dropped
                                                           (R4-1).
DR-18  serious   The area target rested on the DFFHQN      The target is 10,700 um2 of placed        make measure (outline) and sign-off
                 area (2,889 um2) instead of the SDFHx1    standard cells, from the gap between the  cell_area_um2, run 10.
                 cells after the scan swap (3,611 um2),    mappings in the unit table, and the die
                 and on the polarity inverters, which no   follows from 53% utilization.
                 cell choice removes since SDFH has only
                 QN.
R4-1   serious   With an extra buffer in each K5 branch,   No launch buffer hangs on a clock gate's  Second tree build of run 09a and the tree
                 the tree stage hung 17 launch buffers on  output, and the extra buffer was dropped  stage of run 10: every macro pin within 12.6
                 the solver gate's output, whose ICGx1     (DR-17).                                  ps of its plan.
                 then drove the solver tree as well;
                 every clk_sol register moved 10 ps later
                 and all branches ended late (run 09a,
                 first build).
R4-2   minor     The wrapper bench drove the enables with  The bench's stimulus changes one clock-   tb_wrappers in Verilator and Icarus, which
                 zero delay at the clock edge, and         to-output delay after the edge, as from   counts macro clock pulses against enabled
                 Verilator let the gated macro clocks see  a flip-flop. The design's own enables     edges and checks that shift opens the gates;
                 the new values, so history reads failed   come from flip-flops.                     locked bench and gatesim in sign-off.
                 in Verilator only.
R4-3   minor     The routed trim times all branches        The trim restores every flavour if its    The guard acting on that case
                 together, so choices that move the        result is worse than its start.           (runs/run09_gates_area.rst); ECO log of run
                 reference means can leave every branch                                              10.
                 worse. On placement estimates, which
                 each swap invalidates, it went from 13
                 to 46 ps (run 09a).
R4-4   serious   The area mapping with the xp cells left   The tree stage's repair closes the        Run 10: sign-off slack and routing.
                 three Booth digit registers of MAC 0 at   setup; routing at 51% to 55% utilization
                 -86 ps after placement (ideal clocks,     is judged on run 10.
                 SS), and the platform bars those cells
                 to ease congestion.
R4-5   minor     The flow's ABC scripts set no delay       No per-unit mapping; the whole flat       Unit table of the specification's Size
                 target, so a unit mapped alone or kept    design takes the area script.             section (make area-table).
                 as a block is mapped against its own
                 longest path; the area script then grew
                 a lane by 16% and the kept top by 2,719
                 um2.
R4-6   serious   The ECO's repair_design judges the nets   A slew round after the ECO extracts its   ECO log of run 11 (one driver resized,
                 that it creates on estimates, and chose   result and resizes each driver of a net   0.329 to 0.122 ns); sign-off electrical,
                 an HB1xp67 delay cell as a repeater on a  over its limit to the smallest equal      run 11.
                 61 um scan hop, which extraction put at   cell of its flavour that leaves the net
                 0.329 ns against 0.32 ns at SS (run 10,   10% under the limit, never a delay cell
                 sign-off electrical).                     (flow/eco_slew.tcl).
DR-19  serious   A bound of at most one more tap strobe    At most two more strobes with new taps,   Bench run freeze_bound, which counts the
                 once FREEZE is loaded fails. At stride 1  the last within 4 us of the read          strobes after the read and times the last
                 and the shortest accepted spacing, burst  (longest capture, 0.99 us, plus the       one; two strobes, the last 3,510.8 ns after
                 B is accepted just before the load        training budget). The bound does not      the read (run 13b).
                 reaches clk_rx while burst A is in its    hold across a clk_sol reset, and a
                 solve. After CONFIG_LOADED reads 1 the    clk_rx reset can repeat a strobe with
                 host sees two strobes, the second 3.5 us  the same taps as in release 1.2
                 after the read, later than one capture    (Interface Specification, section 4.5).
                 plus the training budget (3.3 us).
DR-20  minor     ECO goals taken from the patch alone      cells_added allows the patch plus a       Goals and frozen figures of the ECO's
                 fail sign-off. The incremental route      stated number of hold buffers.            sign-off configuration: run 13b added 15
                 also rewires neighbours and clock         nets_rerouted is bounded from a trial of  cells (at most 28) and rerouted 41 nets (at
                 trunks, and hold repair of the new scan   the ECO with a written margin, or only    most 62).
                 hops adds buffers (the clk_reg chain      recorded. The frozen keep list
                 already holds the worst FF hold,          (placement, pins, pin order, outline,
                 +7.7 ps).                                 clock tree) is the guard.
DR-21  serious   CONFIG[16] and cfg_data[45] join the      The ECO writes its own chain report       make scan-flush on the ECO's netlist, with
                 clk_reg chain (200 to 202 flip-flops)     after the splice (clock, length, first    its cut case in a spliced chain, and make
                 and cfg_freeze a clk_rx chain, but the    and last flip-flop). The flush, the       xprop on the patched RTL: run 13b, the cut
                 scan flush takes release 1.2's placement  hand-off scan table and the four-state    at u_regs.freeze fails chain 23 alone.
                 and chain report. It either shifts the    test read the ECO's netlist, that report
                 old netlist again or expects the new      and the patched RTL.
                 chains two cycles early. The hand-off
                 scan table gives the wrong length, and
                 for an odd length the wrong output
                 polarity (SDFH has only QN). The
                 four-state test compiles release 1.2's
                 RTL.
DR-22  minor     The frozen clock_tree check counts each   The three new flip-flops are listed       Frozen check of the ECO's sign-off
                 added flip-flop as a change, and only     under except, each with its reason.       configuration, runs 13a and 13b.
                 removed or replaced cells were to be
                 listed under except.
DR-23  serious   The offset and pin buffers of each        Each new flip-flop takes the nearest      Equivalence, make measure (skew) and the
                 history write clock are clk_rx leaves by  leaf of its own domain's register tree,   clock gate check, each on the ECO's
                 the tree's own definition, and no         never a macro branch, a gated net or a    database, run 13b: skew 5.8 ps (clk_reg) and
                 register leaf lies near them. cfg_freeze  K5 group, and cfg_freeze is placed        31.5 ps (clk_rx) at SS.
                 hung on one would be clocked only when    beside the working copy.
                 that macro is written, or 70 to 90 ps
                 early against the 80 ps skew limit.
R5-1   serious   An ECO net named like an ECO cell         The ECO's new nets end in _net            Final report and sign-off frozen check of
                 (freeze_read_hold) is read as a pin of    (flow/freeze_edit.tcl).                   run 13b: no unknown SPEF pin, frozen passes.
                 that cell: the SPEF reader took node 8
                 of the net for a pin of the cell, and
                 sign-off's netlist read stopped on a
                 cell and a signal of one name (run 13a).
R5-2   minor     Sign-off's design check allows at most    One run, freeze, runs the six parts in    Sign-off design and bench of
                 12 bench runs and release 1.2 has 11, so  sequence, each from its own reset. Each   vnle_trainer_freeze, run 13b (12 runs).
                 the six freeze runs cannot each be a      part is also a run of its own name.
                 sign-off run.
R5-3   minor     make hold-table failed on run 12,         The second count comes from the stage     make hold-table on run 12 (3,930 + 349 + 0 +
                 because RSZ-0032 gives only a repair's    databases, and the logs are a note.       37 + 0 = 4,316) and run 13b; make
                 last pass and the global-route repair     Without stage databases the logs still    hold-buffers-bad, four damaged cases.
                 restarted its count (349 buffers added,   count, and a restart fails.
                 210 logged).
R5-4   minor     The plan's bound of 0.99 us plus 2,623    The bound is the longest capture plus     Bench run freeze_bound: the last strobe
                 clk_sol cycles is shorter than the 2,624  the training budget of 2,688 cycles,      3,510.8 ns after the read.
                 to 2,625 cycles from the last window to   3.98 us, under the 4 us given to the
                 the strobe that the bench measures.       host.
=====  ========  ========================================  ========================================  ============================================

