# Multihull-VNLE trainer (`vnle_trainer`)

The burst-mode Volterra equalizer trainer of a 50G PON OLT upstream receiver, one flat ASAP7 block.
During the 4 us training preamble of each burst it captures 256 nine-sample windows on clk_rx
(777.6 MHz), accumulates the 18 by 18 correlation matrix of their Volterra terms and the
cross-correlation with the preamble on 24 multiply-accumulate lanes at clk_sol (900 MHz), factors
the diagonally loaded matrix by Cholesky on a four-MAC solver, and returns 18 signed 12-bit taps to
the equalizer. The 384-bit sample bus passes through with a fixed latency of 5 clk_rx cycles. A
request/acknowledge port on clk_reg (100 MHz) sets stride, phase, seed and loading. Ten kit
register-file macros hold the window history (2) and the correlation banks (8).

![Placement of run 04, registers coloured by unit](runs/run04/placement_units.png)

The design is **not signed off**. It has been taken through placement; clock tree, routing, GDS
and the full sign-off run are still to come.

## Targets and results

Figures name the run or check that produced them. Placed timing is before the clock tree, at the SS
corner with ideal clocks.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Training budget, last window to `tap_strobe` | at most 2,688 clk_sol cycles | 2,624 | bench `training_cycles`, RTL, commit 3299466 |
| Solve, start to done | 600 cycles planned | 556 | `make model`, commit ec70bd0 |
| Pass-through latency | exactly 5 clk_rx cycles | 5 in every cycle of every run | bench, always-on check |
| Size | about 51,000 cells (bar: 1.5 x 102,000) | 80,330 after synthesis | run 03, commit ec70bd0 |
| clk_sol placed WNS | about -55 ps or better | 0 (worst slack +2.5 ps, period_min 1,108 ps) | run 04, commit ec70bd0 |
| clk_rx placed WNS | about -64 ps or better | 0 (period_min 865 ps of 1,286) | run 04 |
| Utilization, outline | 53%, about 1.5:1 | 52.0% placed on a 126 x 189 um core | run 04, floorplan check |
| Scan chains | under 500 flip-flops, one domain each | 24 chains of 200 to 437, 10,125 flip-flops; a pattern flushes through all 24 | run 04, `make scan-flush` |
| Insertion delay, skew, offsets K1 to K5 | 350 ps, 80 ps, 15 ps | stock tree only: 470 ps, 320 ps; offsets not built | run 03 |
| No control output unknown after reset | four-state simulation | passes on the RTL; not yet run on a netlist | `make xprop` |
| Hold buffers, SLVT share, IR drop | 8%, 25%, 3% | not measured | |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 27 of 30 and 17 of 20, 6 survivors listed; coverage passes | `signoff run --only mutants`, `--only coverage` |
| Sign-off (`signoff run`) | SIGNOFF PASS | lock, design, bench pass; early run passes; the rest not run | `make bench`, `make early` |

## What is closed and what is open

Closed: the specification and interface specification (`doc/`), the reference model (`model/`), the
full-size RTL (`rtl/`), the self-checking bench with 11 runs (`tb/`), unit benches (`tests/`),
constraints for modes `func` and `shift` (`constraints/`), and the flow through detailed placement
with floorplan, power grid, scan swap and stitching (`flow/`).

Open, each listed in `signoff/pending` with its reason: mutants and coverage results, the clock tree
with the scheduled offsets, routing, GDS, and every layout, timing and deck check of the full
sign-off run. The size is 1.6 times the planned 51,000 cells, mostly in the solver, and the core was
grown to keep 53% utilization. The design review table (`doc/design_review.rst`) lists what covers
each finding and what does not yet.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with numpy.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs the solver schedule check, the four-state check, the bench
and mutants through `signoff run --only`, the flow through placement with its own checks, the
floorplan and scan check (and its failure on a damaged case), and `signoff run --early` on the placed
database.

| Command | What it does |
|---|---|
| `make model` | solver schedule report; fails over 600 cycles or on a bank conflict |
| `make units` | the unit benches of solver, capture, correlation engine and infrastructure |
| `make xprop` | four-state Icarus simulation of the RTL: no control output unknown after reset, and a failure without reset |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, redone when their inputs' content changes |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make scan-flush` | pattern flush through every chain of the placed netlist, and a copy with a cut chain that must fail |

`NUM_CORES` (default 8) sets the flow's threads. Results go to `build/`.
