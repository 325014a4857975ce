.. ======================================================================
.. run13_freeze.rst  Tap freeze ECO on release 1.2's final database
.. ======================================================================

==========================================
Run 13: Tap Freeze ECO on the Routed Block
==========================================

Release 1.3 adds ``CONFIG[16]`` (``FREEZE``) as a functional ECO on release
1.2's final database. The RTL change and the bench change are the patches
``eco/rtl.patch`` and ``eco/bench.patch``, which ``make freeze-sources``
applies to a copy of ``rtl/`` and ``tb/``. The patched RTL is synthesized with
the flow's settings (``make freeze-synth``, 83,294 cells) as the reference of
the ECO's equivalence check. The ECO itself is ``flow/freeze_edit.tcl``
(``make freeze``), which writes variant ``freeze`` of the flow; the flow's
final stage then fills, extracts and writes the GDS as for release 1.2.

1. The Edit
===========

The script finds every object by query and checks the cell and pin of each
before it uses it. The three flip-flops take their next-state logic from a
register of the same kind, cloned with the same cells:

=================================  ==========  ========================================
New flip-flop                      Clock       Next state cloned from
=================================  ==========  ========================================
``u_regs.freeze``                  clk_reg     ``u_regs.phase[0]``, with reg_wdata[16]
``u_regs.cfg_data[45]``            clk_reg     ``u_regs.cfg_data[44]``, from CONFIG[16]
``u_capture.cfg_freeze``           clk_rx      ``u_capture.cfg_loading[21]``
=================================  ==========  ========================================

The burst strobe's two function loads (``accept`` and ``drop``) move behind
an OR2 that holds the strobe off while the valid working copy is frozen (NOR2
of the inverted ``cfg_valid`` and ``cfg_freeze``). The hold term of
``reg_rdata[16]`` gains a CONFIG read with FREEZE set (NOR2, NAND2 and AND2).
Fifteen cells in all, and no existing cell is removed or resized. The paths
through the strobe had 517 ps of setup slack at SS in run 12, so the OR2 costs
nothing that shows.

Each new cell starts on the cell that it sits beside and is legalized with
every other cell locked, ``cfg_freeze`` beside ``cfg_valid``. Each new
flip-flop takes the nearest register leaf of its domain, a net driven by a
buffer that feeds only flip-flops, reached from the port without passing a
clock gate and holding no K5 product register (design review DR-23). Each is
spliced after the nearest flip-flop of its domain whose output feeds the next
scan input directly, and the script traces all 24 chains from ``scan_in`` to
``scan_out`` and writes the chain report again (DR-21). Hold and slew are then
repaired with every other net and cell marked dont_touch, and the edited nets
are routed incrementally.

2. Runs
=======

Runs 13a and 13b were made on run 12's build, with the ECO's results in a
folder of their own, at 8 threads.

Run 13a (commit 389547a) routed without a marker, but the final stage's SPEF
reader took node 8 of net ``freeze_read_hold`` for a pin of the cell of that
name, and sign-off's Yosys read of the final netlist stopped on the same
clash::

    [WARNING STA-1652] .../6_final.spef line 4910668, pin freeze_read_hold:8 not found.
    ERROR frozen  ... Cannot add cell `\freeze_config_write' because a signal with the same name was already created

The ECO's nets now end in ``_net`` (commit f21316a, design review R5-1). With the nets of 13a's database renamed in place, its
sign-off run failed only on the bench, coverage, mutants and gate runs of the
locked bench, which expects CONFIG to read 0x0000_3F03, and on the record that
had no row yet. Every layout, timing and logic check passed.

Run 13b is the ECO again with the renamed nets (``freeze_edit.tcl`` of commit
f21316a), then, at commit 5c5d15f, which adds the bench patch, ``signoff run signoff/vnle_trainer_freeze.toml
--record``. The ECO's log reads::

    freeze: start setup 4.17 ps (0 endpoints under 0), hold 7.66 ps (0)
    freeze: 2 loads of the burst strobe moved behind the freeze mask
    freeze: 15 cells added
    freeze: u_regs.freeze$_SDFFE_PN0P_ on clk_reg leaf clknet_leaf_0_clk_reg, 1.73 um from its buffer
    freeze: u_regs.cfg_data\[45\]$_DFFE_PP_ on clk_reg leaf clknet_leaf_5_clk_reg, 9.40 um from its buffer
    freeze: u_capture.cfg_freeze$_DFFE_PP_ on clk_rx leaf clknet_leaf_30_clk_rx, 3.94 um from its buffer
    freeze: chain 2 (clk_rx) now has 419 flip-flops, 1 more
    freeze: chain 23 (clk_reg) now has 202 flip-flops, 2 more
    freeze: 34 nets touched
    [INFO RSZ-0033] No hold violations found.
    eco: 15 new or resized cells placed, 91834 cells locked
    eco: wiring of 34 nets removed
    eco: 0 router markers after detailed routing
    eco: after routing setup 4.17 ps (0 endpoints under 0), hold 7.66 ps (0)
    eco: after routing 0 pins over their maximum slew

The ECO and the final stage took 39 minutes, 17 of them in detailed routing,
which passes over the whole block. ``signoff run`` gave SIGNOFF PASS with 29 checks passed and
nothing pending. Its frozen check kept ports, pins, pin order, outline,
placement and the clock tree, with the three new flip-flops as the only
clock tree changes (DR-22). The frozen figures were:

=================  =====  ========================================
Figure             Run    Goal
=================  =====  ========================================
cells_added        15     at most 28 (15 and 13 hold buffers)
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      41     at most 62 (41 of 13a, and half again)
=================  =====  ========================================

The 41 rerouted nets are the 34 that the ECO edits (among them two clock
leaves, three scan enable nets and the write and load selects) and seven
neighbours that the detailed router took up.

``make measure``, ``make scan-flush-freeze`` and ``make xprop-freeze`` passed
on run 13b. The flush shifts all 24 chains, and the copy cut at the scan
input of ``u_regs.freeze`` fails in chain 23 alone (clk_reg, 202 flip-flops).
``make hold-table`` passed at both corners in both modes, with no hold buffer
from the ECO.

3. Against Release 1.2
======================

The table compares run 13b with run 12. Figures are from ``signoff run`` or
``make measure`` on each run's final database with the parasitics of its own
sign-off run.

==========================================  ===================  ===================
Figure                                      Run 12 (1.2)         Run 13b
==========================================  ===================  ===================
Cells placed                                91,834               91,849
Standard cells and taps                     10,074.1 um2         10,076.0 um2
Setup slack at SS and FF (func)             +4.2, +443.1 ps      +4.2, +443.1 ps
Hold slack at SS and FF (func)              +31.7, +7.7 ps       +31.7, +7.7 ps
clk_sol insertion at SS, mean and latest    326.0, 349.8 ps      326.0, 349.8 ps
clk_rx insertion at SS, mean and latest     176.9, 191.0 ps      176.9, 191.0 ps
clk_reg insertion at SS, mean and latest    74.5, 77.0 ps        74.5, 78.0 ps
Skew at SS (clk_sol, clk_rx, clk_reg)       58.8, 31.5, 4.9 ps   58.8, 31.5, 5.8 ps
Hold buffers                                4,316 (4.37%)        4,316 (4.37%)
SLVT share of logic cells                   24.53%               24.52%
Power on the workload                       41.58 mW             41.58 mW
Signal wire                                 491,658 um           491,771 um
==========================================  ===================  ===================

The worst hold at both corners is now the new scan hop into
``u_regs.cfg_data[45]``, at the same slack as release 1.2's worst. The clk_reg
leaf that took ``cfg_data[45]`` was routed again and its latest flip-flop
arrives 1 ps later. No clk_sol figure moved.

4. Rehearsal of make signoff
============================

Run 13c is ``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` at commit 2775f39 in a
fresh clone whose build folder was a copy of run 12's flow folder, with its
stamps. The stage hashes of synthesis to the final stage equalled run 12's, so
make went on from the freeze stage: the ECO with its own start extraction,
the synthesis of the patched RTL, ``signoff run`` on both configurations and
the project's scripts on both databases. Its results:

==============================================  ===================================
Step                                            Result
==============================================  ===================================
``make freeze``                                 final database, netlist and chain
                                                report byte-identical to run 13b
``signoff run`` on ``vnle_trainer``             SIGNOFF PASS, 29 checks, record 18
                                                of 18
``measure``, ``scan-flush``, ``xprop``          pass
``signoff run`` on ``vnle_trainer_freeze``      SIGNOFF PASS, 30 checks, record 18
                                                of 18 against run 13b
``measure``, ``scan-flush-freeze``,             pass
``xprop-freeze`` on the ECO
==============================================  ===================================

On run 13c's build, which holds every stage database, ``make hold-table``
passed at SS and FF in both modes, counting 3,930, 349, 0, 37, 0 and 0 hold
buffers for the tree, global route, routing, ECO, final and freeze stages
(4,316 in all), and the four damaged cases of ``make hold-buffers-bad``
failed as they must.

Run 13c shows that the ``make signoff`` recipe for both releases runs to its
end and repeats the ECO exactly at 8 threads. It does not replace the release
run, because release 1.2's stages were not built again.

5. Pictures
===========

``runs/run13/layout.png`` is run 13b's layout, and ``runs/run13/eco.png`` the
window around the fifteen new cells (red) with the wires of the nets that
reach them, drawn from ``scripts/eco_objects.tcl`` and ``scripts/eco_png.py``.
The long vertical trunk is the clk_reg leaf of ``u_regs.freeze``.

6. Not Done Here
================

Runs 13a, 13b and 13c start from run 12's build, not from an empty build
folder, so they are trials of the ECO, not release 1.3. The release needs one uninterrupted
``make signoff`` at one commit in a fresh clone with an empty build folder,
which runs release 1.2's flow (3 h 48 min) before the ECO. The drawn mutants
of sign-off hit none of the freeze logic; nine hand-made mutants of it were
each caught by the bench's ``freeze`` run, in scratch builds that are not part
of the project.
