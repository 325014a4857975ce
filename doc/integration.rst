.. ======================================================================
.. integration.rst  Chip integration notes of the vnle_trainer block
.. ======================================================================

======================================
vnle_trainer: Chip Integration Notes
======================================

``vnle_trainer`` is a hard block of one 50G PON upstream port. It sits in the
port's receive row between the ADC retimer on its west edge and the Volterra
equalizer on its east edge, passes the 384-bit sample bus straight across with
a fixed latency, and returns 18 equalizer taps after each training preamble.
The chip carries eight copies, one per port. The block is one flat ASAP7 level
with ten kit register-file macros inside, signals on M1 to M7 and its supply
pins on M9.

The ports, registers and protocols are given in the vnle_trainer Interface
Specification, and the internal design in the Multihull-VNLE Trainer
Specification. This document gives what the chip team needs to place, connect,
time, test and power the block. Every figure of a layout comes from the run
named with it. The release is release 1.3, run 15, whose sign-off verdict is
SIGNOFF PASS (section 10).

1. Hand-off Views
=================

1.1 Views
---------

``make handoff`` writes the views below from the final database into
``build/handoff``. Nothing there is kept in the repository. It reads the
parasitics and the report of the sign-off run, so it runs after ``make
signoff``. The final database and the parasitics are named by ``FINAL_DB`` and
``HANDOFF_SPEF``, and ``SHA256SUMS`` in the same folder records the files that
were handed over. ``make hold-table`` and ``make handoff-docs
HANDOFF_RUN_ID='run NN'`` then rewrite the generated tables of this document
and of the Trainer Specification for that run.

=================================  ================================================  =========================
File                               Content                                           Written by
=================================  ================================================  =========================
``vnle_trainer.gds``               layout, a copy of the flow's final GDS            flow (``6_final.gds``)
``vnle_trainer.lef``               abstract: outline, pins, drawn obstructions       ``write_abstract_lef``
``vnle_trainer_func_SS.lib``       timing model of mode func at SS (0.63 V, 100 C)   ``write_timing_model``
``vnle_trainer_func_FF.lib``       timing model of mode func at FF (0.77 V, 0 C)     ``write_timing_model``
``vnle_trainer_shift_SS.lib``      timing model of mode shift at SS                  ``write_timing_model``
``vnle_trainer_shift_FF.lib``      timing model of mode shift at FF                  ``write_timing_model``
``vnle_trainer.v``                 final netlist, without fill, tap and decap cells  flow (``6_final.v``)
``vnle_trainer_SS.spef``           parasitics for the SS timing                      sign-off extraction
``vnle_trainer_FF.spef``           parasitics for the FF timing                      sign-off extraction
``vnle_trainer_SS.sdf``            delays of the final netlist at SS, both modes     ``write_sdf``
``vnle_trainer_FF.sdf``            delays of the final netlist at FF, both modes     ``write_sdf``
``vnle_trainer_func_SS.sdc``       constraints of mode func at SS                    ``write_sdc``
``vnle_trainer_func_FF.sdc``       constraints of mode func at FF                    ``write_sdc``
``vnle_trainer_shift_SS.sdc``      constraints of mode shift at SS                   ``write_sdc``
``vnle_trainer_shift_FF.sdc``      constraints of mode shift at FF                   ``write_sdc``
``pins/``                          edge pin order, one table for each edge           ``scripts/pin_order.tcl``
=================================  ================================================  =========================

The SPEF files are the parasitics that the sign-off run extracted from the
final database with OpenRCX and the platform's rules. ASAP7 has one rule set,
so both files hold the same extraction, and the corner lies in the cell
Liberty files alone.

Each timing model is written in an OpenROAD session of its own with only its
corner loaded, because with several corners loaded ``write_timing_model`` gives
every view the slow clock-to-output. The constraints it reads are those of its
mode without ``set_driving_cell``, since the tool would otherwise count the
driving cell of the clock port into every arc. The chip's own drivers are timed
at the chip level. The models carry the supply pins VDD and VSS as ``pg_pin``
groups, which the script adds because ``write_timing_model`` writes them as
plain inputs. The models of the two modes have the same pins and arcs. In run
08 they differ in the setup arcs of the three reset ports, which in mode shift
reach the whole reset tree of their domain through the test bypass, and
elsewhere by less than 0.01 ps.

Each SDF is written by OpenSTA from the final database with the sign-off
parasitics of its corner, in a session of its own for the same reason. The
port drivers and loads of the constraints set the slews at the block's edge.
They are the same in both modes, and the case analysis of the scan controls
changes no delay (in run 08 the SS file was the same with and without it), so
one SDF serves both modes. OpenSTA's SDF reader matches no condition whose
last name follows a space, as in ``(A1 & A2)``, and then gives that arc the
unconditional delay, so the script writes the conditions of the delay entries
without spaces. A chip team that times the block from the netlist and the SDF
must expect slack up to 2 ps away from sign-off (section 1.2). Sign-off figures
come from the SPEF.

The constraints are written by OpenSTA from ``constraints/func.sdc`` and
``constraints/shift.sdc``, one corner a session, after that corner's sign-off
parasitics are loaded. Unlike the committed files they source nothing,
because each port budget names its reference register pin (section 4.1),
the register nearest the mean arrival at that corner, as sign-off chooses
it. One SDC for both corners would name one pin for both, which in run 08
lay 0.36 ps after the mean of clk_rx at FF and moved an input path's hold
slack by 0.5 ps against sign-off. The hand-off sessions read copies of the
kit's SEQ libraries without the condition on the ICG cells' fall arc, as the
sign-off run's timing does, because OpenSTA otherwise stops the clock at every
gate whose SE is held at 1 in mode shift.

The GDS holds the ten regfile macros as empty cells. The kit ships no layout
for them, and the flow lets them stay empty. A chip GDS must take these cells
from wherever the memories' layout comes from.

1.2 Read-back
-------------

Each view is read back once by a tool that uses it, as part of ``make
handoff``. A read-back that fails fails the target. The read-backs are listed
below.

======================  ================  ==================================================================
View                    Tool              Check
======================  ================  ==================================================================
LEF                     OpenROAD          macro class BLOCK, size equal to the die, every port present with
                                          its direction, use and exactly the shapes of the layout
GDS                     KLayout           one top cell ``vnle_trainer`` of the LEF's size, a label inside
                                          the LEF shape of every pin, empty cells only the two regfile
                                          macros with 2 and 8 instances
Netlist, SPEF, SDC      OpenSTA           links with the cell Liberty, at most 2% of nets' drivers
                                          without parasitics, worst setup and hold slack within 0.5 ps of
                                          the sign-off run's on the same database, no unclocked register,
                                          loop or open endpoint, at SS and FF in both modes
Netlist, SDF, SDC       OpenSTA           no parasitics read, every SDF entry matched to an arc, every
                                          cell, net and port arc and every timing check annotated, worst
                                          setup and hold slack of each path group within 2 ps of the
                                          sign-off run's, at SS and FF in both modes
Liberty models          OpenSTA           every netlist port with its direction, supply pins VDD and VSS,
                                          setup and hold arcs on every data input and a clock-to-output
                                          arc on every output, related to the clock that the SDC of the
                                          model's mode gives the port, insertion delay on the three
                                          clocks, and a timed path through the model at every such port
                                          of a top that holds it
Models of one mode      Python            the same pins and arcs at SS and FF, and every clock-to-output
                                          and insertion table faster at FF than at SS
Pin order               OpenROAD          ``scripts/pin_order.tcl`` (section 2.2)
======================  ================  ==================================================================

The ports that the models leave without arcs are ``scan_en`` and ``test_mode``,
which both modes hold by case analysis, and bits 31 to 22 of ``reg_wdata`` and
``reg_rdata``, which are unread and constant 0.

The SDF cannot repeat sign-off exactly. It gives each arc one delay for each
output edge, whereas the timer also tells apart the input edges of a non-unate
arc (XOR, XNOR), and each setup and hold time holds for one pair of slews,
whereas sign-off takes the data and clock slews of opposite sides. In run 08
this moved the worst slack of a path group by up to 1.7 ps (setup of clk_sol
at FF, through an XNOR2x2), so the tolerance is 2 ps. Two kinds of arcs have no
SDF entry and keep their library values: the non-sequential checks between the
set and reset pins of the six reset synchronizer flip-flops, and the second,
conditional pulse-width check on the clock pin of each flip-flop and clock
gate. The read-back lists them apart and fails on any other arc without a
delay.

``make handoff-bad`` runs each read-back on a damaged view
(``tests/cases/handoff_bad.py``, ``tests/cases/netlist_bad.tcl``) and fails
unless each of them reports every fault.

2. Placement in the Port Row
============================

2.1 Outline and Pins
--------------------

The block is a rectangle, long north to south, with the sample bus entering on
the west edge and leaving on the east edge at the same heights. The clk_rx
ports face the retimer and the equalizer, the register port faces north and
clk_sol and the scan ports face south. West and east pins are on M4, north and
south pins on M5. Bit 0 of every bus lies at the south end of the west and east
edges and at the west end of the north and south edges.

.. generated begin: pins

The table below is generated by ``scripts/handoff/doc_tables.py`` from the edge tables
that ``scripts/pin_order.tcl`` wrote for the final database of run 15. The die is
120.58 um wide and 179.82 um high. Positions are pin centres in um from the die's
south-west corner, along the edge: y on the west and east edges, x on the north and
south edges.

==============  =====  =====  ====  =======  ========  =====
Port            Edge   Layer  Bits  Bit 0    Last bit  Pitch
==============  =====  =====  ====  =======  ========  =====
``rx_data``     west   M4     384   27.228   119.148   0.240
``rx_burst``    west   M4     1     121.164  .         .
``clk_rx``      west   M4     1     123.132  .         .
``rst_rx_n``    west   M4     1     125.148  .         .
``eq_data``     east   M4     384   27.228   119.148   0.240
``tap_coef``    east   M4     216   121.164  172.764   0.240
``tap_strobe``  east   M4     1     174.732  .         .
``reg_req``     north  M5     1     34.188   .         .
``reg_wr``      north  M5     1     34.476   .         .
``reg_addr``    north  M5     8     34.764   36.780    0.288
``reg_wdata``   north  M5     32    37.068   45.996    0.288
``reg_ack``     north  M5     1     46.284   .         .
``reg_rdata``   north  M5     32    46.572   55.500    0.288
``clk_reg``     north  M5     1     55.788   .         .
``rst_reg_n``   north  M5     1     56.076   .         .
``clk_sol``     south  M5     1     72.252   .         .
``rst_sol_n``   south  M5     1     72.732   .         .
``scan_en``     south  M5     1     73.212   .         .
``test_mode``   south  M5     1     73.692   .         .
``scan_in``     south  M5     24    74.172   85.212    0.480
``scan_out``    south  M5     24    85.692   96.732    0.480
==============  =====  =====  ====  =======  ========  =====

.. generated end: pins

The retimer and the equalizer should place their sample pins at the heights of
``rx_data`` and ``eq_data``, so that the 384 bits run straight across the row
without a jog. Every signal port is one shape at the die boundary, 0.24 um
deep and 0.024 um wide.

2.2 Pin Order
-------------

``scripts/pin_order.tcl`` reads the final database and writes one table for
each edge (``build/handoff/pins/pin_order_EDGE.csv``), with every pin in order
along the edge, its layer and its position. It sources ``flow/pins.tcl`` with
``place_pin`` recording instead of placing, and fails where a port lies on
another edge or layer than that script intends, where the order along an edge
differs, or where a pin lies more than 0.24 um from its intended place. ``make
pin-order-bad`` shows it failing on a damaged copy
(``tests/cases/pin_order_bad.tcl``: two ``rx_data`` bits exchanged,
``tap_strobe`` moved to the north edge and ``rx_burst`` lifted to M6).

2.3 Routing over the Block
--------------------------

The LEF keeps the drawn shapes of every layer as obstructions. Chip signals
must not be routed over the block, because M1 to M7 carry its own wiring and
M8 and M9 its supply straps (section 8).

3. Clocks
=========

The three clocks are mutually asynchronous and enter on ports of their own.
Their sources and periods are listed below.

=======  =====  =========  ========  =========================================  =========
Clock    Edge   Frequency  Period    Source                                     Reset
=======  =====  =========  ========  =========================================  =========
clk_sol  south  900 MHz    1.111 ns  core PLL                                   rst_sol_n
clk_rx   west   777.6 MHz  1.286 ns  recovered line clock (49.7664 Gbaud / 64)  rst_rx_n
clk_reg  north  100 MHz    10.0 ns   line-card management                       rst_reg_n
=======  =====  =========  ========  =========================================  =========

The block was timed with a setup uncertainty of 33 ps on clk_sol, 39 ps on
clk_rx and 300 ps on clk_reg, and a hold uncertainty of 8 ps on each. The
chip's clock network must stay within these figures at the block's clock
ports. The budgets of the clk_rx ports assume that the retimer launches and
the equalizer captures on the same clk_rx edges as the block, so the chip's
clock tree must deliver clk_rx to the three of them with their arrivals
balanced against the block's mean arrival (section 4.1). In mode shift all
three clocks run at 100 MHz.

The block has its own clock trees from each clock port. Each clock must run
while its reset is asserted (section 6). The clock arrival inside the block is
listed in section 4.1.

4. Port Timing
==============

4.1 Budgets
-----------

Every clocked port has an input or output delay budget. It counts from the
mean clock arrival at the block's registers of the same domain, not from the
clock port, so that the budget does not depend on the block's insertion delay.
An input may change between the minimum and the maximum budget after the
clock edge reaches that mean arrival. For an output, the maximum budget is the
time that the logic outside needs before the next edge, and the minimum the
hold time that it needs after an edge. To find a budget against the edge at
the clock port, add the mean arrival of its corner.

.. generated begin: budgets

The tables below are generated by ``scripts/handoff/doc_tables.py`` from the hand-off
constraints and the mean register arrival of the final database of run 15. Budgets are
in ps. Each corner has its own SDC, which gives the mean arrival as the clock pin of the
register nearest to it at that corner (``-reference_pin``, SS / FF where they differ).

Mode func:

===============================================================  =======  ======  ===  ====  =========================================================================================
Ports                                                            Clock    Kind    Min  Max   Reference pin
===============================================================  =======  ======  ===  ====  =========================================================================================
``reg_addr[7:0]``, ``reg_req``, ``reg_wdata[31:0]``, ``reg_wr``  clk_reg  input   0    5000  ``u_regs.cfg_data[0]$_DFFE_PP_/CLK / u_regs.seed[2]$_SDFFE_PN1P_/CLK``
``scan_in[23]``                                                  clk_reg  input   0    300   ``u_regs.cfg_data[0]$_DFFE_PP_/CLK / u_regs.seed[2]$_SDFFE_PN1P_/CLK``
``reg_ack``, ``reg_rdata[31:0]``                                 clk_reg  output  0    4500  ``u_regs.cfg_data[0]$_DFFE_PP_/CLK / u_regs.seed[2]$_SDFFE_PN1P_/CLK``
``scan_out[23]``                                                 clk_reg  output  0    300   ``u_regs.cfg_data[0]$_DFFE_PP_/CLK / u_regs.seed[2]$_SDFFE_PN1P_/CLK``
``rx_burst``, ``rx_data[383:0]``                                 clk_rx   input   0    580   ``u_capture.s2[313]$_DFF_P_/CLK / u_capture.s3[315]$_DFF_P_/CLK``
``scan_in[5:0]``                                                 clk_rx   input   0    300   ``u_capture.s2[313]$_DFF_P_/CLK / u_capture.s3[315]$_DFF_P_/CLK``
``eq_data[383:0]``                                               clk_rx   output  0    515   ``u_capture.s2[313]$_DFF_P_/CLK / u_capture.s3[315]$_DFF_P_/CLK``
``scan_out[5:0]``                                                clk_rx   output  0    300   ``u_capture.s2[313]$_DFF_P_/CLK / u_capture.s3[315]$_DFF_P_/CLK``
``tap_coef[215:0]``, ``tap_strobe``                              clk_rx   output  0    640   ``u_capture.s2[313]$_DFF_P_/CLK / u_capture.s3[315]$_DFF_P_/CLK``
``scan_en``, ``scan_in[22:6]``                                   clk_sol  input   0    300   ``g_lane[18].u_lane.operand_a[6]$_DFF_P_/CLK / g_lane[6].u_lane.result[9]$_DFFE_PP_/CLK``
``scan_out[22:6]``                                               clk_sol  output  0    300   ``g_lane[18].u_lane.operand_a[6]$_DFF_P_/CLK / g_lane[6].u_lane.result[9]$_DFFE_PP_/CLK``
===============================================================  =======  ======  ===  ====  =========================================================================================

Mode shift:

================================================================================  =======  ======  ===  ====  =========================================================================================
Ports                                                                             Clock    Kind    Min  Max   Reference pin
================================================================================  =======  ======  ===  ====  =========================================================================================
``reg_addr[7:0]``, ``reg_req``, ``reg_wdata[31:0]``, ``reg_wr``, ``scan_in[23]``  clk_reg  input   0    3000  ``u_regs.cfg_data[0]$_DFFE_PP_/CLK / u_regs.seed[2]$_SDFFE_PN1P_/CLK``
``reg_ack``, ``reg_rdata[31:0]``, ``scan_out[23]``                                clk_reg  output  0    3000  ``u_regs.cfg_data[0]$_DFFE_PP_/CLK / u_regs.seed[2]$_SDFFE_PN1P_/CLK``
``rx_burst``, ``rx_data[383:0]``, ``scan_in[5:0]``                                clk_rx   input   0    3000  ``u_capture.s2[313]$_DFF_P_/CLK / u_capture.s3[315]$_DFF_P_/CLK``
``eq_data[383:0]``, ``scan_out[5:0]``, ``tap_coef[215:0]``, ``tap_strobe``        clk_rx   output  0    3000  ``u_capture.s2[313]$_DFF_P_/CLK / u_capture.s3[315]$_DFF_P_/CLK``
``scan_en``, ``scan_in[22:6]``, ``test_mode``                                     clk_sol  input   0    3000  ``g_lane[18].u_lane.operand_a[6]$_DFF_P_/CLK / g_lane[6].u_lane.result[9]$_DFFE_PP_/CLK``
``scan_out[22:6]``                                                                clk_sol  output  0    3000  ``g_lane[18].u_lane.operand_a[6]$_DFF_P_/CLK / g_lane[6].u_lane.result[9]$_DFFE_PP_/CLK``
================================================================================  =======  ======  ===  ====  =========================================================================================

The clock arrival inside the block is listed below in ps from the edge at the clock
port. Mean, earliest and latest sink (macro clock pins included) are counted without a
driver at the port, as the Liberty models give them. The last column is the mean
behind the BUFx4_ASAP7_75t_R that the constraints put at the port, which the budgets
count from.

=======  ======  =====  ========  ======  ============
Clock    Corner  Mean   Earliest  Latest  Mean, driven
=======  ======  =====  ========  ======  ============
clk_sol  SS      293.9  232.8     328.5   326.0
clk_sol  FF      203.5  149.0     227.1   215.3
clk_rx   SS      140.7  118.6     159.9   176.9
clk_rx   FF      104.6  86.8      122.5   118.5
clk_reg  SS      60.6   56.5      66.4    74.5
clk_reg  FF      42.4   39.0      47.5    48.5
=======  ======  =====  ========  ======  ============

.. generated end: budgets

The reset ports carry no input delay. Each is bounded to 1,111 ps from its
port to every register it reaches, with no hold check, because it is
asserted asynchronously and released through the synchronizer of its domain.
``scan_en`` and ``test_mode`` are static and held by the mode.

4.2 Drivers and Loads
---------------------

The constraints drive every input with a BUFx4_ASAP7_75t_R and load every
output with 4 fF. The chip's driver at each input must be no weaker, and the
load at each output no larger, or the chip must time those ports with its own
drivers and wires. The Liberty models leave the driver out and give their
clock-to-output arcs as tables over the load.

5. Sample Pass-Through and Taps
===============================

The pass-through latency is frozen at exactly 5 clk_rx cycles from ``rx_data``
to ``eq_data``. A word sampled at clk_rx edge t leaves the fifth register after
edge t + 4, and the equalizer samples it at edge t + 5. The five 384-bit stages
have no reset and no enable, so the latency holds in every state of the block,
including capture, training and a reset of any domain. The equalizer aligns
its tap swap to the burst delimiter by this latency, and relies on the
following:

#. ``eq_data`` at edge t + 5 equals ``rx_data`` at edge t, bit for bit. Sample
   m of a word is bits 6m + 5 to 6m, and bit 0 is the earliest symbol.
#. ``eq_data`` arrives early enough to leave the equalizer 515 ps of the
   clk_rx period, and changes no earlier than the mean clk_rx arrival
   (section 4.1).
#. ``tap_coef`` changes only in the clk_rx cycle in which ``tap_strobe`` is
   high, and holds its value until the next strobe. ``tap_strobe`` is a single
   cycle wide and is 0 during and after a reset of clk_rx. Both leave the
   equalizer 640 ps of the period.
#. Tap j is on ``tap_coef[12j+11:12j]`` in signed Q2.10 format, for the 18 terms
   in the order and scale of the Interface Specification, section 3.2. The
   equalizer must form its terms exactly that way.
#. ``tap_coef`` has no reset. It is undefined from power-up to the first
   strobe, and keeps its value through a reset of any domain.

6. Resets
=========

Each domain has its own asynchronous, active low reset port. A reset is
asserted at once and released inside the block through a synchronizer and two
further register stages, so the domain's logic enters reset within 2 of its
clock edges after the port falls and leaves it 4 edges after the port rises.
The resets are listed below.

===========  =========  ==============  ==============  ===============================
Port         Domain     Enters reset    Leaves reset    Minimum low time
===========  =========  ==============  ==============  ===============================
rst_sol_n    clk_sol    2 edges         4 edges         50 ns, all three clocks running
rst_rx_n     clk_rx     2 edges         4 edges         50 ns, all three clocks running
rst_reg_n    clk_reg    2 edges         4 edges         50 ns, all three clocks running
===========  =========  ==============  ==============  ===============================

The resets are independent, and no order of assertion or release is
required. Each domain leaves reset on its own, and the register block sends
the whole configuration to clk_rx again whenever clk_rx leaves reset, so a
reset of one domain alone is allowed at any time (Interface Specification,
section 5.1). The minimum of 50 ns covers the slowest round trip that a reset
must clear with the functional clocks, 4 periods of the slowest far side plus
2 of the domain's own. If the chip resets the block while all three clocks
run at 100 MHz, as a tester does, the same rule gives 60 ns. Every clock must
run while its reset is low, because the two stages after each synchronizer
have no reset.

At power-up the clocks are started first, and all three resets are held low
together for at least 50 ns. The register port serves a request as soon as
clk_reg has left reset. Bursts are dropped until the configuration has reached
clk_rx (``STATUS.CONFIG_LOADED``), which takes at most 1 us.

In mode shift ``test_mode`` bypasses the three synchronizers, so the tester
drives each domain's reset directly and must hold it inactive while the
chains shift.

7. Scan
=======

Every flip-flop except those of the reset synchronizers is on one of 24 scan
chains, and no chain crosses a clock domain, so there are no lockup latches.
``flow/config.mk`` sets the split (``SCAN_CHAINS``): chains 0 to 5 on clk_rx, 6
to 22 on clk_sol and 23 on clk_reg, each under 500 flip-flops.
``flow/scan_stitch.tcl`` cuts each domain's flip-flops into slices of equal
count from west to east and orders each slice by placement. A chain never ends
on the first stage of a synchronizer. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and each scan port is timed on the clock of its own chain.

The scan flip-flop (SDFHx1) has only an inverted output, and each stage feeds
QN to the next one's scan input, so each stage inverts. A chain of odd length
therefore delivers the bits shifted in inverted at ``scan_out``.

.. generated begin: scan

The table below is generated by ``scripts/handoff/doc_tables.py`` from the scan chain
report of run 15 (``scan_chains.txt``). The output column gives the polarity at
``scan_out`` of the bits shifted in.

=====  =======  =====  ========  ==================================================  ========================================================
Chain  Clock    Flops  Output    First flop                                          Last flop
=====  =======  =====  ========  ==================================================  ========================================================
0      clk_rx   418    direct    ``u_capture.s1[16]$_DFF_P_``                        ``u_capture.window_count[0]$_SDFFE_PP0P_``
1      clk_rx   418    direct    ``u_capture.s1[2]$_DFF_P_``                         ``u_capture.captured[4]$_SDFFE_PN0P_``
2      clk_rx   419    inverted  ``u_capture.s1[8]$_DFF_P_``                         ``u_capture.phase_high[4]$_SDFFCE_PN0P_``
3      clk_rx   418    direct    ``u_capture.s4[0]$_DFF_P_``                         ``u_capture.s3[121]$_DFF_P_``
4      clk_rx   418    direct    ``u_capture.eq_data[3]$_DFF_P_``                    ``u_capture.eq_data[133]$_DFF_P_``
5      clk_rx   419    inverted  ``u_capture.eq_data[0]$_DFF_P_``                    ``u_tap_port.tap_strobe$_SDFF_PN0_``
6      clk_sol  423    inverted  ``g_lane[8].u_lane.operand_a[4]$_SDFF_PN1_``        ``u_regressor.term_word[31]$_DFF_P_``
7      clk_sol  423    inverted  ``g_lane[8].u_lane.operand_b[3]$_SDFF_PN0_``        ``u_regressor.group_terms[356]$_DFF_P_``
8      clk_sol  423    inverted  ``g_lane[8].u_lane.product[10]$_DFF_P_``            ``g_lane[18].u_lane.operand_b[3]$_SDFF_PN0_``
9      clk_sol  423    inverted  ``g_lane[8].u_lane.product[12]$_DFF_P_``            ``g_lane[3].u_lane.product[12]$_DFF_P_``
10     clk_sol  423    inverted  ``g_lane[16].u_lane.product[13]$_DFF_P_``           ``g_lane[8].u_lane.result[3]$_DFFE_PP_``
11     clk_sol  424    direct    ``g_lane[16].u_lane.accumulator[13]$_DFF_P_``       ``g_lane[16].u_lane.accumulator[16]$_DFF_P_``
12     clk_sol  424    direct    ``g_lane[16].u_lane.accumulator[19]$_DFF_P_``       ``g_lane[5].u_lane.result[10]$_DFFE_PP_``
13     clk_sol  423    inverted  ``g_lane[12].u_lane.accumulator[21]$_DFF_P_``       ``u_pass_ctrl.column[4]$_SDFFE_PP0P_``
14     clk_sol  423    inverted  ``u_solver.g_lane[1].u_mac.carry_row[47]$_DFF_P_``  ``u_solver.pivot_row[64]$_DFFE_PP_``
15     clk_sol  423    inverted  ``u_solver.g_lane[1].u_mac.carry_row[41]$_DFF_P_``  ``u_solver.g_lane[0].u_mac.digit_negative[0]$_DFFE_PP_``
16     clk_sol  423    inverted  ``u_solver.g_lane[1].u_mac.sum_row[30]$_DFF_P_``    ``u_solver.u_rsqrt.table_a[2]$_DFFE_PP_``
17     clk_sol  423    inverted  ``u_solver.g_lane[1].u_mac.carry_row[17]$_DFF_P_``  ``u_solver.g_lane[1].u_mac.acc[5]$_DFFE_PP_``
18     clk_sol  423    inverted  ``u_solver.g_lane[1].u_mac.carry_row[16]$_DFF_P_``  ``u_solver.r_file[352]$_DFFE_PP_``
19     clk_sol  423    inverted  ``u_solver.g_lane[2].u_mac.carry_row[24]$_DFF_P_``  ``u_solver.g_lane[3].u_mac.a[12]$_DFFE_PP_``
20     clk_sol  423    inverted  ``u_solver.g_lane[2].u_mac.sum_row[23]$_DFF_P_``    ``u_solver.u_rsqrt.valid[9]$_SDFF_PP0_``
21     clk_sol  423    inverted  ``u_solver.g_lane[3].u_mac.carry_row[31]$_DFF_P_``  ``u_solver.g_lane[3].u_mac.carry_row[18]$_DFF_P_``
22     clk_sol  423    inverted  ``u_solver.g_lane[3].u_mac.carry_row[32]$_DFF_P_``  ``u_tap_port.hold[203]$_DFFE_PP_``
23     clk_reg  202    direct    ``u_regs.cfg_data[29]$_DFFE_PP_``                   ``u_regs.reg_ack$_SDFFE_PN0P_``
=====  =======  =====  ========  ==================================================  ========================================================

.. generated end: scan

Scan shift runs with ``scan_en`` and ``test_mode`` at 1 and all three clocks at
100 MHz. ``scan_en`` opens every clock gate and selects the scan input of every
flip-flop, and ``test_mode`` bypasses the reset synchronizers. The scan ports
have budgets of 0 to 3.0 ns in mode shift. In mode func both controls are held
at 0 and the scan ports keep budgets of 0 to 300 ps on their chain's clock. A
capture mode is not timed.

8. Power
========

The supply pins are the VDD and VSS straps on M9, 1.6 um wide and running the
height of the core. Each net repeats at a pitch of 10.8 um, and a VDD strap
lies 5.4 um east of each VSS strap. The LEF gives every strap as a pin shape,
and the chip's grid lands on them. Below them the block has M8 straps, M5 and
M6 straps and M1 and M2 followpins, and a macro grid on M4 and M5 over the
regfile macros.

The static IR drop limit of the specification is 3% per rail, from the block's
M9 pins to any cell. This is the block's share of the chip's static budget.
The drop of the chip's grid from its bumps to the block's M9 straps adds to it,
so the chip must hold that part within the rest of its own budget.

.. generated begin: signoff

The figures below are generated by ``scripts/handoff/doc_tables.py`` from the sign-off
report of the final database of run 15, whose verdict is SIGNOFF PASS.

====  =====  ===  =======================  =====
Rail  Drop   mV   Worst point              Check
====  =====  ===  =======================  =====
VDD   0.68%  4.7  ``clock_split_22``       pass
VSS   0.77%  5.4  ``clkbuf_3_0_0_clk_rx``  pass
====  =====  ===  =======================  =====

Sign-off fed each rail over its M9 pin shapes (VDD over its 21 pin shapes on M9; VSS over its 22 pin shapes on M9).
The workload power was 41.6 mW (test=workload, mode func, corner TT), of which 19.4 mW in the regfile macros. The macros' power is what
their typical Liberty views and the specification's added 2.5 mW (history) and 1.2 mW (bank)
give, so the power and the drop are estimates.

.. generated end: signoff

9. Estimates from the Typical-Only Regfile Model
================================================

The ten regfile macros have only a typical timing view, which is used at SS and
FF with a derate of 10% instead of 5%, and their power is what that view and
the specification's added 2.5 mW (history) and 1.2 mW (bank) give. The figures
below rest on that model and are estimates.

========================================================  ==============================================
Figure                                                    Where it is given
========================================================  ==============================================
Setup and hold slack at the regfile pins                  Trainer Specification, Layout Results (hold)
Read data timing behind the early clocks K2 and K3        Trainer Specification, Scheduled Clock Offsets
Hold at the macro write pins behind K1 and K4             Trainer Specification, Scheduled Clock Offsets
Static IR drop                                            section 8
Workload power                                            section 8
========================================================  ==============================================

The port budgets and the timing models do not depend on the regfile model,
because no port path passes through a macro. The offsets K1 to K5 themselves
are arrivals of the block's own clock tree and are measured, not estimated.

10. Open Items and What Was Not Run
===================================

The views are taken from the final database named in each generated block,
release 1.3's ECO database of run 15, whose sign-off verdict is SIGNOFF PASS,
and every one of the project's own target scripts passes on it. It keeps
every port, pin and pin order of release 1.2. The following were not run for
the hand-off.

* No chip-level timing. The models were read by OpenSTA in a top that holds
  the block alone, and no flat timing of the block inside a chip was run.
* No model and no SDF at the typical corner.
* No gate-level simulation with the hand-off SDF.
* No LVS or DRC of the block inside a chip. The GDS holds empty regfile
  cells.
* No extraction at separate RC corners, since ASAP7 has one rule set.
* No antenna data in the LEF. The kit has no antenna rules.
* No test patterns. The chains were flushed in simulation (``make
  scan-flush``) but no ATPG was run, and capture is not timed.
* No dynamic IR drop and no electromigration check. The kit has no current
  limits.
