.. ======================================================================
.. release_notes.rst  Release notes of the vnle_trainer block
.. ======================================================================

==================================
vnle_trainer: Release Notes
==================================

1. Release 1.3
==============

Release 1.3 adds ``CONFIG[16]``, ``FREEZE``, with which line-card software
holds one port's taps while its bursts go on. A burst strobe that finds the
valid working copy frozen is ignored, and software that never sets the bit
sees release 1.2. It also sets ``ERRORS.DROPPED`` and ``ERRORS.SINGULAR`` on
the drop or the singular solve that wraps its count from 65,535 to 0, which
release 1.2 missed. Both are made as one functional ECO on release 1.2's
routed database, which keeps every port, pin and clock tree but for five new
clock sinks, and the placement of every cell but eleven removed ones
(specification, section 15). Release 1.3 is the layout of run 15, built by
``make signoff`` in a fresh clone with an empty build folder. ``signoff run``
gives SIGNOFF PASS for release 1.2's configuration and for the ECO's, and the
project's scripts pass on both databases.

1.1 Changes Since Release 1.2
-----------------------------

The changes below are listed with the check that they close.

==============================================  ==============================
Change                                          Check
==============================================  ==============================
``CONFIG[16]`` FREEZE, shadow bit               bench run ``freeze`` (six
``cfg_data[45]`` and working copy               parts); sign-off ``equiv`` and
``cfg_freeze`` (``eco/rtl.patch``)              ``rtl`` on the patched RTL
Release 1.3 bench (``eco/bench.patch``): the    sign-off ``bench``, 12 runs
register run reads 0x0001_3F03 after an
all-ones CONFIG write
ECO script on release 1.2's final database      sign-off ``frozen`` and
(``flow/freeze_edit.tcl``, ``make freeze``)     ``goals``: 23 cells added,
                                                11 removed, 108 nets
                                                rerouted
Chain report of the ECO, flush and four-state   ``make scan-flush-freeze``,
check of release 1.3                            ``make xprop-freeze``
Hand-off views of the ECO's database            ``make handoff``
Hold-buffer count from the stage databases      ``make hold-table``
``ERRORS.DROPPED`` and ``ERRORS.SINGULAR`` are  register unit bench on the
also set by the event that wraps a count from   patched RTL, each count
65,535 to 0, with bit 33 of the sol snapshot    wrapped, resets alone and
marking the first snapshot after a clk_sol      together
reset (``eco/rtl.patch``)                       (``make units-freeze``)
==============================================  ==============================

1.2 Known Limitations
---------------------

- Sign-off's drawn mutants hit none of the freeze logic. Nine hand-made
  mutants of it were each caught by the ``freeze`` run, in scratch builds
  that are not part of the project.
- No port input makes a singular solve, so the bench cannot catch a fault in
  ``first_pending``. The engine unit bench on the patched sources checks it
  (``make units-freeze``).
- The limitations of release 1.2 below still hold.

2. Release 1.2
==============

Release 1.2 is the layout of run 12, built at 8 threads by ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder. The run
started at commit 6e327d1 and went on from the ECO stage at commit a9eb01a,
which changes no input of an earlier stage. ``signoff run`` gives SIGNOFF PASS
with nothing pending, every one of the project's own scripts in ``make
measure``, ``make scan-flush`` and ``make xprop`` passes on that build, and
``make handoff`` reads back every view. Its figures are in the README's target
table and in the run record of run 12. The function of every port, the locked
bench and every target of release 1.1 are unchanged.

2.1 Changes Since Release 1.1
-----------------------------

The changes below are listed with the check that they close.

==============================================  ==============================
Change                                          Check
==============================================  ==============================
A kit clock gate on each of the twenty macro    power on the workload 41.58
clock pins, enabled by its port, inside the     mW, was 88.62 mW (target 60);
pin's offset branch; SE held by scan_en         clock gates in ``make
                                                measure``
Flat design mapped with the flow's area         standard cells and taps
script and the kit's xp and x1p cells           10,074.1 um2, was 11,860.4
                                                (target 10,700)
Core 118.422 x 177.66 um, regions, pins and     die 21,683 um2, was 25,054
grid derived again                              (target 23,000); outline in
                                                ``make measure``
Far leaf sinks get a copy of their driver       clock pin slew 44.5 ps at TT,
                                                was 57.8 ps (target 54)
K5 launch buffers kept LVT at the tree stage    K5 -16.1 ps (SS) and -16.6 ps
                                                (FF) against -20
Clock report gives the latest register          clk_sol latest 349.8 ps at SS
arrival beside the mean                         (limit 350)
ECO stage repairs maximum slew on the           sign-off ``electrical``
estimate, then again on the extracted result
Liberty models of mode shift and SDF at SS      read-backs in ``make handoff``
and FF in the hand-off
Power split by group and idle power             ``make power-split``
==============================================  ==============================

The hand-off models of mode func are renamed ``vnle_trainer_func_SS.lib`` and
``vnle_trainer_func_FF.lib``.

2.2 Known Limitations
---------------------

- The regfile macros have typical-only timing views and empty layouts, so the
  figures that rest on them are estimates (the integration notes list them).
- No chip-level timing or ATPG is delivered.
- Thin margins: setup +4.2 ps at SS, latest clk_sol register 349.8 ps against
  350, hold +7.7 ps at FF, SLVT share 24.53% against 25%, and the own
  utilization count 51.2% against 51%.
- Hold buffers are fewer than in release 1.1 (4,316 against 5,617), but as
  HB4xp67 delay cells they take more area (4.37% against 3.45%).
- The size is 1.6 times the planned 51,000 cells, mostly in the solver.
- ``make ci`` takes 20 to 22 minutes against an aim of 20.
- ``make hold-table`` fails, because the flow logs cannot count the hold
  buffers of run 12 (4,316 against 4,177 logged): the repair's log line
  counts only its last pass, and at global route its count restarted once
  (specification, section 14).

3. Release 1.1
==============

Release 1.1 is the layout of run 08, built by ``make`` in a fresh clone with
an empty build folder: ``make route`` at commit 23f9fd6, then ``make signoff
SIGNOFF_ARGS=--record`` at commit 57d4246, whose commits since 23f9fd6
change no input of a flow stage. ``signoff run`` gives SIGNOFF PASS with
nothing pending, and every one of the project's own scripts in ``make
measure``, ``make scan-flush`` and ``make xprop`` passes on that build. Its
figures are in the README's target table and in the run record of run 08.

3.1 Changes Since Release 1.0
-----------------------------

==============================================  ==============================
Change                                          Check
==============================================  ==============================
The ECO stage trims every offset branch on the  offsets in ``make measure``:
extracted parasitics by the threshold flavour   largest error 8.5 ps, was
of its launch and offset buffers, which keeps   18.7 ps
every wire; branches are built from LVT so
that the trim goes both ways
Core 127.44 x 191.16 um (die 25,054 um2)        outline in ``make measure``:
                                                51.6% and 54.3%, was 52.9%
                                                and 55.6%; sign-off ``goals``
``make ci`` runs the simulations beside the     23.9 minutes, was 37
flow
Hand-off SDC for each mode and corner, each     read-back of netlist, SPEF and
naming the register pin nearest that corner's   SDC repeats sign-off's hold
mean arrival                                    (6.194 ps at FF), was 0.5 ps off
==============================================  ==============================

3.2 Known Limitations
---------------------

- The regfile macros have typical-only timing views and empty layouts, so the
  figures that rest on them are estimates (the integration notes list them).
- No chip-level timing, shift-mode Liberty model, SDF or ATPG is delivered.
- ``make ci`` takes 23.9 minutes against an aim of 20.
- Thin margins: clock pin slew 57.8 ps against 60 ps at TT, hold +6.2 ps at
  FF, and the utilization counts 0.4 and 0.6 points inside their limits.

4. Release 1.0
==============

Release 1.0 is the layout of run 07, built by ``make signoff`` from commit
21b35d9 in a fresh clone with an empty build folder. Its figures are in
the README's target table and in the run record of run 07. ``signoff run`` gives SIGNOFF PASS with
nothing pending. ``make signoff`` exits with an error, because the project's
offset and outline scripts fail on three offsets at SS and on the utilization
by sign-off's count (section 4.2). Release 1.1 removes both.

The release holds the RTL, the specification and interface specification,
the bench and unit benches, constraints for modes ``func`` and ``shift``, the
flow from synthesis to GDS with the ECO stage, the sign-off configuration,
the project's target scripts, and the targets that build and read back the
hand-off views (``make handoff``). No view is committed.

4.1 Changes Since Run 05
------------------------

The changes below are listed with the check that they close.

==============================================  ==============================
Change                                          Check
==============================================  ==============================
Packed register arrays, synthesis ``-nofsm``,   sign-off ``rtl``
18 solver y words (144 flip-flops fewer)
Power grid with straps on both layers of every  sign-off ``ir`` and ``drc``
via, own straps over the macros
Scan ports buffered after stitching             sign-off ``electrical``
Repair margins of 10 ps setup and 15 ps hold,   sign-off ``slack``
ECO stage on the routed database
Registers moved onto tree leaves, one offset    sign-off ``clocks``, offsets in
branch a macro pin, offset plan K2 and K3 at    ``make measure``
-50 ps and K5 at -20 ps
Outline script held to 51% to 55%               ``make measure``
==============================================  ==============================

4.2 Known Limitations
---------------------

Release 1.0 had these known limitations.

- The history write clocks (K1, plan -40 ps) land at -21.4 and -21.8 ps at
  SS, and bank 7's read clock (K3, plan -50 ps) at -68.7 ps. Every offset lies
  within 15 ps at FF. The clock tree script trims on estimated parasitics.
- The utilization by sign-off's count is 55.6%, above the outline script's
  55%. Over the core less the macros it is 52.9%.
- The regfile macros have typical-only timing views and empty layouts, so the
  figures that rest on them are estimates (the integration notes list them).
- No chip-level timing, shift-mode Liberty model, SDF or ATPG is delivered.
