# Multihull-VNLE trainer (`vnle_trainer`)

The burst-mode Volterra equalizer trainer of a 50G PON OLT upstream receiver, one flat ASAP7 block.
During the 4 us training preamble of each burst it captures 256 nine-sample windows on clk_rx
(777.6 MHz), accumulates the 18 by 18 correlation matrix of their Volterra terms and the
cross-correlation with the preamble on 24 multiply-accumulate lanes at clk_sol (900 MHz), factors
the diagonally loaded matrix by Cholesky on a four-MAC solver, and returns 18 signed 12-bit taps to
the equalizer. The 384-bit sample bus passes through with a fixed latency of 5 clk_rx cycles. A
request/acknowledge port on clk_reg (100 MHz) sets stride, phase, seed and loading. Ten kit
register-file macros hold the window history (2) and the correlation banks (8).

![Routed layout of run 08, signal metals M2 to M7](runs/run08/layout.png)

**Release 1.1** is the layout of run 08. It was built by `make` in a fresh clone of main with an
empty build folder: `make route` at commit 23f9fd6, then `make signoff SIGNOFF_ARGS=--record` at
commit 57d4246, whose two commits since change no input of a flow stage, so the content-hash stamps
kept synthesis to routing. A fresh clone of the commit that records run 08 computes the same
seven stage hashes as run 08's build folder; the databases were not built again from it
(runs/run08_trim.rst; release notes in doc/release_notes.rst).
`signoff run` gives **SIGNOFF PASS** on run 08, with 28 checks passed and nothing pending, and
every one of the project's own scripts in `make measure`, `make scan-flush` and `make xprop`
passes on the same build, so `make signoff` exits without error. Release 1.0 (run 07, commit
21b35d9) passed sign-off too, but missed three scheduled offsets at SS and the outline script's
utilization bound (runs/run07_closing.rst).

Main is newer than release 1.1 and is not signed off. It holds the release 1.2 work: a clock gate
on each of the twenty macro clock pins inside its offset branch, the flat design mapped with the
flow's area script and the kit's small xp and x1p cells, an outline derived again for the smaller
cells, a tree stage that copies far leaf drivers and keeps the K5 launch buffers LVT, an ECO stage
that repairs maximum slew, the shift-mode Liberty models and SDF in `make handoff`, and the power
split, clock gate check, latest-arrival limit and area table scripts. Its layout is run 10
(runs/run10_release12.rst), built by `make signoff` in fresh clones of main with empty build folders
from commit d7fff92 to commit 220346b. On run 10, `signoff run` gives **SIGNOFF FAIL**: 27 checks
pass and `electrical` fails on two pins over the 0.32 ns slew limit at SS (`u_capture.hist_wen[0]`
SI at 0.329 ns and `wire19504/Y` at 0.327 ns), so release 1.2 is not signed off. Every script of
`make measure` passes on run 10 (runs/run10/measure.txt), as do `make scan-flush` and `make xprop`,
so `make signoff` fails there on the sign-off run alone. `make handoff` on run 10 wrote every view,
the new Liberty models of mode shift and the SDF at SS and FF among them, and all 30 steps and
read-backs passed; their damaged cases, and those of the pin order, offset table, hold buffer, clock
gate and clock report scripts, each failed on every fault. Release 1.1 stays
buildable from commit 57d4246 (`git checkout 57d4246`, then `make signoff`).

![Routed layout of run 10, signal metals M2 to M7](runs/run10/layout.png)

Run 10 is compared with release 1.1 below. Every run 10 figure is from `signoff run` on its
extracted layout or from the project's scripts on its final database with that run's parasitics.

| Figure | Release 1.1 (run 08) | Run 10 | Source |
|---|---|---|---|
| Cells after synthesis | 82,214 (10,413 um2) | 83,487 (8,224 um2) | sign-off `size`; `make unit-cells` |
| Standard cells and taps, final layout | 11,860.4 um2 | 10,074.1 um2 (-15.1%, target 10,700) | `make measure` (outline) |
| Die | 129.60 x 193.32 um, 25,054 um2 | 120.58 x 179.82 um, 21,683 um2 (target 23,000) | sign-off `goals` |
| Utilization, own and sign-off count | 51.6% and 54.3% | 51.2% and 54.4% | `make measure` |
| Power on the workload | 88.62 mW | 41.58 mW (target 60) | sign-off `power` |
| Power with no burst (last 1 us of the workload) | 75.54 mW | 26.92 mW | `make power-idle` |
| Hold buffers | 5,617, 409.5 um2 (3.45%) | 4,316, 440.5 um2 (4.37%) | `make measure` |
| Setup slack at SS and FF (func) | +18.8 ps, +429.0 ps | +4.2 ps, +443.1 ps | sign-off `slack` |
| Hold slack at SS and FF (func) | +19.4 ps, +6.2 ps | +31.7 ps, +7.7 ps | sign-off `slack` |
| Clock pin slew at TT | 57.8 ps | 44.5 ps (target at most 54) | sign-off `clocks` |
| clk_sol insertion at SS, mean and latest | 306.0 ps, 326.9 ps | 326.0 ps, 349.8 ps (limit 350) | `make measure` |
| SLVT share of logic cells | 8.30% | 24.53% (limit 25%) | `make measure` |

## Targets and results

Every figure below is from run 08: `signoff run` on its extracted layout, or the project's own
scripts in `make measure` on its final database with the parasitics of that sign-off run.

| Target | Specification | Run 08 | Source |
|---|---|---|---|
| Training budget, last window to `tap_strobe` | at most 2,688 clk_sol cycles | 2,624 on the RTL; 2,624 (2,625 in late-start runs) on the final netlist | bench `training_cycles`; sign-off `gatesim` logs |
| Solve, start to done | 600 cycles planned | 556 | `make model` |
| Pass-through latency | exactly 5 clk_rx cycles | 5 in every cycle of every run | bench, always-on check |
| Size | about 51,000 cells (bar: 102,000) | 82,214 after synthesis, 87,572 placed; 75,656 without buffers and ties | sign-off `size` |
| Setup, 900 MHz and 777.6 MHz | slack at least 0 | +18.8 ps at SS (func); TT +299.1 ps, FF +429.0 ps; shift +397.3 ps at SS | sign-off `slack` |
| Hold at SS and FF | slack at least 0 | +6.2 ps at FF (func and shift), +19.4 ps at SS | sign-off `slack` |
| Insertion delay per domain | at most 350 ps | SS: 306.0 (clk_sol), 176.3 (clk_rx), 74.2 (clk_reg) ps; FF: 198.6, 121.3, 47.9 ps | `make measure` |
| Skew outside the offsets | at most 80 ps | SS: 54.1, 44.5, 3.7 ps; FF: 51.2, 43.9, 3.4 ps; sign-off skew 55.1 ps | `make measure`; sign-off `clocks` |
| Clock pin slew | at most 60 ps at TT | 57.8 ps (`g_lane[14].u_lane.held_b[4]`) | sign-off `clocks` |
| Offsets K1 to K5 | within 15 ps of plan at every corner | all 20 macro pins and K5 inside at SS and FF in both modes; largest error 8.5 ps (bank 2 `rclk` at FF, -41.5 ps against -50); K5 -14.2 ps (SS) and -19.1 ps (FF) | `make measure`; offset table in the specification's layout results |
| Hold buffers | under 8% of cell area | 3.45% (5,617 buffers), 29.1% of them on clk_rx input paths | `make measure` (`scripts/hold_buffers.tcl`) |
| SLVT share | at most 25% of cells | 8.30% of logic cells | `make measure` |
| Outline | 1.5:1 at 53% utilization, die at most 25,200 um2 | 127.44 x 191.16 um core, aspect 1.500, die 25,054 um2; 51.6% of the core less macros, 54.3% by sign-off's count (cells, taps and macros over the core) | `make measure`; sign-off `goals` |
| Static IR drop | at most 3% per rail | 1.19% (8.3 mV, VDD at a clock leaf buffer beside the west bank column); VSS 0.90% | sign-off `ir` |
| DRC | no class of error beyond a stock block's | no rule failure (37,698 markers in the stock classes) | sign-off `drc` |
| Routing | no marker, nothing above M7 | 0 router markers, 506,613 um of signal wire | sign-off `routing` |
| Scan chains | under 500 flip-flops, one domain each | 24 chains of 200 to 423; a pattern flushes through all 24, and a cut copy fails in the cut chain alone | `make scan-flush` |
| No control output unknown after reset | four-state simulation | passes on the RTL, and fails as it must without reset | `make xprop` |
| Mutants, coverage | at least 85% of mutants, 70% in control logic; 90% of lines and branches | 27 of 30 (90%) and 17 of 20 in control (85%); lines 97.4%, branches 95.2% | sign-off `mutants`, `coverage` |
| Sign-off (`signoff run`) | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed, nothing pending | sign-off, run 08 |

## What is closed and what is open

Closed in run 08, each by the check named: register correspondence between RTL and netlist
(`rtl`), the power grid's drop and rules (`ir` 1.19%, `drc`), setup and hold (`slack`), clock pin
slew and port skew (`clocks`), the scan port buffers (`electrical`), the scheduled offsets at both
corners (`make measure`, after the ECO stage's trim on the extracted parasitics) and the outline
(`make measure`, `goals`). The specification, interface specification and reference model (`doc/`,
`model/`), the RTL (`rtl/`), the bench and unit benches (`tb/`, `tests/`), constraints for modes
`func` and `shift` (`constraints/`), the flow from synthesis to GDS with floorplan, power grid,
scan, the project's clock tree and its offsets, routing and the ECO stage (`flow/`), and the
hand-off views (`make handoff`) are in this release. On run 08, `make handoff` wrote every view
and each read-back passed; the netlist, SPEF and SDC repeat sign-off's worst slack at both corners
in both modes. The hand-off SDC is written for each mode and corner, because one SDC for both
corners named a reference pin 0.36 ps off the FF mean and moved an input path's hold by 0.5 ps
(runs/run08_trim.rst).

Open and weak:

- Release 1.2 is not signed off. Run 10 fails sign-off's `electrical` check on two pins at SS
  (0.329 ns and 0.327 ns against 0.32 ns). The ECO stage's slew repair (20% margin on the flow's
  estimate) cleared 33 of the first final database's 35 misses; the extraction reads these two
  above the estimate. A rerun with a 40% margin rewired 2,033 nets and ended with setup -11.8 ps,
  hold -8.6 ps and 5 pins still over, so it was stopped. The ECO stage needs a repair that judges slew on the
  extracted parasitics.
- Thin margins on run 10: latest clk_sol flip-flop at 349.8 ps against 350 (the mean is 326.0 ps,
  20 ps above run 08), setup +4.2 ps at SS, SLVT share 24.53% against 25%, and the own utilization
  count 51.2% against 51%, because the core was sized from an estimate before the tree stage.
- The xp and x1p cells, which the platform bars to ease congestion, raised detailed routing's first
  pass from 25,746 to 31,246 violations (it ended with none) and made the slew misses above.
- Hold buffers are fewer (4,316 against 5,617) but, as HB4xp67 delay cells, take more area (4.37%).
- `make ci` took 28.6 minutes at commit 3318209 with run 10's detailed routing beside it at lower
  priority, against an aim of 20; it was not timed on an idle machine in this work.
- The idle power comes from the last 1 us of the locked workload, which holds four register reads.
- The unit table of the specification (section 8.2) was made with release 1.1's settings; the cells
  of run 10 by unit come from its flat netlist (`make unit-cells`).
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

The test command is `make ci`, which `.ci/run` calls. It runs the solver schedule check, the
four-state check, the bench, mutants and coverage through `signoff run --only`, and the flow through
global placement with the scan chains stitched. A legalized copy of that database then goes through
the floorplan and scan check, the scan port check and `signoff run --early`. The damaged cases of
those two checks and of the outline script must fail. CI pins 4 threads for the flow and for
`signoff`, and runs two jobs at a time: the flow up to global placement, whose steps are serial, in
one, and the model and simulations beside it in the other.

From an empty build folder and with an empty HOME, `.ci/run` took 23.9 minutes at commit
8ac080b with the machine otherwise idle, and 27.2 minutes on an earlier commit while a full flow run
used 8 other threads, against an aim of 20 and the 37 minutes of the serial version. At commit
3318209 (release 1.2 work) it took 28.6 minutes beside a full flow run. The parts of
the 27.2-minute run took these times.

| Part | Time |
|---|---|
| Solver schedule, four-state check, bench (`signoff run --only lock,design,bench`), mutants and coverage, beside synthesis and floorplan | 9.3 min in all (bench 66 s, mutants 387 s, coverage 93 s, by the sign-off command's own times) |
| Synthesis | 5.1 min |
| Floorplan, macros, taps and power grid | 1.7 min |
| Global placement and scan stitching | 12.3 min |
| Legalized copy, floorplan and scan check, scan port check, damaged cases, two at a time | about 2.5 min |
| `signoff run --early` | 3.4 min |

The make targets are these.

| Command | What it does |
|---|---|
| `make model` | solver schedule report; fails over 600 cycles or on a bank conflict |
| `make units` | the unit benches of solver, capture, correlation engine and infrastructure |
| `make xprop` | four-state Icarus simulation of the RTL: no control output unknown after reset, and a failure without reset |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages, redone when their inputs' content changes; `eco` repairs timing on the extracted routed database and writes variant `eco`, from which `final` writes the final database and GDS |
| `make global-place` | the flow through global placement and scan stitching, and a legalized copy for the checks |
| `make check-floorplan` | globally placed design against the floorplan and scan targets |
| `make check-scan-ports` | every scan port behind exactly one buffer |
| `make early` | `signoff run --early` on the globally placed database |
| `make scan-flush` | pattern flush through every chain of the placed netlist, and a copy with a cut chain that must fail in that chain alone |
| `make measure` | the project's target scripts on the final database with the sign-off run's parasitics: mean and latest insertion, skew and the offset table per corner and mode, hold-buffer area with worst hold slack per corner, SLVT share, outline, and the clock gate and enable of each macro clock pin |
| `make signoff` | everything from a clean checkout to GDS, `signoff run`, then `measure`, `scan-flush` and `xprop`; fails where any of them fails |
| `make handoff` | hand-off views of the final database in `build/handoff` (GDS, abstract LEF, Liberty of both modes at SS and FF, netlist, SPEF and SDF at SS and FF, SDC of both modes at each corner), each read back by a tool that uses it |
| `make pin-order`, `offset-table`, `hold-table` | edge pin order against `flow/pins.tcl`, the scheduled offset table and the hold-buffer result of the final run |
| `make handoff-docs HANDOFF_RUN_ID=...` | writes those results into the generated tables of the specification and the integration notes |
| `make power-split` | sign-off's power by group (macros, clock tree, registers, logic) and by kind, over the workload and over its idle last microsecond (`make power-idle`, the power check run again on that window), each total equal to sign-off's |
| `make unit-cells AREA_RUN_ID=...` | cells and area of the flow's netlist by planned unit, written into the specification's Size section (`unit-cells-bad` must fail) |
| `make area-table AREA_RUN_ID=...` | synthesises every unit alone in both mappings with the flow's settings (`flow/unit.mk`, one thread per run under `make -j`), splits the flow's netlist and the final database by unit and cell family, and writes the table of the specification's Size section |
| `make handoff-bad`, `pin-order-bad`, `offset-table-bad`, `hold-buffers-bad`, `check-outline-bad`, `clock-report-bad`, `clock-gates-bad`, `power-split-bad`, `area-table-bad` | the damaged cases of those scripts, each of which must fail (`clock-gates-bad` needs a database with gated macro clock pins, named by `GATED_DB`) |

`NUM_CORES` (default 8, 4 in `make ci`) sets the flow's threads; runs repeat exactly only at a
fixed count. Results go to `build/`.
