.. ======================================================================
.. run08_power.rst  Power of run 08 by group, workload and idle
.. ======================================================================

==========================================
Run 08 Power: Split by Group, and Idle
==========================================

Run 08's sign-off power is 88.6 mW on the workload (``test=workload``, mode
func, corner TT, extracted TT parasitics). This record splits that figure
into macros, clock tree, registers and logic, and gives the power of the
same netlist with no burst. Nothing of run 08 was built again. The sources
of the checkout used (main at f796e9e) have the hashes that run 08's sign-off
report lists, and its ``build/flow`` pointed at run 08's flow folder. The
commands were::

    make power-split SIGNOFF_OUT=<run 08>/signoff POWER_DIR=<own folder>/run08 SIGNOFF_CORES=4
    make power-split-bad SIGNOFF_OUT=<run 08>/signoff POWER_DIR=<own folder>/run08 SIGNOFF_CORES=4

1. Method
=========

Sign-off's power check leaves each instance's internal, switching and
leakage power in ``power/instances.tsv``, and the groups of its timer in
``power/clocks.log``. ``scripts/power_split.py`` adds these up by sign-off's
own groups, which are as follows.

==========  ===============================================================
Group       Instances
==========  ===============================================================
Macros      the ten regfile macros, by their Liberty
Clock tree  every cell with an output that carries a clock: tree buffers
            and inverters, delay buffers and the 25 clock gates
Registers   the timer's registers (9,900 scan flip-flops and 12 others)
Logic       everything else, hold and repair buffers, taps and fill included
==========  ===============================================================

Sign-off then adds ``power.macro_mw`` of the limits file to each macro copy
(2.5 mW for each history macro and 1.2 mW for each bank, 14.6 mW in all).
That sum does not depend on activity, so it stays the same in every window
and after any gating. The script adds it in a column of its own, and it
fails unless the total, the three kinds of power and the four groups repeat
sign-off's figures within 1e-6 mW. The clock pins' part of the macros' power
is their toggle rate from the check's annotation times the Liberty energy
of 1.345 pJ an edge.

The idle figure is sign-off's power check run again (``signoff run --only
power``) on a generated configuration that includes the project's and sets
``power.from_ns`` to the last 1000 ns of the workload. Sign-off then
simulates the same final netlist and counts activity in that window alone.
After the last tap strobe, the bench waits 1000 ns, reads four registers and
waits another 200 ns before it ends, so the window starts after the strobe
and holds only those four reads. The script fails when ``rx_burst`` or
``tap_strobe`` toggle in the window, when the window does not end with the
run, or when the idle run's length differs from the workload's.

2. Results
==========

The table gives the workload's power by group and kind, and the idle total
of each group, in mW. The two totals equal sign-off's ``power_mw`` to within
3e-12 mW, which is the order of summation.

=============  =======  ========  =========  =======  ========  ========  ======
Group          Cells    Internal  Switching  Leakage  macro_mw  Workload  Idle
=============  =======  ========  =========  =======  ========  ========  ======
Macros         10       47.775    0.027      1.289    14.600    63.691    63.650
Clock tree     935      4.109     3.044      0.040    0         7.194     4.071
Registers      9,912    7.901     1.744      0.027    0         9.672     5.879
Logic          187,313  3.415     4.566      0.083    0         8.064     1.935
Total          198,170  63.200    9.381      1.439    14.600    88.620    75.535
=============  =======  ========  =========  =======  ========  ========  ======

In the idle window the internal, switching and leakage totals are 55.604,
3.837 and 1.494 mW. The 20 macro clock pins (``rclk`` and ``wclk``) draw
47.77 mW on the workload and 47.76 mW idle, because they toggle at the full
clk_sol and clk_rx rates whether or not a burst is trained. Idle, they and
``power.macro_mw`` make 62.4 of the 75.5 mW. The lines of
``power_split.txt``::

    clock pins of the 10 macros (20 pins): 47.766 mW of the macros' internal power
    sign-off power_mw 88.620, difference -2.49e-12 mW
    Idle, no burst (last 1000.0 ns of the 66964.1 ns workload), mW, from .../run08/signoff-idle
    PASS power_split: workload 88.62 mW, idle 75.53 mW, each equal to sign-off's figure

The idle power check annotated 100% of 314,838 pins and passed its period
items. Its clk_reg domain carries the four register reads (``reg_req`` at
8 transitions in the window).

3. Damaged Cases
================

``make power-split-bad`` writes damaged copies of the two folders
(``tests/cases/power_split_bad.py``), and the script failed on each::

    missing   FAIL power_split: .../bad/missing/power/instances.tsv is missing
    unparsed  FAIL power_split: .../bad/unparsed/power/instances.tsv:2: unparsed number 'n/a'
    total     FAIL power_split: .../bad/total: power_mw adds up to 86.198120 mW, sign-off states 88.619946 mW
    busy      FAIL power_split: .../bad/busy/report.json: rx_burst toggles in the idle window (1.463e+06 a second)
    whole     FAIL power_split: .../bad/whole/report.json: the idle run counted the whole workload, not a window

4. Not Checked
==============

The macros' power is only what the kit's fakeregfile Liberty and
``power.macro_mw`` state. Glitch power is left out, since sign-off's activity
comes from a simulation without cell delays. The idle window is 1000 ns
(900 clk_sol cycles), and a longer stretch with no register traffic was not
simulated, because the bench is fixed. The idle run took 9 minutes at 4
threads, most of it the Verilator build and the timer sessions.
