# Multihull-VNLE trainer (`vnle_trainer`)

The burst-mode Volterra equalizer trainer of a 50G PON OLT upstream receiver, one flat ASAP7 block.
During the 4 us training preamble of each burst it captures 256 nine-sample windows on clk_rx
(777.6 MHz), accumulates the 18 by 18 correlation matrix of their Volterra terms and the
cross-correlation with the preamble on 24 multiply-accumulate lanes at clk_sol (900 MHz), factors
the diagonally loaded matrix by Cholesky on a four-MAC solver, and returns 18 signed 12-bit taps to
the equalizer. The 384-bit sample bus passes through with a fixed latency of 5 clk_rx cycles. A
request/acknowledge port on clk_reg (100 MHz) sets stride, phase, seed and loading. Ten kit
register-file macros hold the window history (2) and the correlation banks (8).

![Routed layout of run 07, signal metals M2 to M7](runs/run07/layout.png)

**Release 1.0** is the layout of run 07, built by `make` in a fresh clone of main with an empty
build folder and signed off by `make signoff` at commit 21b35d9. The clone was brought forward
between stages, and no later commit changed an earlier stage's inputs (runs/run07_closing.rst;
release notes in doc/release_notes.rst). `signoff run` gives **SIGNOFF PASS** on run 07, with 28 checks passed and nothing pending, so the
block is signed off by the project's sign-off command. `make signoff` still exits with an error,
because two of the project's own target scripts in `make measure` fail on run 07: three scheduled
offsets at SS (the two history `wclk` pins and bank 7 `rclk`), and the utilization by sign-off's
count (55.6% against the outline script's 51% to 55%). Both are listed below and in the design
review (R3-1, R3-7).

## Targets and results

Every figure below is from run 07: `signoff run` on its extracted layout, or the project's own
scripts in `make measure` on its final database with the parasitics of that sign-off run.

| Target | Specification | Run 07 | Source |
|---|---|---|---|
| Training budget, last window to `tap_strobe` | at most 2,688 clk_sol cycles | 2,624 on the RTL; 2,624 (2,625 in late-start runs) on the final netlist | bench `training_cycles`; sign-off `gatesim` logs |
| Solve, start to done | 600 cycles planned | 556 | `make model` |
| Pass-through latency | exactly 5 clk_rx cycles | 5 in every cycle of every run | bench, always-on check |
| Size | about 51,000 cells (bar: 102,000) | 82,214 after synthesis, 87,662 placed | sign-off `size` |
| Setup, 900 MHz and 777.6 MHz | slack at least 0 | +16.7 ps at SS (func); TT +307.8 ps, FF +439.1 ps; shift +464.5 ps at SS | sign-off `slack` |
| Hold at SS and FF | slack at least 0 | +4.4 ps at FF (func and shift), +14.7 ps at SS | sign-off `slack` |
| Insertion delay per domain | at most 350 ps | SS: 306.1 (clk_sol), 171.9 (clk_rx), 75.7 (clk_reg) ps; FF: 198.7, 118.0, 49.1 ps | `make measure` |
| Skew outside the offsets | at most 80 ps | SS: 51.9, 39.5, 4.5 ps; FF: 52.9, 41.2, 5.2 ps | `make measure`; sign-off `clocks` |
| Clock pin slew | at most 60 ps at TT | 55.8 ps (`g_lane[7].u_lane.held_b[0]`) | sign-off `clocks` |
| Offsets K1 to K5 | within 15 ps of plan at every corner | FF: all 20 macro pins and K5 inside. SS: 17 of 20 and K5 (-17.6 ps) inside; **missed**: K1 history `wclk` -21.4 and -21.8 ps (plan -40), K3 bank 7 `rclk` -68.7 ps (plan -50) | `make measure`; offset table in the specification's layout results |
| Hold buffers | under 8% of cell area | 3.49% (5,680 buffers), 29.6% of them on clk_rx input paths | `make measure` (`scripts/hold_buffers.tcl`) |
| SLVT share | at most 25% of cells | 8.35% of logic cells | `make measure` |
| Outline | 1.5:1 at 53% utilization, die at most 25,200 um2 | 126.0 x 189.0 um core, aspect 1.500, die 24,499 um2; 52.9% of the core less macros, and **55.6% by sign-off's count, above the outline script's 55%** | `make measure`; sign-off `goals` |
| Static IR drop | at most 3% per rail | 0.79% (5.5 mV) | sign-off `ir` |
| DRC | no class of error beyond a stock block's | no rule failure (35,857 markers in the stock classes) | sign-off `drc` |
| Routing | no marker, nothing above M7 | 0 router markers, 505,167 um of signal wire | sign-off `routing` |
| Scan chains | under 500 flip-flops, one domain each | 24 chains of 200 to 423; a pattern flushes through all 24, and a cut copy of chain 12 fails in that chain alone | `make scan-flush` |
| No control output unknown after reset | four-state simulation | passes on the RTL, and fails as it must without reset | `make xprop` |
| Mutants, coverage | at least 85% of mutants, 70% in control logic; 90% of lines and branches | 27 of 30 (90%) and 17 of 20 in control (85%); lines 97.4%, branches 95.2% | sign-off `mutants`, `coverage` |
| Sign-off (`signoff run`) | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed, nothing pending | sign-off, run 07 |

## What is closed and what is open

Closed in run 07, each by the sign-off check named: register correspondence between RTL and netlist
(`rtl`), the power grid's drop and rules (`ir` 0.79%, `drc`), setup and hold (`slack`), clock pin slew
and port skew (`clocks`), and the scan port buffers (`electrical`). The specification, interface
specification and reference model (`doc/`, `model/`), the RTL (`rtl/`), the bench and unit benches
(`tb/`, `tests/`), constraints for modes `func` and `shift` (`constraints/`), the flow from synthesis
to GDS with floorplan, power grid, scan, the project's clock tree and its offsets, routing and the
ECO stage (`flow/`), and the hand-off views (`make handoff`) are in this release.

Open:

- Offsets at SS: K1 (history `wclk`, plan -40 ps) lands at -21.4 and -21.8 ps and K3 bank 7 `rclk`
  (plan -50 ps) at -68.7 ps, outside the 15 ps tolerance. At FF every offset is inside. The clock
  tree script builds each branch on estimated parasitics, and extraction moved these three by 12 to
  19 ps (design review R3-1).
- Outline: 55.6% by sign-off's count of cells, taps and macros over the core, against the outline
  script's 51% to 55%; 52.9% over the core less the macros. The 15 ps hold margin and `-nofsm` grew
  the cells after the die was fixed. A core of about 24,200 um2 (die about 24,900 um2, inside the
  25,200 um2 goal) would bring it to 54.7%; that needs a new run from the floorplan (design review R3-7).
- `make ci` takes 37 minutes at 4 threads (43.6 minutes in a run beside the closing run), against an
  aim of 20.
- The size is 1.6 times the planned 51,000 cells, mostly in the solver.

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

From an empty build folder, `make ci` took 27.2 minutes (measured while a full flow run used 8 other
threads of the machine), against an aim of 20 and the 37 minutes of the serial version. Its parts
took these times.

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
| `make measure` | the project's target scripts on the final database with the sign-off run's parasitics: insertion, skew and the offset table per corner and mode, hold-buffer area with worst hold slack per corner, SLVT share, outline |
| `make signoff` | everything from a clean checkout to GDS, `signoff run`, then `measure`, `scan-flush` and `xprop`; fails where any of them fails |
| `make handoff` | hand-off views of the final database in `build/handoff` (GDS, abstract LEF, Liberty at SS and FF for mode func, netlist, SPEF at SS and FF, SDC of both modes), each read back by a tool that uses it |
| `make pin-order`, `offset-table`, `hold-table` | edge pin order against `flow/pins.tcl`, the scheduled offset table and the hold-buffer result of the final run |
| `make handoff-docs HANDOFF_RUN_ID=...` | writes those results into the generated tables of the specification and the integration notes |
| `make handoff-bad`, `pin-order-bad`, `offset-table-bad`, `hold-buffers-bad`, `check-outline-bad` | the damaged cases of those scripts, each of which must fail |

`NUM_CORES` (default 8, 4 in `make ci`) sets the flow's threads; runs repeat exactly only at a
fixed count. Results go to `build/`.
