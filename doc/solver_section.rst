Solver
======

The solver factors the loaded correlation matrix by left-looking
Cholesky in place in the eight banks. It then substitutes forward and
back and rounds the 18 taps. Four multiply-accumulate lanes
(``vnle_solver_mac``) work on four consecutive rows of one column in
each cycle, and one reciprocal square root unit (``vnle_rsqrt``) serves
the pivots. The arithmetic is pure fixed point. The reference model
(``model/solver.py``) carries the same arithmetic and the same schedule
cycle by cycle, and the RTL matches it bit for bit in taps, singular
flag, cycle count and final bank contents.

1. Operation
------------

A one-cycle ``start`` pulse begins a solve with the entries already in
the banks and ``loading`` held until ``done``. The solver computes, for
columns j = 0 to 17 of the augmented matrix (rows 0 to 18, row 18 is
the cross-correlation):

* s(i,j) = A(i,j) - sum over k < j of L(i,k) L(j,k), with A(j,j)
  increased by the loading,
* the pivot d(j) = s(j,j), its reciprocal square root r(j), and
  L(i,j) = s(i,j) r(j) for i > j.

Row 18 of L is the forward-substitution result y. Back substitution
solves L^T w = y with the tap registers, reading only L from the banks.
Tap j belongs to term j.

The solve stops when a pivot is below half the loading. ``done`` and
``singular`` are then raised together and the taps keep their previous
value. In exact arithmetic the pivots of a loaded correlation matrix are
never below the loading, so the stop is reached only by entries that are
not a correlation matrix or by rounding residue.

The ports are listed in the following table.

================  =====  ====  ============================================================
Port              Width  Dir   Function
================  =====  ====  ============================================================
``start``         1      in    one-cycle pulse, starts a solve
``loading``       22     in    loading in entry units, 64 or more, held to done
``busy``          1      out   high from the cycle after start through the done cycle
``done``          1      out   one-cycle pulse at the end of a solve
``singular``      1      out   valid with done, pivot below half the loading
``taps``          216    out   tap j in bits 12j+11:12j, valid from done to the next start
``bank_ren``      8      out   one read enable per bank, data the cycle after
``bank_raddr``    40     out   5 bits per bank
``bank_rdata``    368    in    46 bits per bank
``bank_wen``      8      out   one write enable per bank
``bank_waddr``    40     out   5 bits per bank
``bank_wdata``    368    out   46 bits per bank
================  =====  ====  ============================================================

Every bank port is driven straight from a flip-flop, because the bank
read clock is scheduled 100 ps early and the macro pins need 50 ps of
setup. The four lanes always use four consecutive banks, so banks b and
b+4 are never used in one cycle by the same port. They therefore share
one address register and one write data register, and only the enables
are kept per bank.

The tap register fills during back substitution, one tap per step, and
is complete in the cycle of ``done``. The clock gate in front of the
solver must stay open while ``busy`` is high, so that ``done`` falls.
No bank port is used while ``busy`` is low.

2. Number Formats
-----------------

Qm.n denotes a two's complement number with m integer bits (sign
included) and n fraction bits. Every multiplier operand is 24 bits wide.
The formats are listed in the following table.

========================  ==============  ===============================================
Quantity                  Format          Source
========================  ==============  ===============================================
Bank word                 Q24.22          entry E << 22, later s or L
Entry operand             Q24.0           bank word bits 45:22, plus loading on the diagonal
L operand                 Q13.11          bank word bits 34:11
Scaled s operand          Q13.11          bank word bits (35+e):(12+e), value s 2^-(e+1)
Reciprocal mantissa rm    Q2.22           1/sqrt(m), m = d 4^-e in [1, 4)
Reciprocal r              U(-2).25        23 bits unsigned, r = rm 2^-e
Neighbour factor c        Q10.14          c(j) = L(j,j-1) r(j)
w operand                 Q7.17           aligned product bits 28:5
y and w register          Q13.11          aligned word bits 34:11
Product                   Q24.22          48-bit product shifted right, low 46 bits
Accumulator               Q24.22          46 bits, single-cycle subtract
Tap                       Q2.10           12 bits
========================  ==============  ===============================================

Every product is formed exactly and shifted right (floor) to Q24.22. The
shift depends on the operand pair and is given in the following table.

==========================  ============  =====
Product                     Operands      Shift
==========================  ============  =====
Dot product, entry load     L x L, E x 1  0
Back chain                  c x y         3
Back update                 L x w         6
Column scaling              s x rm        10
Tap value                   r x y         14
==========================  ============  =====

The loaded pivot is below 2^23 and every partial sum of a row below
2^23 in magnitude, so the accumulator cannot overflow. The y register
has the width of a multiplier operand, because y(j) enters the X
operation as its b operand. A tap therefore saturates correctly for any
w below 2^12 in magnitude, and a larger w wraps. L is below
2^11.5 in magnitude. The shift by e+1 keeps the scaled s operand below
2^11.5 as well.

3. Reciprocal Square Root
-------------------------

The pivot is normalized to d = m 4^e with e = max(0, (p - 22) >> 1),
where p is the position of the leading one of the bank word, and m is
taken as U2.22. For a pivot at or above the smallest loading e lies in
2 to 11. The top seven bits of m index a table of 96 secant lines
(A in U1.16, B in U0.12 per unit of m), each lowered by half its peak
error. With delta the low 17 bits of m, the unit computes:

* r0 = A - ((B delta) >> 18), about 14 correct bits,
* t1 = (r0 r0) >> 8, t3 = (3 2^46 - m t1) >> 22,
* r1 = (r0 t3) >> 17, one Newton step in U1.24,
* rm = r1 >> 2, r = r1 >> (e - 1),
* c = (h r) >> 22 with h = L(j,j-1).

Every shift is a floor. The relative error of rm 2^-e is below 2^-21.
The unit has one 26 by 27 multiplier in two stages. The first stage
forms radix-4 Booth rows of the unsigned operand y and reduces them in
a carry-save tree to two rows, and the second adds them. The operand
registers are loaded by the stage that forms the next operand, so no
select sits in front of the tree. For t3 the multiplicand is -m and
3 2^46 enters the tree as one more row. B delta has its own Booth tree,
and the subtraction from A follows its final add. The stages are listed
in the following table, counted from the cycle after the pivot reaches
the accumulator.

======  ============================================================
Stage   Work
======  ============================================================
0       leading one, normalize, pivot test
1       table
2       B delta in carry-save form
3       r0
4, 5    t1
6, 7    t3 (ready flag raised in stage 7)
8, 9    r1, rm, r, e
10, 11  c
======  ============================================================

The pivot test compares d with the loading shifted left by 21
(half the loading in Q24.22).

4. Lanes and Operations
-----------------------

Every operation is issued to the four lanes at once. Lane m works on
entry (i0+m, k) of a column, or on entry (j, i0+m) of a row in back
substitution. Entry (i, k) is in bank (i + k) mod 8, so the four lanes
always read four different banks. A lane has an a operand register, the
radix-4 Booth digits of b, a multiplier in two stages, a product
register, an accumulator and its y registers. The b operand is common
to the four lanes, but every lane registers its own Booth digits of it,
because one copy would drive the rows of all four lanes. The first
multiplier stage reduces the 13 Booth rows to two rows in a carry-save
tree. The second adds them and applies the shift. Lane m holds y(j) for
j mod 4 = m.

The operations are listed in the following table.

=======  =====================  ============================  ===========================
Op       a operand              b operand                     Accumulate stage
=======  =====================  ============================  ===========================
INIT     entry (+ loading)      one                           acc = product
DOT      L(i,k) from the bank   pivot-row file, or lane 0     acc = acc - product
FIN      own scaling product    lane 0 scaling product        acc = acc - product, pivot
SCALE    s(i,j) >> (e+1)        rm                            write L(i,j), capture y
X        r(j) or c(j)           y(j)                          tap j, y(j-1) -= c y
UPD      L(j,i) from the bank   w(j), then held               y(i) -= L w
=======  =====================  ============================  ===========================

The pivot-row file (17 words) holds row j of L. The first group of a
column copies it from lane 0 while lane 0 reads it for the diagonal, and
FIN adds its last word. Two 18-word files keep r(j) and c(j) for back
substitution.

5. Pipeline Timing
------------------

An operation is issued in cycle t-1 and loads the bank read enables and
addresses at the end of that cycle, so the banks read it in cycle t.
The lane stage latencies are given in the following table.

=====  ==================================================
Cycle  Stage
=====  ==================================================
t-1    issue, scoreboard, bank read enable and address registers
t      bank read
t+1    read data, operand registers and Booth digits loaded at the end
t+2    multiplier stage 1 (Booth rows, carry-save tree)
t+3    multiplier stage 2 (final add, shift), product register
t+4    accumulator, y registers, bank write registers
t+5    bank write
=====  ==================================================

The shift, accumulator, y register and write-data selects of a stage
are decoded one cycle ahead and registered, so each wide select starts
at a flip-flop.

The read data is first selected between banks b and b+4 of each pair
and then rotated to the lanes by the row and column of the operation.
The write data is rotated the other way into the pair registers,
through an AND-OR of the four lanes with registered pair selects.

A read of a row group waits while an operation that reads the banks in
the four cycles before it, or in the cycle of its own issue, still has
to write an overlapping row group of the same column.
This scoreboard is the only stall. It holds the schedule to the rule
that no entry is read before its final value is written and that no
address is read and written in one cycle.

6. Schedule
-----------

Step j (1 to 17) runs three phases, and the steps follow each other
without a gap.

* Scale: once r(j-1) is ready, the rows j to 18 of column j-1 are
  scaled in groups of four. FIN(j) is placed in the fourth slot, three
  cycles after the first scaling group, and takes both of its operands
  from the product registers. It ends the diagonal group of column j and
  starts the reciprocal of pivot j.
* Groups: the other row groups of column j are formed against the
  pivot-row file (one INIT and j DOT slots each) and written back.
* Look-ahead: the partial sums of rows j+1 to j+4 in column j+1 over
  k < j are formed while the reciprocal of pivot j is computed. They
  stay in the accumulators until FIN(j+1).

Step 0 is one INIT of the first diagonal group and the look-ahead INIT
of column 1. Step 18 scales row 18 of column 17. The loop from one
reciprocal to the next is 17 cycles: the first scaling group, FIN three
cycles later, its accumulator four cycles after that, the reciprocal
stage 0 one cycle later, and the next scaling group, which is issued in
stage 8 and reads the banks in stage 9. The look-ahead hides most of
this loop, so each reciprocal stage adds about three cycles to the
solve.

Back substitution runs one X operation per step j = 17 down to 0. X
reads y(j), forms tap j from w(j) = r(j) y(j) in lane j mod 4 and
subtracts c(j) y(j) from y(j-1) in lane (j-1) mod 4, so the chain from
one step to the next is a single product. The updates of rows i < j-1
by w(j) follow from three cycles after X, with w(j) taken from the
product register and held. The step period is the larger of 4 and one
more than the number of update groups. ``done`` follows seven cycles
after the X of step 0.

The cycle counts of the model are given in the following table. They do
not depend on the data, except that a singular solve ends one cycle
after the pivot test.

=======================  ======  ===========
Part                     Cycles  Issue slots
=======================  ======  ===========
Steps 0 to 3             73      60
Steps 4 to 14            341     337
Steps 15 to 18           59      40
Back substitution        83      58
Total, start to done     556     495
=======================  ======  ===========

The solve takes 556 clk_sol cycles against the 600 of the training
budget (Architecture Plan, section 7). The solve makes 1,538 bank reads
and 324 bank writes, with at most one read and one write per bank in
any cycle. ``python3 model/solver.py --schedule`` prints the schedule
and fails when a bank conflict or an early read occurs or the count
exceeds 600.

7. Accuracy
-----------

On random channel and uniform matrices with loadings from 64 to 65536
the taps match a double-precision solve rounded to Q2.10 within one
LSB. The unit test compares the RTL with the model on structured and
random matrices, a saturating case and a singular case.
