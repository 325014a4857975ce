# Multihull-VNLE trainer (`vnle_trainer`)

The burst-mode Volterra equalizer trainer of a 50G PON OLT upstream receiver, one flat ASAP7 block.
During the 4 us training preamble of each burst it captures 256 nine-sample windows on clk_rx
(777.6 MHz), accumulates the 18 by 18 correlation matrix of their Volterra terms and the
cross-correlation with the preamble on 24 multiply-accumulate lanes at clk_sol (900 MHz), factors
the diagonally loaded matrix by Cholesky on a four-MAC solver, and returns 18 signed 12-bit taps to
the equalizer. The 384-bit sample bus passes through with a fixed latency of 5 clk_rx cycles. A
request/acknowledge port on clk_reg (100 MHz) sets stride, phase, seed and loading. Ten kit
register-file macros hold the window history (2) and the correlation banks (8).

![Routed layout of run 15, release 1.3, signal metals M2 to M7](runs/run15/layout.png)

**Release 1.3** is the layout of run 15 (runs/run15_release13.rst). It was built at 8 threads by
`make -j2 signoff SIGNOFF_ARGS=--record NUM_CORES=8 SIGNOFF_CORES=6` in a fresh clone of main with an
empty build folder, started at commit 973f162. While release 1.2's flow ran, the clone was brought to
commit a4b3862, which changes only `signoff/vnle_trainer_freeze.toml` (the names of the ECO's new
flip-flops in its frozen table and crossing list, and the reasons of its goals) and no input of any
stage; `make` read it at the sign-off step. `signoff run` gives **SIGNOFF PASS** for both
configurations, `vnle_trainer` (release 1.2's database, 28 checks) and `vnle_trainer_freeze` (release
1.3, 29 checks), with nothing pending, and every project script in the list of each passes, so `make
signoff` exited 0 after 3 h 26 min. `make handoff` wrote release 1.3's views from run 15 and all 30
steps and read-backs passed, `make hold-table` passed, and the damaged cases of `handoff-bad`,
`pin-order-bad`, `offset-table-bad`, `hold-buffers-bad`, `clock-gates-bad` and `clock-report-bad`
failed as they must. The documents' generated tables are run 15's (`make handoff-docs`). Run 15 built release 1.2's database again from an empty folder: its sign-off
figures equal the committed record of run 12 in every digit, and its stage databases equal those of
run 14, built at commit dc3248b.

Release 1.3 adds `CONFIG.FREEZE`, which holds one port's taps while its bursts go on (interface
specification, section 4.5), and sets `ERRORS.DROPPED` and `ERRORS.SINGULAR` also on the drop or the
singular solve that wraps its count from 65,535 to 0 (section 4.2; specification, section 6.1.6).
Both are made as one functional ECO on release 1.2's routed database (specification, section 15). The
RTL and test changes are the patches in `eco/`, applied by `make freeze-sources` to a copy, so
`rtl/`, `tb/`, `tests/` and every script of release 1.2 are unchanged and `make signoff` builds
release 1.2 first, then the ECO (`make freeze`). The ECO adds 23 cells, removes 11 and moves none, and
reroutes 108 nets; ports, pins, pin order, outline, the placement of every other cell and the clock
tree but its five new sinks are kept. Release 1.2 stays buildable from commit bfa1f58 (`git checkout
bfa1f58`, then `make signoff`); the lock gained the freeze configuration's limits after that commit,
so the lock check of its `signoff run` cannot pass unless that file is copied in, which was not run
again here.

![ECO cells (red) and the wires of the nets that reach them, run 15](runs/run15/eco.png)

Release 1.3 is compared with release 1.2 below. Every figure is from `signoff run` on the extracted
layout of run 15, on the database of each configuration, or from `make measure` on that database with
the parasitics of its own sign-off run. Release 1.1 and the changes from it to release 1.2 are in
`doc/release_notes.rst` and runs/run12_release12.rst.

| Figure | Release 1.2 (run 15) | Release 1.3 (run 15) | Source |
|---|---|---|---|
| Cells after synthesis | 83,487 | 82,973 (the patched RTL, synthesized alone) | sign-off `size` |
| Setup slack at SS in mode shift | +413.6 ps | +382.5 ps | sign-off `slack` |
| Cells placed | 91,834 | 91,846 (23 added, 11 removed) | sign-off `frozen` |
| Standard cells and taps, final layout | 10,074.1 um2 | 10,076.1 um2 | `make measure` (outline) |
| Power on the workload | 41.58 mW | 41.58 mW | sign-off `power` |
| Setup slack at SS and FF (func) | +4.2 ps, +443.1 ps | +4.2 ps, +443.1 ps | sign-off `slack` |
| Hold slack at SS and FF (func) | +31.7 ps, +7.7 ps | +31.7 ps, +7.7 ps | sign-off `slack` |
| Insertion at SS, mean and latest (clk_sol, clk_rx, clk_reg) | 326.0 and 349.8, 176.9 and 191.0, 74.5 and 77.0 ps | 326.0 and 349.8, 176.9 and 191.0, 74.5 and 78.2 ps | `make measure` |
| Skew at SS (clk_sol, clk_rx, clk_reg) | 58.8, 31.5, 4.9 ps | 58.8, 31.5, 6.0 ps | `make measure` |
| Hold buffers | 4,316 (4.37%) | 4,316 (4.37%), none from the ECO | `make measure` |
| SLVT share of logic cells | 24.53% | 24.52% | `make measure` |
| Signal wire | 491,658 um | 491,803 um | sign-off `routing` |
| Scan chains | 24, 200 to 423 flip-flops | 24, 200 to 424 flip-flops | `make scan-flush`, `scan-flush-freeze` |
| Mutants caught, all and control | 27 of 30, 17 of 20 | 27 of 30, 16 of 20 | sign-off `mutants` |

## Targets and results

Every figure below is of release 1.3, the ECO's database of run 15: `signoff run` on its extracted
layout (configuration `vnle_trainer_freeze`), or the project's own scripts in `make measure` on that
database with the parasitics of that sign-off run. The idle power and the solve length are of
release 1.2 (run 12), where they were last measured.

| Target | Specification | Run 15, release 1.3 | Source |
|---|---|---|---|
| Training budget, last window to `tap_strobe` | at most 2,688 clk_sol cycles | 2,624 on the patched RTL; the final netlist passes the same bench runs | bench `training_cycles`; sign-off `gatesim` |
| Solve, start to done | 600 cycles planned | 556 | `make model` |
| Pass-through latency | exactly 5 clk_rx cycles | 5 in every cycle of every run | bench, always-on check |
| Size | about 51,000 cells (bar: 102,000) | 82,973 after synthesis, 91,846 placed; 79,432 without buffers and ties | sign-off `size` |
| Standard-cell area of the final layout | at most 10,700 um2 (release 1.2) | 10,076.1 um2 of cells and taps | `make measure` (outline) |
| Power on the workload | at most 60 mW (release 1.2) | 41.58 mW; 26.92 mW with no burst (run 12) | sign-off `power`; `make power-idle` |
| Setup, 900 MHz and 777.6 MHz | slack at least 0 | +4.2 ps at SS (func); TT +310.8 ps, FF +443.1 ps; shift +382.5 ps at SS | sign-off `slack` |
| Hold at SS and FF | slack at least 0 | +7.7 ps at FF (func and shift), +31.7 ps at SS | sign-off `slack` |
| Insertion delay per domain | at most 350 ps, mean and latest register | mean and latest, SS: 326.0 and 349.8 (clk_sol), 176.9 and 191.0 (clk_rx), 74.5 and 78.2 (clk_reg) ps; FF: 215.3 and 233.2, 118.5 and 132.6, 48.5 and 52.3 ps | `make measure` |
| Skew outside the offsets | at most 80 ps | SS: 58.8, 31.5, 6.0 ps; FF: 44.2, 28.9, 6.1 ps; sign-off skew 58.8 ps | `make measure`; sign-off `clocks` |
| Clock pin slew | at most 60 ps at TT (release 1.2: at most 54) | 44.5 ps (`g_lane[7].u_lane.product[15]`) | sign-off `clocks` |
| Offsets K1 to K5 | within 15 ps of plan at every corner | all 20 macro pins and K5 inside at SS and FF in both modes; largest error 9.0 ps (bank 0 `wclk` at FF, -49.0 ps against -40); K5 -16.1 ps (SS) and -16.5 ps (FF) against -20 | `make measure`; offset table in the specification's layout results |
| Hold buffers | under 8% of cell area | 4.37% (4,316 HB4xp67 buffers), 8.9% of them on clk_rx input paths | `make measure` (`scripts/hold_buffers.tcl`) |
| SLVT share | at most 25% of cells | 24.52% of logic cells | `make measure` |
| Outline | 1.5:1 at 53% utilization, die at most 23,000 um2 (release 1.2) | 118.422 x 177.66 um core, aspect 1.500, die 21,683 um2; 51.3% of the core less macros, 54.4% by sign-off's count (cells, taps and macros over the core) | `make measure`; sign-off `goals` |
| Static IR drop | at most 3% per rail | 0.77% (5.4 mV, VSS at clock buffer `clkbuf_3_0_0_clk_rx`); VDD 0.68% | sign-off `ir` |
| DRC | no class of error beyond a stock block's | no rule failure (34,179 markers in the stock classes) | sign-off `drc` |
| Routing | no marker, nothing above M7 | 0 router markers, 491,803 um of signal wire | sign-off `routing` |
| Scan chains | under 500 flip-flops, one domain each | 24 chains of 200 to 424; a pattern flushes through all 24, and a copy cut at `u_regs.freeze` fails in chain 23 alone | `make scan-flush-freeze` |
| No control output unknown after reset | four-state simulation | passes on the patched RTL, and fails as it must without reset | `make xprop-freeze` |
| Mutants, coverage | at least 85% of mutants, 70% in control logic; 90% of lines and branches | 27 of 30 (90%) and 16 of 20 in control (80%); lines 97.4%, branches 95.2% | sign-off `mutants`, `coverage` |
| Sign-off (`signoff run`) | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed, nothing pending; release 1.2's configuration 28 | sign-off, run 15 |

## What is closed and what is open

Closed in run 15, for release 1.3 and for release 1.2's configuration on the same build, each by
the check named: register correspondence between RTL and netlist
(`rtl`), the power grid's drop and rules (`ir` 0.77%, `drc`), setup and hold (`slack`), maximum
slew and capacitance (`electrical`), clock pin slew and port skew (`clocks`), the scheduled
offsets at both corners and the latest register arrival of each domain (`make measure`, after the
ECO stage's trim on the extracted parasitics), the clock gate of each macro clock pin (`make
measure`) and the outline (`make measure`, `goals`). The specification, interface specification
and reference model (`doc/`, `model/`), the RTL (`rtl/`), the bench and unit benches (`tb/`,
`tests/`), constraints for modes `func` and `shift` (`constraints/`), the flow from synthesis to
GDS with floorplan, power grid, scan, the project's clock tree and its offsets, routing and the ECO
stage (`flow/`), and the hand-off views (`make handoff`) are in this release. On run 15, `make
handoff` wrote every view and each read-back passed; the netlist, SPEF, SDF and SDC repeat
sign-off's worst slack at both corners in both modes, and the Liberty models of both modes are
read back against them. The hand-off SDC is written for each mode and corner, because one SDC for
both corners named a reference pin 0.36 ps off the FF mean and moved an input path's hold by 0.5
ps (runs/run08_trim.rst).

Open and weak:

- Thin margins, equal in runs 12 and 15: latest clk_sol flip-flop at 349.8 ps against 350 (the mean
  is 326.0 ps, 20 ps above run 08), setup +4.2 ps at SS, hold +7.7 ps at FF, SLVT share 24.52%
  against 25%, and the own utilization count 51.3% against 51%, because the core was sized from an estimate
  before the tree stage.
- The xp and x1p cells, which the platform bars to ease congestion, raised detailed routing's first
  pass from 25,746 to 31,246 violations (it ended with none), and the ECO's `repair_design` took
  an HB1xp67 delay cell as a repeater (design review R4-6). The ECO's slew round resizes such a
  driver on the extracted wires. It took 31 minutes in run 12 for one cell, most of it in detailed
  routing of two nets, since the router passes over the whole block.
- Hold buffers are fewer (4,316 against 5,617) but, as HB4xp67 delay cells, take more area (4.37%).
- `make hold-table` now takes its second count of hold buffers from the stage databases, which hold
  every buffer, and passes on run 12 (3,930 + 349 + 0 + 37 + 0 = 4,316) and on run 13b. The flow
  logs give 4,177 and are printed as a note, since the RSZ-0032 line counts only a repair's last
  pass and the global-route repair restarted its count once (design review R5-3).
- Release 1.3: the freeze runs are one sign-off bench run, `freeze`, of six parts, because sign-off
  allows at most 12 bench runs (R5-2). Sign-off's drawn mutants hit none of the freeze logic; nine
  hand-made mutants of it were each caught by the `freeze` run in scratch builds that are not part
  of the project. The worst hold slack of the ECO's database at both corners is the new scan hop into
  `u_regs.cfg_data[45]`, equal to release 1.2's worst (+7.7 ps at FF). The worst setup in mode
  shift (`rst_sol_n` to a lane gate's enable, SS) fell from +413.6 to +382.5 ps; the ECO adds
  `first_pending`'s reset input to the net of the clk_sol reset inverter, and the path was not
  traced further.
- Counter wrap: the system bench cannot make a singular solve (DR-13), so sign-off's mutant
  `first_pending` stuck at 0 survives in the control logic (16 of 20 caught, limit 70%), as does the
  release 1.2 mutant on a singular count bit. The engine unit bench on the patched sources catches
  the first and the register unit bench the wrap of both counts (`make units-freeze`, and
  `make units-freeze-bad`, where both fail as they must). The wrap of `DROPPED` at the ports, after
  65,535 drops, is not simulated at the top. Run 15's `make signoff` ran the register unit bench;
  the engine bench's check landed after it, and `make units-freeze` and `units-freeze-bad` with it
  passed at the final commit outside that run.
- In both releases pass control reloads its held snapshot while clk_sol is in reset, so the copy can
  take counts that change under it when a reset begins just after a snapshot's acknowledge. The
  interface specification gives the resulting windows in which an event before a reset goes
  unreported (section 4.2); the design is unchanged.
- The idle power comes from the last 1 us of the locked workload, which holds four register reads.
- The unit table of the specification (section 8.2) was made with release 1.1's settings; the cells
  of run 12 by unit come from its flat netlist (`make unit-cells`, run 10's netlist, which run 12
  repeats).
- flow/scan_stitch.tcl still takes only BUF cells as existing port buffers; the scan ports carry none
  when it runs, so this does not act.
- Unchanged: chip-level timing and ATPG are not delivered; SINGULAR is not reachable from the ports
  (design review DR-13, partial); the size is 1.6 times the planned 51,000 cells, mostly in the
  solver.

The design review table (`doc/design_review.rst`) lists what covers each finding, and
`doc/integration.rst` gives the hand-off views, pin order, clocks, budgets, resets, scan and power
for chip integration.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with numpy.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs two lanes side by side at 4 threads
each. The flow lane takes the flow through global placement with the scan chains stitched, then runs
`signoff run --early` on a legalized copy beside the floorplan and scan check, the scan port check
and the damaged cases of those two checks and of the outline script, which must fail. The other lane
runs, one at a time, the solver schedule and reference model checks, the four-state check of the
RTL and of the patched RTL, the unit benches of release 1.3 and their damaged copy, the bench, mutants and coverage through `signoff run --only`, and the
lock, design and bench groups of the freeze configuration on the patched sources. Each lane goes on
past a failure, and `make ci` fails if either does.

From an empty build folder and with an empty HOME, `.ci/run` took 923 s (15.4 minutes) at commit
f2fde54, every goal passing, beside run 15's hand-off at 4 threads; earlier, 1,162 s at commit
5c5d15f and 970 s at commit 2d6592a on a slower machine. At 2d6592a the flow lane was the critical
path: synthesis 190 s, floorplan 138 s, global placement and stitching 613 s, the legalized copy
33 s, then the checks 186 s, while the other lane ended at about 640 s.

The make targets are these.

| Command | What it does |
|---|---|
| `make model` | solver schedule report; fails over 600 cycles or on a bank conflict |
| `make units` | the unit benches of solver, capture, correlation engine and infrastructure |
| `make xprop` | four-state Icarus simulation of the RTL: no control output unknown after reset, and a failure without reset |
| `make bench` | `signoff run --only lock,design,bench` |
| `make freeze-sources`, `freeze-synth` | release 1.3's sources (`rtl/` and `tb/` with the patches of `eco/` applied, in `build/freeze/src`) and their synthesis with the flow's settings |
| `make xprop-freeze`, `bench-freeze` | the four-state check of the patched RTL, and the freeze configuration's lock, design and bench groups |
| `make units-freeze`, `units-freeze-bad` | the register, tap, wrapper and engine unit benches with release 1.3's test patch on the patched sources, and a copy with release 1.2's compares and `first_pending` held at 0, where the wrap checks and the engine bench's bit 33 check must fail |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages, redone when their inputs' content changes; `eco` repairs slew and timing on the extracted routed database, then slew again on its own extracted result, and writes variant `eco`, from which `final` writes the final database and GDS |
| `make freeze` | the ECO of release 1.3 on release 1.2's final database (`flow/freeze_edit.tcl`: tap freeze and counter-wrap mend), then the final stage of variant `freeze`: release 1.3's database, GDS and chain report |
| `make global-place` | the flow through global placement and scan stitching, and a legalized copy for the checks |
| `make check-floorplan` | globally placed design against the floorplan and scan targets |
| `make check-scan-ports` | every scan port behind exactly one buffer |
| `make early` | `signoff run --early` on the globally placed database |
| `make scan-flush` | pattern flush through every chain of the placed netlist, and a copy with a cut chain that must fail in that chain alone |
| `make scan-flush-freeze` | the same on the ECO's final database with its own chain report, cut at the new flip-flop `u_regs.freeze` |
| `make measure` | the project's target scripts on the final database with the sign-off run's parasitics: mean and latest insertion, skew and the offset table per corner and mode, hold-buffer area with worst hold slack per corner, SLVT share, outline, and the clock gate and enable of each macro clock pin |
| `make signoff` | everything from a clean checkout to release 1.2's GDS and the ECO's, `signoff run` on each configuration, then `measure`, `scan-flush` and `xprop` for release 1.2 and `measure`, `scan-flush-freeze`, `xprop-freeze` and `units-freeze` for the ECO; fails where any of them fails. The two lists are targets of their own (`signoff-base`, `signoff-freeze`), so `make -j2 signoff` runs release 1.2's sign-off while the ECO is built |
| `make handoff` | hand-off views of release 1.3, the ECO's final database, in `build/handoff` (GDS, abstract LEF, Liberty of both modes at SS and FF, netlist, SPEF and SDF at SS and FF, SDC of both modes at each corner), each read back by a tool that uses it |
| `make pin-order`, `offset-table`, `hold-table` | edge pin order against `flow/pins.tcl`, the scheduled offset table and the hold-buffer result of the ECO's database (`HANDOFF_DB` and the other `HANDOFF_` variables name release 1.2's instead) |
| `make handoff-docs HANDOFF_RUN_ID=...` | writes those results into the generated tables of the specification and the integration notes |
| `make power-split` | sign-off's power by group (macros, clock tree, registers, logic) and by kind, over the workload and over its idle last microsecond (`make power-idle`, the power check run again on that window), each total equal to sign-off's |
| `make unit-cells AREA_RUN_ID=...` | cells and area of the flow's netlist by planned unit, written into the specification's Size section (`unit-cells-bad` must fail) |
| `make area-table AREA_RUN_ID=...` | synthesises every unit alone in both mappings with the flow's settings (`flow/unit.mk`, one thread per run under `make -j`), splits the flow's netlist and the final database by unit and cell family, and writes the table of the specification's Size section |
| `make handoff-bad`, `pin-order-bad`, `offset-table-bad`, `hold-buffers-bad`, `check-outline-bad`, `clock-report-bad`, `clock-gates-bad`, `power-split-bad`, `area-table-bad` | the damaged cases of those scripts, each of which must fail (`clock-gates-bad` needs a database with gated macro clock pins, named by `GATED_DB`) |

`NUM_CORES` (default 8, 4 in `make ci`) sets the flow's threads; runs repeat exactly only at a
fixed count. Results go to `build/`.
