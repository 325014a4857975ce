#!/usr/bin/env python3
# ======================================================================
# solver.py  Cycle-exact reference model of the Cholesky solver
# ======================================================================

import argparse
import random
import sys

# ----------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------
N = 18                      # columns of L, taps
ROWS = 19                   # rows of the augmented matrix
LANES = 4
W = 24                      # MAC operand width
FL = W - 13                 # fraction bits of an L operand, Q13.11
WORD = 46                   # bank word, Q24.22
YW = W                      # y and w register, Q13.11

OFF_L = 35 - W              # operand field of an L word
OFF_INIT = 46 - W           # operand field of a raw entry
ONE_B = 1 << (W - 2)        # b operand of an INIT

ALIGN_DOT = 2 * W - 48      # L x L and entry x one
ALIGN_SCALE = 2 * W - 38    # (s >> e+1) x rm
ALIGN_WOP = 2 * W - 34      # r x y
ALIGN_CHAIN = 2 * W - 45    # c x y
ALIGN_UPD = 2 * W - 42      # L x w
W_OFF = 29 - W              # w operand field of an aligned product

CYCLE_LIMIT = 600


def mask(value, bits):
    return value & ((1 << bits) - 1)


def sext(value, bits):
    value = mask(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, offset, width=W):
    """Signed field [offset+width-1:offset] of a sign-extended bank word."""
    return sext(sext(word, WORD) >> offset, width)


def aligned(a, b, shift):
    return mask((a * b) >> shift, WORD)


def y_sub(y, product):
    word = mask((sext(y, YW) << (22 - FL)) - sext(product, WORD), WORD)
    return field(word, 22 - FL, YW)


def tap(y):
    value = (sext(y, YW) + 1) >> 1
    return max(-2048, min(2047, value))


# ----------------------------------------------------------------------
# Bank map
# ----------------------------------------------------------------------

def base(k):
    if k <= 3:
        return 3 * k
    if k <= 11:
        return 9 + 2 * (k - 3)
    return 25 + (k - 11)


def location(i, k):
    return (i + k) % 8, base(k) + ((i - k) >> 3)


def bank_image(entries):
    """8 x 32 list of 46-bit bank words holding E(i,k) << 22."""
    image = [[0] * 32 for _ in range(8)]
    for (i, k), value in entries.items():
        bank, address = location(i, k)
        image[bank][address] = mask(value << 22, WORD)
    return image


# ----------------------------------------------------------------------
# Reciprocal square root
# ----------------------------------------------------------------------
# d = m * 4^e with m in [1, 4). The top 7 bits of m index a secant
# table lowered by half its peak error (r0 to about 2^-14), and one
# Newton step r1 = r0 (3 - m r0^2) / 2 gives 1/sqrt(m) in U1.24.

TABLE_A_BITS = 16
TABLE_B_BITS = 12
M_FRAC = 22
DELTA_BITS = M_FRAC - 5
INTERP_SHIFT = TABLE_B_BITS + M_FRAC - TABLE_A_BITS


def _rsqrt_table():
    table = []
    for index in range(32, 128):
        x0 = index / 32.0
        x1 = (index + 1) / 32.0
        f0 = x0 ** -0.5
        slope = (f0 - x1 ** -0.5) * 32.0
        peak = max(f0 - slope * (x - x0) - x ** -0.5
                   for x in [x0 + n / 2048.0 for n in range(65)])
        a = int(round((f0 - peak / 2) * (1 << TABLE_A_BITS)))
        b = int(round(slope * (1 << TABLE_B_BITS)))
        table.append((a, b))
    return table


RSQRT_TABLE = _rsqrt_table()


def rsqrt_front(d):
    """Normalize stage: e, m (U2.22), table pair and delta."""
    d = mask(d, WORD)
    msb = d.bit_length() - 1
    e = max(0, (msb - 22) >> 1) if msb >= 0 else 0
    m = mask(d >> (2 * e), 24)
    index = m >> DELTA_BITS
    a, b = RSQRT_TABLE[index - 32] if index >= 32 else (0, 0)
    return e, m, a, b, mask(m, DELTA_BITS)


def rsqrt(d, h=0):
    """rm (Q2.22), e, r (Q-1.25) and c = h r (Q10.14) of a pivot word."""
    e, m, a, b, delta = rsqrt_front(d)
    r0 = mask(a - ((b * delta) >> INTERP_SHIFT), 17)
    t1 = (r0 * r0) >> 8
    t3 = mask(((3 << 46) - m * t1) >> 22, 26)
    r1 = mask((r0 * t3) >> 17, 26)
    rm = r1 >> 2
    r = mask(r1 >> (e - 1) if e >= 1 else r1 << 1, W - 1)
    c = sext((h * r) >> 22, W)
    return {'rm': rm, 'e': e, 'r': r, 'c': c, 'r0': r0, 'r1': r1}


# ----------------------------------------------------------------------
# Plain algorithm with the solver's arithmetic
# ----------------------------------------------------------------------

def reference(entries, loading):
    """Left-looking Cholesky, forward and back substitution, no schedule."""
    words = {key: mask(value << 22, WORD) for key, value in entries.items()}
    pivots, recips = [], []
    for j in range(N):
        column = {}
        for i in range(j, ROWS):
            entry = field(words[(i, j)], OFF_INIT)
            if i == j:
                entry += loading << (W - 24)
            acc = aligned(entry, ONE_B, ALIGN_DOT)
            for k in range(j):
                acc = mask(acc - aligned(field(words[(i, k)], OFF_L),
                                         field(words[(j, k)], OFF_L), ALIGN_DOT), WORD)
            column[i] = acc
        d = sext(column[j], WORD)
        pivots.append(d)
        if d < (loading << 21):
            return {'singular': True, 'pivots': pivots, 'taps': None}
        h = field(words[(j, j - 1)], OFF_L) if j else 0
        recip = rsqrt(column[j], h)
        recips.append(recip)
        for i in range(j + 1, ROWS):
            a = field(column[i], OFF_L + 1 + recip['e'])
            words[(i, j)] = aligned(a, recip['rm'], ALIGN_SCALE)
    y = [field(words[(18, j)], 22 - FL, YW) for j in range(N)]
    for j in range(N - 1, -1, -1):
        yj = sext(y[j], W)
        w_word = aligned(recips[j]['r'], yj, ALIGN_WOP)
        if j >= 1:
            y[j - 1] = y_sub(y[j - 1], aligned(recips[j]['c'], yj, ALIGN_CHAIN))
        y[j] = field(w_word, 22 - FL, YW)
        w_operand = field(w_word, W_OFF)
        for i in range(j - 1):
            y[i] = y_sub(y[i], aligned(field(words[(j, i)], OFF_L), w_operand, ALIGN_UPD))
    return {'singular': False, 'pivots': pivots, 'w': y, 'taps': [tap(v) for v in y],
            'recips': recips}


# ----------------------------------------------------------------------
# Sequencer
# ----------------------------------------------------------------------
# Step j runs three phases. SCALE scales column j-1 once the reciprocal
# of pivot j-1 is ready and places FIN(j), the last product of the
# diagonal group, in its fourth slot. GROUPS forms the other row groups
# of column j against the pivot-row file. LOOKAHEAD forms the partial
# sums of rows j+1..j+4 in column j+1 while the reciprocal of pivot j
# is computed. BACK is the back substitution.

IDLE, PIVOT0, SCALE, GROUPS, LOOKAHEAD, BACK, FINISH = range(7)
PHASE_NAMES = ['idle', 'pivot0', 'scale', 'groups', 'lookahead', 'back', 'finish']


def groups_of(j):
    """Row groups of four in rows j..18."""
    return (19 - j + 3) // 4


def upd_groups(j):
    return 0 if j < 2 else (j - 2) // 4 + 1


def back_period(j):
    return max(4, upd_groups(j) + 1)


class Op:
    """One issue slot. Lane m works on entry (row+m, col), or (row, col+m)."""

    def __init__(self, kind, row=0, col=0, k=0, j=0, transpose=False, lanes=None,
                 write=False, diag=False, pivot=False, first=False, pivot_row=False,
                 capture=None, wcol=None):
        self.kind = kind
        self.wcol = col if wcol is None else wcol
        self.row = row
        self.col = col
        self.k = k
        self.j = j
        self.transpose = transpose
        self.lanes = lanes if lanes is not None else [True] * LANES
        self.write = write
        self.diag = diag
        self.pivot = pivot
        self.first = first
        self.pivot_row = pivot_row
        self.capture = capture

    def entry(self, lane):
        if self.transpose:
            return self.row, self.col + lane
        return self.row + lane, self.col

    def target(self, lane):
        return self.row + lane, self.wcol

    def reads(self):
        return self.kind in ('INIT', 'DOT', 'SCALE', 'UPD')

    def writes(self, lane):
        return self.write and self.lanes[lane] and not (self.kind == 'FIN' and lane == 0)

    def text(self):
        if self.kind == 'X':
            return 'X     j%-2d' % self.j
        if self.transpose:
            return '%-5s (%d,%d..)' % (self.kind, self.row, self.col)
        return '%-5s (%d..,%d)' % (self.kind, self.row, self.col)


def row_lanes(row):
    return [row + m <= 18 for m in range(LANES)]


class Sequencer:
    def __init__(self):
        self.phase = PIVOT0
        self.j = 0
        self.g = 0
        self.k = 0
        self.init = True
        self.slot = 0
        self.x_j = 17
        self.x_count = 0
        self.x_period = 3
        self.u_active = False
        self.u_j = 0
        self.u_row = 0
        self.u_first = False
        self.p_count = 0
        self.p_j = 0
        self.tail = 0

    def candidate(self, r_ready):
        j = self.j
        if self.phase == PIVOT0:
            return Op('INIT', row=0, col=0, lanes=row_lanes(0), diag=True, pivot=True)
        if self.phase == SCALE:
            if self.slot == 3 and j <= 17:
                return Op('FIN', row=j, col=j, j=j, lanes=row_lanes(j), write=True, pivot=True)
            if self.g < groups_of(j) and (self.slot > 0 or r_ready):
                row = j + 4 * self.g
                capture = 18 - row if 18 - row < LANES else None
                return Op('SCALE', row=row, col=j - 1, j=j - 1, lanes=row_lanes(row),
                          write=True, first=self.g == 0, capture=capture)
            return None
        if self.phase == GROUPS:
            row = j + 4 * self.g
            if self.init:
                return Op('INIT', row=row, col=j, lanes=row_lanes(row))
            return Op('DOT', row=row, col=self.k, k=self.k, lanes=row_lanes(row),
                      write=self.k == j - 1, wcol=j)
        if self.phase == LOOKAHEAD:
            if self.init:
                return Op('INIT', row=j + 1, col=j + 1, lanes=row_lanes(j + 1), diag=True)
            return Op('DOT', row=j + 1, col=self.k, k=self.k, lanes=row_lanes(j + 1),
                      pivot_row=True)
        if self.phase == BACK:
            if self.x_count == self.x_period:
                x = self.x_j
                lanes = [m == x % 4 or (x >= 1 and m == (x - 1) % 4) for m in range(LANES)]
                return Op('X', j=x, lanes=lanes)
            if self.u_active:
                lanes = [self.u_row + m <= self.u_j - 2 for m in range(LANES)]
                return Op('UPD', row=self.u_j, col=self.u_row, j=self.u_j, transpose=True,
                          lanes=lanes, first=self.u_first)
        return None

    def _enter_groups(self):
        self.phase, self.g, self.init, self.k = GROUPS, 1, True, 0

    def _enter_lookahead(self):
        self.phase, self.init, self.k = LOOKAHEAD, True, 0

    def _enter_scale(self):
        self.phase, self.j, self.g, self.slot = SCALE, self.j + 1, 0, 0

    def advance(self, op, issued):
        """Register update at the end of the cycle."""
        j = self.j
        if self.phase == PIVOT0:
            self._enter_lookahead()
        elif self.phase == SCALE:
            if issued and op.kind == 'SCALE':
                self.g += 1
            if self.slot > 0 or issued:
                self.slot = min(self.slot + 1, 7)
            if self.g == groups_of(j) and (self.slot >= 4 or j == 18):
                if j == 18:
                    self.phase = BACK
                elif groups_of(j) > 1:
                    self._enter_groups()
                elif j <= 16:
                    self._enter_lookahead()
                else:
                    self._enter_scale()
        elif self.phase in (GROUPS, LOOKAHEAD):
            if not issued:
                return
            last = self.k == j - 1 or j == 0
            if self.init:
                self.init = False
                self.k = 0
                last = j == 0
            elif not last:
                self.k += 1
            if last and not (self.init and j):
                if self.phase == GROUPS and self.g + 1 < groups_of(j):
                    self.g, self.init, self.k = self.g + 1, True, 0
                elif self.phase == GROUPS and j <= 16:
                    self._enter_lookahead()
                else:
                    self._enter_scale()
        elif self.phase == BACK:
            x_now = self.x_count == self.x_period
            if not x_now and self.u_active:
                self.u_first = False
                if self.u_row == 0:
                    self.u_active = False
                self.u_row -= 4
            if self.p_count:
                self.p_count -= 1
                if self.p_count == 0:
                    assert not self.u_active, 'back substitution updates overrun'
                    self.u_active = upd_groups(self.p_j) > 0
                    self.u_j = self.p_j
                    self.u_row = 4 * (upd_groups(self.p_j) - 1)
                    self.u_first = True
            if x_now:
                self.p_count, self.p_j = 2, self.x_j
                if self.x_j == 0:
                    self.phase = FINISH
                    self.tail = 0
                    return
                self.x_period = back_period(self.x_j)
                self.x_j -= 1
                self.x_count = 1
            else:
                self.x_count += 1
        elif self.phase == FINISH:
            self.tail += 1


# ----------------------------------------------------------------------
# Cycle model
# ----------------------------------------------------------------------
# An op issued in cycle t-1 loads the bank enable and address registers,
# so the banks see them straight from flip-flops. It reads the banks in
# t, latches operands at the end of t+1, leaves multiplier stage 1 at
# t+2, the product register at t+3, updates the accumulators at t+4 and
# writes the banks in t+5. A trace line shows the op issued in its cycle
# and the banks read by the op issued one cycle before.
# The reciprocal square root starts the cycle after a pivot reaches the
# accumulator: normalize (stage 0), table (1), interpolation (2, 3),
# three two-stage products (4..9), then c = h r (10, 11).

class Lane:
    def __init__(self):
        self.a = 0
        self.b = 0
        self.s1 = 0
        self.prod = 0
        self.acc = 0
        self.wreg = 0
        self.wen = False
        self.waddr = (0, 0)
        self.y = [0] * 5

    def copy(self):
        other = Lane()
        other.__dict__.update(self.__dict__)
        other.y = list(self.y)
        return other


def align_of(op, lane):
    if op.kind in ('INIT', 'DOT', 'FIN'):
        return ALIGN_DOT
    if op.kind == 'SCALE':
        return ALIGN_SCALE
    if op.kind == 'UPD':
        return ALIGN_UPD
    return ALIGN_WOP if lane == op.j % 4 else ALIGN_CHAIN


def scoreboard_stall(op, inflight):
    """A lane read waits while an op of the last five cycles will write its rows."""
    if op is None or not op.reads() or op.transpose:
        return False
    for other in inflight:
        if other is None or not other.write:
            continue
        if other.wcol == op.col and abs(other.row - op.row) < LANES:
            return True
    return False


def solve(entries, loading, max_cycles=2000):
    """Run the cycle model on one matrix. Raises AssertionError on a hazard."""
    bank = bank_image(entries)
    threshold = loading << 21
    lanes = [Lane() for _ in range(LANES)]
    rf = [0] * 17
    r_file = [0] * N
    c_file = [0] * N
    w_hold = 0
    h_reg = 0
    fetch = None                 # op issued last cycle, reading the banks now
    pipe = [None] * 5            # ops that read the banks 1..5 cycles ago
    rdata = [None] * LANES
    last_write = {}
    seq = Sequencer()
    rs = None
    rs_out = {'rm': 0, 'e': 0, 'r': 0, 'c': 0}
    r_ready = False
    pivots = []
    schedule = []
    phase_count = {}
    reads = writes = 0
    singular = False
    taps = None
    done_cycle = None
    cycle = 1
    while cycle < max_cycles:
        # ---- issue --------------------------------------------------
        op = seq.candidate(r_ready)
        stalled = scoreboard_stall(op, [fetch] + pipe[:4])
        issued = op is not None and not stalled
        phase_count[PHASE_NAMES[seq.phase]] = phase_count.get(PHASE_NAMES[seq.phase], 0) + 1
        new_rdata = [None] * LANES
        read_banks = []
        write_banks = []
        if fetch is not None and fetch.reads():
            for m in range(LANES):
                if not fetch.lanes[m]:
                    continue
                i, k = fetch.entry(m)
                b, address = location(i, k)
                assert b not in read_banks, 'cycle %d: two reads of bank %d' % (cycle, b)
                read_banks.append(b)
                pending = last_write.get((b, address))
                assert pending is None or pending < cycle, \
                    'cycle %d: entry (%d,%d) read before its write' % (cycle, i, k)
                new_rdata[m] = bank[b][address]
                reads += 1
        if fetch is not None:
            for m in range(LANES):
                if fetch.writes(m):
                    last_write[location(*fetch.target(m))] = cycle + 5
        if issued and op.kind == 'SCALE' and op.first:
            r_ready = False
        phase_name = PHASE_NAMES[seq.phase]
        seq.advance(op, issued)

        # ---- lanes --------------------------------------------------
        latch, mult1, mult2, accst = pipe[0], pipe[1], pipe[2], pipe[3]
        new = [lane.copy() for lane in lanes]
        if latch is not None:
            kind = latch.kind
            for m in range(LANES):
                lane = lanes[m]
                data = rdata[m] if rdata[m] is not None else 0
                if kind == 'INIT':
                    a = field(data, OFF_INIT)
                    if latch.diag and m == 0:
                        a = sext(a + (loading << (W - 24)), W)
                    b = ONE_B
                elif kind == 'DOT':
                    a = field(data, OFF_L)
                    b = field(rdata[0], OFF_L) if latch.pivot_row else rf[latch.k]
                elif kind == 'FIN':
                    a = field(lane.prod, OFF_L)
                    b = field(lanes[0].prod, OFF_L)
                elif kind == 'SCALE':
                    a = field(data, OFF_L + 1 + rs_out['e'])
                    b = sext(rs_out['rm'], W)
                elif kind == 'X':
                    a = sext(r_file[latch.j] if m == latch.j % 4 else c_file[latch.j], W)
                    b = sext(lanes[latch.j % 4].y[latch.j // 4], W)
                else:
                    a = field(data, OFF_L)
                    b = field(lanes[latch.j % 4].prod, W_OFF) if latch.first else w_hold
                new[m].a = a
                new[m].b = b
            if kind == 'UPD' and latch.first:
                w_hold = new[0].b
            if kind == 'DOT' and latch.pivot_row:
                rf[latch.k] = new[0].b
            if kind == 'FIN':
                rf[latch.j - 1] = new[0].b
                h_reg = new[0].b
        if mult1 is not None:
            for m in range(LANES):
                new[m].s1 = lanes[m].a * lanes[m].b
        if mult2 is not None:
            for m in range(LANES):
                new[m].prod = mask(lanes[m].s1 >> align_of(mult2, m), WORD)
        pivot_now = None
        for m in range(LANES):
            new[m].wen = False
        if accst is not None:
            kind = accst.kind
            for m in range(LANES):
                lane = lanes[m]
                prod = lane.prod
                if kind == 'INIT':
                    new[m].acc = prod
                elif kind in ('DOT', 'FIN'):
                    new[m].acc = mask(lane.acc - prod, WORD)
                elif kind == 'SCALE':
                    new[m].wreg = prod
                elif kind == 'X':
                    x = accst.j
                    if m == x % 4:
                        new[m].y[x // 4] = field(prod, 22 - FL, YW)
                    elif x >= 1 and m == (x - 1) % 4:
                        new[m].y[(x - 1) // 4] = y_sub(lane.y[(x - 1) // 4], prod)
                elif kind == 'UPD' and accst.lanes[m]:
                    i = accst.col + m
                    new[m].y[i // 4] = y_sub(lane.y[i // 4], prod)
                if accst.writes(m):
                    new[m].wen = True
                    new[m].waddr = location(*accst.target(m))
                    if kind != 'SCALE':
                        new[m].wreg = new[m].acc
            if kind == 'SCALE' and accst.capture is not None:
                col = accst.col
                new[col % 4].y[col // 4] = field(lanes[accst.capture].prod, 22 - FL, YW)
            if accst.pivot:
                pivot_now = accst.j
        for m in range(LANES):
            if lanes[m].wen:
                b, address = lanes[m].waddr
                assert b not in write_banks, 'cycle %d: two writes to bank %d' % (cycle, b)
                write_banks.append(b)
                bank[b][address] = lanes[m].wreg
                writes += 1
        schedule.append((cycle, phase_name, op.text() if issued else '-',
                         sorted(read_banks), sorted(write_banks)))

        # ---- reciprocal square root ----------------------------------
        abort = False
        if rs is not None:
            stage = rs['stage']
            if stage == 0:
                pivots.append(sext(rs['d'], WORD))
                abort = sext(rs['d'], WORD) < threshold
            if stage == 7:
                r_ready = True
            if stage == 9:
                rs_out = rsqrt(rs['d'])
                r_file[rs['j']] = rs_out['r']
            if stage == 11:
                c_file[rs['j']] = rsqrt(rs['d'], h_reg)['c']
            rs['stage'] += 1
            if rs['stage'] > 11:
                rs = None
        if pivot_now is not None:
            assert rs is None, 'pivot %d while the reciprocal is busy' % pivot_now
            rs = {'stage': 0, 'd': new[0].acc, 'j': pivot_now}

        # ---- end of solve ---------------------------------------------
        lanes = new
        rdata = new_rdata
        pipe = [fetch] + pipe[:4]
        fetch = op if issued else None
        if abort:
            singular = True
            done_cycle = cycle + 1
            break
        if seq.phase == FINISH and seq.tail == 6:
            taps = [tap(lanes[j % 4].y[j // 4]) for j in range(N)]
            done_cycle = cycle + 1
            break
        cycle += 1
    assert done_cycle is not None, 'no done within %d cycles' % max_cycles
    return {'singular': singular, 'taps': taps, 'cycles': done_cycle, 'pivots': pivots,
            'schedule': schedule, 'reads': reads, 'writes': writes,
            'phase_cycles': phase_count, 'bank': bank}


# ----------------------------------------------------------------------
# Test matrices
# ----------------------------------------------------------------------

def terms_of(samples, reference_bits):
    """18 terms and the reference of each window, as the regressor forms them."""
    def q(a, b):
        return max(-128, min(127, (a * b) >> 3))
    rows = []
    for x, bit in zip(samples, reference_bits):
        t = list(x)
        t += [q(x[c], x[c]) for c in range(2, 7)]
        t += [q(x[c], x[c + 1]) for c in range(2, 6)]
        t.append(16 if bit else -16)
        rows.append(t)
    return rows


def entries_of(rows):
    entries = {}
    for k in range(N):
        for i in range(k, ROWS):
            entries[(i, k)] = sum(t[i] * t[k] for t in rows)
    return entries


def random_channel_entries(rng, noise=3, taps=(1, 6, 20, 6, 2)):
    """Entries of a noisy PAM4-like channel, well conditioned."""
    bits = [rng.randint(0, 1) for _ in range(256 + 16)]
    symbols = [(3 if b else -3) + rng.choice((-1, 1)) * rng.randint(0, 1) * 2 for b in bits]
    samples = []
    for n in range(256):
        window = []
        for c in range(9):
            position = n + c + 4
            value = sum(h * symbols[position - p + 2] for p, h in enumerate(taps))
            value = value // 6 + rng.randint(-noise, noise)
            window.append(max(-32, min(31, value)))
        samples.append(window)
    refs = [bits[n + 8] for n in range(256)]
    return entries_of(terms_of(samples, refs))


def random_uniform_entries(rng):
    samples = [[rng.randint(-32, 31) for _ in range(9)] for _ in range(256)]
    refs = [rng.randint(0, 1) for _ in range(256)]
    return entries_of(terms_of(samples, refs))


# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

def schedule_report(result, out=sys.stdout):
    rows = result['schedule']
    out.write('Solver schedule, %d MACs, %d-bit operands\n\n' % (LANES, W))
    out.write('  %-10s %7s %7s\n' % ('phase', 'cycles', 'issued'))
    for name in PHASE_NAMES[1:]:
        total = sum(1 for row in rows if row[1] == name)
        used = sum(1 for row in rows if row[1] == name and row[2] != '-')
        if total:
            out.write('  %-10s %7d %7d\n' % (name, total, used))
    out.write('\n  %-6s %7s %7s %7s\n' % ('step', 'first', 'cycles', 'issued'))
    firsts = []
    for row in rows:
        if row[1] == 'pivot0' or (row[2].startswith('SCALE') and row[2].endswith(',%d)' % (len(firsts) - 1))):
            firsts.append(row[0])
    back = next(row[0] for row in rows if row[1] == 'back')
    bounds = firsts + [back]
    for j in range(len(firsts)):
        span = [row for row in rows if bounds[j] <= row[0] < bounds[j + 1]]
        out.write('  %-6d %7d %7d %7d\n' % (j, bounds[j], len(span),
                                           sum(1 for row in span if row[2] != '-')))
    busy = sum(1 for row in rows if row[2] != '-')
    out.write('\n  forward ends at cycle %d, back substitution %d cycles\n'
              % (back - 1, result['cycles'] - back + 1))
    out.write('  issue slots used %d of %d\n' % (busy, result['cycles']))
    out.write('  bank reads %d, bank writes %d, no bank read or written twice in a cycle\n'
              % (result['reads'], result['writes']))
    out.write('  start to done: %d cycles (limit %d)\n' % (result['cycles'], CYCLE_LIMIT))


def main():
    parser = argparse.ArgumentParser(description='Solver reference model')
    parser.add_argument('--schedule', action='store_true', help='print the schedule report')
    parser.add_argument('--trace', action='store_true', help='print every issue slot')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    entries = random_channel_entries(rng)
    try:
        result = solve(entries, 1024)
    except AssertionError as error:
        print('FAIL: %s' % error)
        return 1
    reference_result = reference(entries, 1024)
    if args.trace:
        for cycle, phase, text, reads, writes in result['schedule']:
            print('%4d %-9s %-18s R%-12s W%s' % (cycle, phase, text,
                                                   ''.join(map(str, reads)),
                                                   ''.join(map(str, writes))))
    schedule_report(result)
    if result['taps'] != reference_result['taps']:
        print('FAIL: scheduled taps differ from the plain algorithm')
        return 1
    if result['cycles'] > CYCLE_LIMIT:
        print('FAIL: %d cycles exceed %d' % (result['cycles'], CYCLE_LIMIT))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
