.. ======================================================================
.. release_notes.rst  Release notes of the vnle_trainer block
.. ======================================================================

==================================
vnle_trainer: Release Notes
==================================

1. Release 1.0
==============

Release 1.0 is the layout of run 07, built by ``make signoff`` from commit
21b35d9 in a fresh clone with an empty build folder. Its figures are in
the README's target table and in the run record of run 07. ``signoff run`` gives SIGNOFF PASS with
nothing pending. ``make signoff`` exits with an error, because the project's
offset and outline scripts fail on three offsets at SS and on the utilization
by sign-off's count (section 3).

The release holds the RTL, the specification and interface specification,
the bench and unit benches, constraints for modes ``func`` and ``shift``, the
flow from synthesis to GDS with the ECO stage, the sign-off configuration,
the project's target scripts, and the targets that build and read back the
hand-off views (``make handoff``). No view is committed.

2. Changes Since Run 05
=======================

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

3. Known Limitations
====================

The release has these known limitations, each also listed in the README.

- The history write clocks (K1, plan -40 ps) land at -21.4 and -21.8 ps at
  SS, and bank 7's read clock (K3, plan -50 ps) at -68.7 ps. Every offset lies
  within 15 ps at FF. The clock tree script trims on estimated parasitics.
- The utilization by sign-off's count is 55.6%, above the outline script's
  55%. Over the core less the macros it is 52.9%.
- The regfile macros have typical-only timing views and empty layouts, so the
  figures that rest on them are estimates (the integration notes list them).
- No chip-level timing, shift-mode Liberty model, SDF or ATPG is delivered.
