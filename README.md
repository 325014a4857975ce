# Multihull-VNLE trainer (`vnle_trainer`)

The burst-mode Volterra equalizer trainer of a 50G PON OLT upstream receiver, one flat ASAP7 block.
During the 4 us training preamble of each burst it captures 256 nine-sample windows on clk_rx
(777.6 MHz), accumulates the 18 by 18 correlation matrix of their Volterra terms and the
cross-correlation with the preamble on 24 multiply-accumulate lanes at clk_sol (900 MHz), factors
the diagonally loaded matrix by Cholesky on a four-MAC solver, and returns 18 signed 12-bit taps to
the equalizer. The 384-bit sample bus passes through with a fixed latency of 5 clk_rx cycles. A
request/acknowledge port on clk_reg (100 MHz) sets stride, phase, seed and loading. Ten kit
register-file macros hold the window history (2) and the correlation banks (8).

![Routed layout of run 05, signal metals M2 to M7](runs/run05/layout.png)

The design is **not signed off**. Run 05 took it through the project's clock tree, routing and
GDS, and `signoff run` ends in SIGNOFF OPEN, with the misses listed in `signoff/pending`.
The RTL is frozen at the content of commit ec70bd0 (runs/run05_clock_route.rst, section 6).

## Targets and results

Figures name the run or check that produced them. Timing figures are from `signoff run` on the
extracted layout of run 05, unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Training budget, last window to `tap_strobe` | at most 2,688 clk_sol cycles | 2,624 on the RTL and on the final netlist | bench and gatesim `training_cycles`, run 05 |
| Solve, start to done | 600 cycles planned | 556 | `make model`, commit ec70bd0 |
| Pass-through latency | exactly 5 clk_rx cycles | 5 in every cycle of every run | bench, always-on check |
| Size | about 51,000 cells (bar: 102,000) | 80,320 after synthesis | sign-off `size`, run 05 |
| Setup, 900 MHz and 777.6 MHz at SS | slack at least 0 | +13.9 ps after the ECO (before it -1.2 ps at 2 of 20,888 endpoints, clk_sol); TT +313 ps, FF +458 ps | sign-off `slack` with `--only timing,routing`, run 05 with the ECO |
| Hold at SS and FF | slack at least 0 | +4.6 ps at FF and +5.7 ps at SS after the ECO (before it -0.7 ps at 1 endpoint at FF, a scan path) | sign-off `slack` with `--only timing,routing`, run 05 with the ECO |
| Insertion delay per domain | at most 350 ps | SS: 277 (clk_sol), 185 (clk_rx), 76 (clk_reg) ps; FF: 180, 131, 49 ps | `make measure`, run 05 |
| Skew outside the offsets | at most 80 ps | SS: 54.5, 54.4, 4.0 ps; FF: 58.7, 57.0, 4.6 ps | `make measure`, run 05 |
| Offsets K1 to K5 | within 15 ps of plan at every corner | SS: 18 of 20 macro pins and K5 (+29.6) inside; bank 4 rclk -81.5, wclk -24.0. FF: K1 inside, K2 and K3 -60 to -72 (outside), K4 5 of 8 inside, K5 +14.4 | `make measure`, run 05; design review R3-1 |
| Hold buffers | under 8% of cell area | 3.04% (4,828 buffers); worst hold +2.4 ps at SS, -0.7 ps at FF | `make measure`, run 05 |
| SLVT share | at most 25% of cells | 7.34% of logic cells | `make measure`, run 05 |
| Outline | about 1.5:1, 53% utilization | 126 x 189 um core, aspect 1.500, 51.7% (sign-off counts 54.5%) | `make measure`, run 05 |
| Static IR drop | at most 3% per rail | VDD 3.79%, VSS 3.30% (at the bank macros) | sign-off `ir`, run 05 |
| DRC | no class of error beyond a stock block's | M6.W.2 191 and V7.M7.EN.1 31 markers in 52 of 260 windows, at the power grid's via stacks (read from the marker positions) | sign-off `drc`, run 05 |
| Scan chains | under 500 flip-flops, one domain each | 24 chains of 200 to 437; a pattern flushes through all 24, and a cut chain fails alone | run 04, `make scan-flush` |
| No control output unknown after reset | four-state simulation | passes on the RTL; not run on a netlist | `make xprop` |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 27 of 30 and 17 of 20, 6 survivors listed; lines 97.3%, branches 95.2% | sign-off `mutants`, `coverage`, run 05 |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF OPEN | run 05 |

## What is closed and what is open

Closed: the specification and interface specification (`doc/`), the reference model (`model/`), the
full-size RTL (`rtl/`, frozen), the self-checking bench with 11 runs (`tb/`), unit benches
(`tests/`), constraints for modes `func` and `shift` (`constraints/`), and the flow from synthesis to
GDS with floorplan, power grid, scan, the project's clock tree with its scheduled offsets and
routing (`flow/`), and an ECO stage that repairs setup and hold on the routed database and routes only
the nets it changed (`make eco`). On run 05 it closed the last setup and hold misses (its record).

Open, each in `signoff/pending` with its figure:

- Static IR drop over 3% at the bank macros, and DRC markers (M6.W.2, V7.M7.EN.1) at the M5 to M8
  via stacks of the power grid. Both need a change of the grid, at the floorplan stage, and a new run.
- The `rtl` check's register comparison between the RTL and the final netlist.
- Offsets K2 and K3 at the fast corner. An offset made of cell delays shrinks with them, so -100 ps
  at SS reads about -70 ps at FF (design review R3-1).
- The size is 1.6 times the planned 51,000 cells, mostly in the solver, and the core was grown to
  keep 53% utilization.

The design review table (`doc/design_review.rst`) lists what covers each finding.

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
`signoff`.

The parts of `make ci` took these times at 4 threads, starting from an empty build folder, 37
minutes in all against an aim of 20.

| Part | Time |
|---|---|
| Solver schedule and four-state check | 5 s |
| Bench (`signoff run --only lock,design,bench`) | 1.5 min |
| Mutants | 7.9 min |
| Coverage | 1.8 min |
| Synthesis | 6.4 min |
| Floorplan, macros, taps and power grid | 2.2 min |
| Global placement and scan stitching | 11.7 min |
| Legalized copy, floorplan and scan check, scan port check, damaged cases | 2.5 min |
| `signoff run --early` | 3.1 min |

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
| `make measure` | the project's target scripts on the final database with the sign-off run's parasitics: insertion, skew and the offset table per corner and mode, hold-buffer area with worst hold slack per corner, SLVT share, outline |
| `make signoff` | everything from a clean checkout to GDS, `signoff run`, then `measure`, `scan-flush` and `xprop`; fails where any of them fails |

`NUM_CORES` (default 8, 4 in `make ci`) sets the flow's threads; runs repeat exactly only at a
fixed count. Results go to `build/`.
