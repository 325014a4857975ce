#!/usr/bin/env python3
# ======================================================================
# vnle_model.py  Reference model of the trainer, registers and taps
# ======================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import front   # noqa: E402
import solver  # noqa: E402

LOADING_MIN = 64
LOADING_MASK = (1 << 22) - 1


def stored_loading(value):
    """LOADING as the register keeps it."""
    return max(LOADING_MIN, value & LOADING_MASK)


def train(words, stride, phase, seed, loading):
    """Taps of one burst; words[0] is the word before the burst word."""
    entries = front.entries_of(words, stride, phase, seed)
    result = solver.solve(front.entry_table(entries), stored_loading(loading))
    return {'entries': entries, 'taps': result['taps'], 'singular': result['singular'],
            'cycles': result['cycles']}


def tap_word(taps):
    word = 0
    for j, value in enumerate(taps):
        word |= (value & 0xFFF) << (12 * j)
    return word


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split('//')[0].strip()
            if text:
                words.append(int(text, 16))
    return words


# ----------------------------------------------------------------------
# Registers, configuration load and burst strobes
# ----------------------------------------------------------------------
RELEASES = ('1.2', '1.3')

CONFIG = 0x00
SEED = 0x04
LOADING = 0x08
STATUS = 0x0C
ERRORS = 0x10
CAPTURED = 0x14
DROPPED = 0x1C

CONFIG_RESET = 0x00000001
SEED_RESET = 0x7FFF
LOADING_RESET = 1024
CONFIG_STORED = {'1.2': 0x00003F03, '1.3': 0x00013F03}
FREEZE_BIT = 16
SHADOW_FREEZE_BIT = 45


class Block:
    """Register block and clk_rx working copy, step by step in loads and strobes."""

    def __init__(self, release='1.3'):
        if release not in RELEASES:
            raise ValueError(f"release {release} is not one of {', '.join(RELEASES)}")
        self.release = release
        self.shadow = 0
        self.working = 0
        self.valid = False
        self.in_flight = False
        self.captured = 0
        self.dropped = 0
        self.reset_reg()

    def reset_reg(self):
        self.config = CONFIG_RESET
        self.seed = SEED_RESET
        self.loading = LOADING_RESET
        self.error_dropped = False
        self.pending = True
        self.in_flight = False

    def reset_rx(self):
        self.valid = False
        self.captured = 0
        self.dropped = 0
        self.pending = True

    def write(self, address, value):
        if address == CONFIG:
            self.config = value & CONFIG_STORED[self.release]
        elif address == SEED:
            self.seed = value & 0x7FFF
        elif address == LOADING:
            self.loading = stored_loading(value)
        elif address == ERRORS and value & 0x2:
            self.error_dropped = False
        if address in (CONFIG, SEED, LOADING):
            self.pending = True

    def read(self, address):
        if address == CONFIG:
            return self.config
        if address == SEED:
            return self.seed
        if address == LOADING:
            return self.loading
        if address == STATUS:
            return int(self.valid and not self.pending and not self.in_flight)
        if address == ERRORS:
            return int(self.error_dropped) << 1
        if address == CAPTURED:
            return self.captured
        if address == DROPPED:
            return self.dropped
        return 0

    def shadow_word(self):
        stride = self.config & 0x3
        phase = (self.config >> 8) & 0x3F
        freeze = (self.config >> FREEZE_BIT) & 1
        return stride | phase << 2 | self.seed << 8 | self.loading << 23 | freeze << SHADOW_FREEZE_BIT

    def start_load(self):
        """The queued load copies the registers into the shadow and raises the request."""
        if self.pending and not self.in_flight:
            self.shadow = self.shadow_word()
            self.pending = False
            self.in_flight = True

    def finish_load(self):
        """clk_rx takes the shadow into its working copy."""
        if self.in_flight:
            self.working = self.shadow
            self.valid = True
            self.in_flight = False

    def load(self):
        self.start_load()
        self.finish_load()

    def strobe(self, free=True):
        """Outcome of a registered burst strobe; free tells whether the history is FREE."""
        frozen = (self.working >> SHADOW_FREEZE_BIT) & 1
        if self.valid and frozen:
            return 'ignored'
        if self.valid and free:
            self.captured = (self.captured + 1) & 0xFFFF
            return 'accepted'
        self.dropped = (self.dropped + 1) & 0xFFFF
        self.error_dropped = True
        return 'dropped'


# Expected results per release, where the releases differ
FREEZE_ON = 0x00010000


def both(value):
    return {'1.2': value, '1.3': value}


FREEZE_CASES = [
    ('reset values', [
        ('read', CONFIG, both(CONFIG_RESET)),
        ('read', STATUS, both(0)),
        ('load',),
        ('read', STATUS, both(1)),
    ]),
    ('CONFIG fields', [
        ('write', CONFIG, 0xFFFFFFFF),
        ('read', CONFIG, {'1.2': 0x00003F03, '1.3': 0x00013F03}),
        ('load',),
        ('shadow', {'1.2': 0x0000_0002_007F_FFFF, '1.3': 0x0000_2002_007F_FFFF}),
    ]),
    ('strobe before the first load', [
        ('write', CONFIG, FREEZE_ON),
        ('strobe', True, both('dropped')),
        ('read', DROPPED, both(1)),
        ('read', ERRORS, both(0x2)),
    ]),
    ('frozen working copy', [
        ('write', CONFIG, FREEZE_ON),
        ('load',),
        ('strobe', True, {'1.2': 'accepted', '1.3': 'ignored'}),
        ('strobe', False, {'1.2': 'dropped', '1.3': 'ignored'}),
        ('read', CAPTURED, {'1.2': 1, '1.3': 0}),
        ('read', DROPPED, {'1.2': 1, '1.3': 0}),
        ('read', ERRORS, {'1.2': 0x2, '1.3': 0}),
    ]),
    ('strobes while the freeze load is in flight', [
        ('load',),
        ('write', CONFIG, FREEZE_ON),
        ('read', STATUS, both(0)),
        ('strobe', True, both('accepted')),
        ('start',),
        ('strobe', False, both('dropped')),
        ('finish',),
        ('read', STATUS, both(1)),
        ('strobe', True, {'1.2': 'accepted', '1.3': 'ignored'}),
    ]),
    ('FREEZE cleared', [
        ('write', CONFIG, FREEZE_ON),
        ('load',),
        ('write', CONFIG, 0),
        ('strobe', True, {'1.2': 'accepted', '1.3': 'ignored'}),
        ('load',),
        ('strobe', True, both('accepted')),
    ]),
    ('clk_reg reset', [
        ('write', CONFIG, FREEZE_ON),
        ('load',),
        ('reset_reg',),
        ('read', CONFIG, both(CONFIG_RESET)),
        ('strobe', True, {'1.2': 'accepted', '1.3': 'ignored'}),
        ('load',),
        ('strobe', True, both('accepted')),
    ]),
    ('clk_rx reset', [
        ('write', CONFIG, FREEZE_ON),
        ('load',),
        ('reset_rx',),
        ('strobe', True, both('dropped')),
        ('read', DROPPED, both(1)),
        ('load',),
        ('strobe', True, {'1.2': 'accepted', '1.3': 'ignored'}),
        ('read', CONFIG, {'1.2': 0, '1.3': FREEZE_ON}),
    ]),
    ('history busy, not frozen', [
        ('load',),
        ('strobe', False, both('dropped')),
        ('strobe', True, both('accepted')),
    ]),
]


def run_freeze_case(steps, release, expect):
    """First mismatch of one case as text, or None."""
    block = Block(release)
    for number, step in enumerate(steps, 1):
        kind = step[0]
        if kind == 'write':
            block.write(step[1], step[2])
            continue
        if kind in ('load', 'reset_reg', 'reset_rx'):
            getattr(block, kind)()
            continue
        if kind in ('start', 'finish'):
            getattr(block, kind + '_load')()
            continue
        if kind == 'read':
            got, wanted, what = block.read(step[1]), step[2][expect], 'read 0x%02X' % step[1]
        elif kind == 'shadow':
            got, wanted, what = block.shadow, step[1][expect], 'shadow'
        else:
            got, wanted, what = block.strobe(step[1]), step[2][expect], 'strobe'
        if got != wanted:
            if isinstance(got, int):
                got, wanted = hex(got), hex(wanted)
            return f"step {number}, {what}: {got}, expected {wanted}"
    return None


def check_freeze(releases, expect=None):
    failures = 0
    for release in releases:
        against = expect or release
        for name, steps in FREEZE_CASES:
            miss = run_freeze_case(steps, release, against)
            verdict = 'pass' if miss is None else 'FAIL at ' + miss
            print(f"release {release} model, release {against} results, {name}: {verdict}")
            failures += miss is not None
    print(f"freeze check: {len(FREEZE_CASES) * len(releases)} cases, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description='Trainer reference model')
    parser.add_argument('preamble', nargs='?', help='hex words, first the word before the burst word')
    parser.add_argument('--stride', type=int, default=1)
    parser.add_argument('--phase', type=int, default=1)
    parser.add_argument('--seed', type=lambda text: int(text, 0), default=0x7FFF)
    parser.add_argument('--loading', type=lambda text: int(text, 0), default=1024)
    parser.add_argument('--check-freeze', action='store_true',
                        help='run the register and strobe cases of both releases')
    parser.add_argument('--release', choices=RELEASES, help='model only this release')
    parser.add_argument('--expect', choices=RELEASES, help='results of this release instead of its own')
    args = parser.parse_args()

    if args.check_freeze:
        return check_freeze([args.release] if args.release else list(RELEASES), args.expect)
    if args.preamble is None:
        parser.error('a preamble file is needed unless --check-freeze is given')

    result = train(read_words(args.preamble), args.stride, args.phase, args.seed, args.loading)
    if result['singular']:
        print('singular')
    else:
        print(' '.join(str(value) for value in result['taps']))
    print('solve cycles %d' % result['cycles'])
    return 0


if __name__ == '__main__':
    sys.exit(main())
